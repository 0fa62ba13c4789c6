module drnea_seq_walk (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         abort,
  input  logic [4:0]   links,
  input  logic [143:0] joints,
  output logic         done,
  output logic         order_error,
  output logic         open_error,

  input  logic [4:0]   rd_link,
  output logic [4:0]   rd_parent,
  output logic         rd_type,
  output logic         rd_branch,
  output logic         rd_leaf,
  output logic         rd_last,
  output logic         rd_slot,
  output logic         rd_half,
  output logic         rd_save,
  output logic         rd_restore,
  output logic         rd_parent_branch,
  output logic         rd_parent_slot,
  output logic         rd_parent_half
);

  localparam logic [4:0] BASE = 5'd31;

  typedef enum logic [1:0] {W_IDLE, W_COUNT, W_FLAGS} walk_state_t;

  walk_state_t state;
  logic [4:0] index;
  logic [4:0] index_parent;
  logic index_end;

  // child counts saturate at 2, which is all that branch and leaf need
  logic [1:0] children [24];
  logic [4:0] last_child [24];
  logic [23:0] last_flag;
  logic [23:0] slot;
  logic [23:0] half;
  logic [23:0] save;
  logic [23:0] restore;
  logic [23:0] parent_branch;
  logic [23:0] parent_slot;
  logic [23:0] parent_half;

  assign index_parent = joints[6*index +: 5];
  assign index_end = index == links - 5'd1;

  always_ff @(posedge clk)
    if (!rst_n || abort)
      state <= W_IDLE;
    else if (start)
      state <= W_COUNT;
    else
      case (state)
        W_IDLE:  ;
        W_COUNT: if (index_end) state <= W_FLAGS;
        default: if (index_end) state <= W_IDLE;
      endcase

  always_ff @(posedge clk)
    if (!rst_n || start || (state == W_COUNT && index_end))
      index <= '0;
    else if (state != W_IDLE)
      index <= index + 5'd1;

  // first walk: children and last child
  always_ff @(posedge clk)
    for (int j = 0; j < 24; j++)
      if (!rst_n || start)
        children[j] <= '0;
      else if (state == W_COUNT && index_parent == 5'(j) && children[j] != 2'd2)
        children[j] <= children[j] + 2'd1;

  always_ff @(posedge clk)
    for (int j = 0; j < 24; j++)
      if (state == W_COUNT && index_parent == 5'(j))
        last_child[j] <= index;

  // second walk, stage 1: the link's own entries
  logic       flag_valid;
  logic [4:0] flag_link;
  logic [4:0] flag_parent;
  logic [1:0] flag_children;
  logic [4:0] flag_last_child;
  logic       flag_end;

  always_ff @(posedge clk)
    if (!rst_n || abort || start)
      flag_valid <= 1'b0;
    else
      flag_valid <= state == W_FLAGS;

  always_ff @(posedge clk) begin
    flag_link <= index;
    flag_parent <= index_parent;
    flag_children <= children[index];
    flag_last_child <= last_child[index];
    flag_end <= index_end;
  end

  // second walk, stage 2: the parent's entries and the running state
  logic       parent_link;
  logic [4:0] parent_index;
  logic       parent_is_branch;
  logic       parent_half_now;
  logic       is_branch;
  logic       is_last;
  logic       order_ok;
  logic       order_seen;
  logic       open_seen;
  logic [1:0] still_open;
  logic       new_slot;
  logic       new_half;
  logic       new_restore;
  logic       half_before;
  logic [1:0] open_busy;
  logic [4:0] open_last [2];
  logic [4:0] owner [2];

  assign parent_link = flag_parent < flag_link;
  assign parent_index = parent_link ? flag_parent : 5'd0;
  assign parent_is_branch = children[parent_index] == 2'd2;
  assign parent_half_now = half[parent_index];
  assign is_branch = flag_children == 2'd2;
  assign is_last = parent_link && last_child[parent_index] == flag_link;
  assign order_ok = flag_parent == BASE
                 || (flag_link != 5'd0 && flag_parent == flag_link - 5'd1)
                 || (parent_link && parent_is_branch);

  always_comb
    for (int s = 0; s < 2; s++)
      still_open[s] = open_busy[s] && open_last[s] >= flag_link;

  assign new_slot = still_open[0];
  assign new_half = parent_link ? !parent_half_now : (flag_link != 5'd0 && !half_before);
  assign new_restore = parent_link && owner[parent_half_now] != flag_parent;

  always_ff @(posedge clk)
    if (!rst_n || start) begin
      open_busy <= '0;
      order_seen <= 1'b0;
      open_seen <= 1'b0;
      owner[0] <= BASE;
      owner[1] <= BASE;
    end else if (flag_valid) begin
      open_busy <= still_open;
      if (is_branch)
        open_busy[new_slot] <= 1'b1;
      if (!order_ok)
        order_seen <= 1'b1;
      if (is_branch && &still_open)
        open_seen <= 1'b1;
      if (new_restore)
        owner[parent_half_now] <= flag_parent;
      owner[new_half] <= flag_link;
    end

  always_ff @(posedge clk)
    if (flag_valid) begin
      half_before <= new_half;
      if (is_branch)
        open_last[new_slot] <= flag_last_child;
    end

  always_ff @(posedge clk)
    if (!rst_n || start)
      save <= '0;
    else if (flag_valid && new_restore)
      save[parent_index] <= 1'b1;

  always_ff @(posedge clk)
    if (flag_valid) begin
      last_flag[flag_link] <= is_last;
      slot[flag_link] <= new_slot;
      half[flag_link] <= new_half;
      restore[flag_link] <= new_restore;
      parent_branch[flag_link] <= parent_link && parent_is_branch;
      parent_slot[flag_link] <= slot[parent_index];
      parent_half[flag_link] <= parent_half_now;
    end

  // the last link's checks are taken straight from the flag stage
  assign done = flag_valid && flag_end;
  assign order_error = order_seen || (flag_valid && !order_ok);
  assign open_error = open_seen || (flag_valid && is_branch && &still_open);

  // read port for the step planner
  assign rd_parent = joints[6*rd_link +: 5];
  assign rd_type = joints[6*rd_link + 5];
  assign rd_branch = children[rd_link] == 2'd2;
  assign rd_leaf = children[rd_link] == 2'd0;
  assign rd_last = last_flag[rd_link];
  assign rd_slot = slot[rd_link];
  assign rd_half = half[rd_link];
  assign rd_save = save[rd_link];
  assign rd_restore = restore[rd_link];
  assign rd_parent_branch = parent_branch[rd_link];
  assign rd_parent_slot = parent_slot[rd_link];
  assign rd_parent_half = parent_half[rd_link];

endmodule
