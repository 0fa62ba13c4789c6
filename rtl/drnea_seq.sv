module drnea_seq
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;
#(
  // copies of the state read selects, one for each byte of the value
  parameter int READ_COPIES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               q_valid,
  input  logic               q_ctx,
  input  logic [4:0]         q_links,
  input  logic [4:0]         q_col0,
  input  logic [3:0]         q_ncols,
  input  logic [15:0]        q_tag,
  output logic               q_take,

  input  logic [143:0]       table0,
  input  logic [143:0]       table1,
  input  logic [1:0]         table_valid,
  input  logic [71:0]        cfg_base_acc,
  output logic               running,
  output logic               run_ctx,
  output logic [1:0]         ctx_in_use,
  input  logic               out_busy,

  output logic [LANES-1:0]   op_valid,
  output logic [LANES*2-1:0] op_src_kind,
  output logic [LANES*3-1:0] op_src_vec,
  output logic [LANES*3-1:0] op_src_elem,
  output logic [LANES-1:0]   op_first,
  output logic [LANES*2-1:0] op_wb_kind,
  output logic [LANES*3-1:0] op_wb_vec,
  output logic [LANES*3-1:0] op_wb_elem,
  output logic [LANES-1:0]   op_cond,
  output logic [4:0]         op_link,
  output logic [4:0]         op_col0,
  output logic               op_pass_start,
  output logic [READ_COPIES*LANES*16-1:0] op_coef_group,
  output logic [READ_COPIES*LANES*8-1:0] op_coef_member,
  output logic               op_read_on,

  output logic [LANES-1:0]   st_valid,
  output logic               st_read_on,
  output logic [READ_COPIES*LANES*(SS_COEF+2)-1:0] st_a_select_early,
  output logic [LANES*8-1:0] st_a_early,
  output logic [READ_COPIES*LANES*8-1:0] st_b_group,
  output logic [READ_COPIES*LANES*8-1:0] st_b_member,
  output logic [LANES-1:0]   st_first,
  output logic [LANES*8-1:0] st_w,
  output logic               ld_start,
  output logic [1:0]         ld_kind,
  output logic [4:0]         ld_link,
  output logic [4:0]         ld_parent,
  output logic               ld_par_fwd,
  output logic               ld_leaf,
  output logic               ld_leaf_fwd,
  output logic               ld_last,
  output logic               swap,
  output logic               wr_start,
  output logic [4:0]         wr_link,
  output logic [71:0]        base_acc,
  output logic               pass_start,
  input  logic               st_sat,
  input  logic               st_ovf,

  output logic               stream_start,
  output logic [7:0]         stream_base,
  output logic [7:0]         stream_second_base,
  output logic [4:0]         stream_words,
  output logic               pop,
  output logic               push_desc,
  output logic [7:0]         push_base,
  output logic [4:0]         push_tuples,
  output logic               push,
  output logic [11:0]        active,

  output logic               res_write_early,
  output logic [4:0]         res_link_early,

  output logic [11:0]        tile_clk_en,
  input  logic [11:0]        tile_res_sat,
  input  logic [11:0]        tile_res_ovf,

  output logic               done_valid,
  output logic               done_ctx,
  output logic [4:0]         done_links,
  output logic [4:0]         done_col0,
  output logic [3:0]         done_ncols,
  output logic [2:0]         done_reason,
  output logic               done_ovf,
  output logic               done_sat,
  output logic [15:0]        done_tag,
  input  logic               done_ready,
  output logic               ev_refused
);

  localparam logic [4:0] BASE = 5'd31;
  // the idle templates are one row, but the loads for link 0 need this many cycles
  localparam logic [7:0] LOAD_CYCLES = 8'd14;
  // from the end of the last step to the hand-over, so that the sticky flags of
  // the last operation are in
  localparam logic [3:0] DRAIN_CYCLES = 4'd5;
  localparam int TT_AW = $clog2(TT_ROWS);
  localparam int TT_TW = $clog2(TT_COUNT);
  localparam int ST_AW = $clog2(ST_ROWS);
  localparam int OP_W = TOP_W - 1;

  // step kinds
  localparam logic [2:0] K_LOAD = 3'd0, K_LEAD = 3'd1, K_FWD = 3'd2, K_FORM = 3'd3, K_BWD = 3'd4;

  // pass control
  typedef enum logic [2:0] {S_IDLE, S_CHECK, S_WALK, S_WAKE, S_RUN, S_DRAIN, S_DONE} pass_state_t;

  pass_state_t state;
  logic [143:0] joints;
  logic         joints_valid;
  logic [4:0]   links;
  logic [4:0]   col0;
  logic [3:0]   ncols;
  logic [15:0]  tag;
  logic [2:0]   reason;
  logic [1:0]   wake_count;
  logic         accept;
  logic         refuse_early;
  logic [3:0]   drain_count;
  logic         walk_start;
  logic         walk_done;
  logic         order_error;
  logic         open_error;
  logic         count_error;
  logic         steps_done;

  // The walks start with the take and are dropped when the counts refuse the
  // pass, so that a refusal by the walks is known 2n + 1 cycles after the take.
  assign q_take = state == S_IDLE && q_valid;
  assign count_error = links == 5'd0 || links > 5'd24 || ncols == 4'd0 || ncols > 4'd12
                    || {1'b0, col0} + {2'b00, ncols} > {1'b0, links};
  assign walk_start = q_take;
  assign refuse_early = state == S_CHECK && (!joints_valid || count_error);
  assign accept = state == S_WALK && walk_done && !order_error && !open_error;

  // The result rows are not waited for: the last row is written from 2 cycles
  // after the last step, and the output stream reads it no sooner than 7.
  pass_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE:  if (q_valid) state_next = S_CHECK;
      S_CHECK: state_next = refuse_early ? S_DONE : S_WALK;
      S_WALK:  if (walk_done) state_next = accept ? S_WAKE : S_DONE;
      S_WAKE:  if (wake_count == 2'd2) state_next = S_RUN;
      S_RUN:   if (steps_done) state_next = S_DRAIN;
      S_DRAIN: if (drain_count == DRAIN_CYCLES) state_next = S_DONE;
      default: if (done_ready) state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge clk)
    if (!rst_n)
      state <= S_IDLE;
    else
      state <= state_next;

  always_ff @(posedge clk)
    if (q_take) begin
      joints <= q_ctx ? table1 : table0;
      links <= q_links;
      col0 <= q_col0;
      ncols <= q_ncols;
      tag <= q_tag;
      base_acc <= cfg_base_acc;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      run_ctx <= 1'b0;
      joints_valid <= 1'b0;
    end else if (q_take) begin
      run_ctx <= q_ctx;
      joints_valid <= table_valid[q_ctx];
    end

  // refusal reason, lowest code first
  always_ff @(posedge clk)
    if (!rst_n || q_take)
      reason <= 3'd0;
    else if (state == S_CHECK && !joints_valid)
      reason <= 3'd1;
    else if (state == S_CHECK && count_error)
      reason <= 3'd2;
    else if (state == S_WALK && walk_done && order_error)
      reason <= 3'd3;
    else if (state == S_WALK && walk_done && open_error)
      reason <= 3'd4;

  always_ff @(posedge clk)
    if (!rst_n)
      ev_refused <= 1'b0;
    else
      ev_refused <= refuse_early || (state == S_WALK && walk_done && !accept);

  always_ff @(posedge clk)
    if (!rst_n || state != S_WAKE)
      wake_count <= '0;
    else
      wake_count <= wake_count + 2'd1;

  always_ff @(posedge clk)
    if (!rst_n || state != S_DRAIN)
      drain_count <= '0;
    else if (drain_count != DRAIN_CYCLES)
      drain_count <= drain_count + 4'd1;

  // registered, because the input stream's ready depends on them
  always_ff @(posedge clk)
    if (!rst_n) begin
      running <= 1'b0;
      ctx_in_use <= 2'b00;
    end else begin
      running <= state_next != S_IDLE;
      ctx_in_use <= 2'b00;
      if (state_next != S_IDLE)
        ctx_in_use[q_take ? q_ctx : run_ctx] <= 1'b1;
    end

  // tile clocks, from the end of the walks to the hand-over
  always_ff @(posedge clk)
    if (!rst_n || (state == S_DONE && done_ready))
      tile_clk_en <= '0;
    else if (accept)
      for (int t = 0; t < 12; t++)
        tile_clk_en[t] <= 4'(t) < ncols;

  assign active = tile_clk_en;

  always_ff @(posedge clk)
    if (!rst_n) begin
      op_pass_start <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      op_pass_start <= state == S_WAKE && wake_count == 2'd1;
      pass_start <= op_pass_start;
    end

  // hand-over
  always_ff @(posedge clk)
    if (!rst_n || state == S_CHECK) begin
      done_ovf <= 1'b0;
      done_sat <= 1'b0;
    end else if (state == S_DRAIN && drain_count == DRAIN_CYCLES) begin
      done_ovf <= st_ovf || |(tile_res_ovf & active);
      done_sat <= st_sat || |(tile_res_sat & active);
    end

  assign done_valid = state == S_DONE;
  assign done_ctx = run_ctx;
  assign done_links = links;
  assign done_col0 = col0;
  assign done_ncols = ncols;
  assign done_reason = reason;
  assign done_tag = tag;

  // parent table walks
  logic [4:0] rd_link;
  logic [4:0] rd_parent;
  logic       rd_type;
  logic       rd_branch;
  logic       rd_leaf;
  logic       rd_last;
  logic       rd_slot;
  logic       rd_half;
  logic       rd_save;
  logic       rd_restore;
  logic       rd_parent_branch;
  logic       rd_parent_slot;
  logic       rd_parent_half;

  drnea_seq_walk u_walk (
    .clk,
    .rst_n,
    .start(walk_start),
    .abort(refuse_early),
    .links,
    .joints,
    .done(walk_done),
    .order_error,
    .open_error,
    .rd_link,
    .rd_parent,
    .rd_type,
    .rd_branch,
    .rd_leaf,
    .rd_last,
    .rd_slot,
    .rd_half,
    .rd_save,
    .rd_restore,
    .rd_parent_branch,
    .rd_parent_slot,
    .rd_parent_half
  );

  // step planner: reads the link of the step, the state unit's task and the
  // task after it, one a cycle, then writes the next step descriptor
  typedef enum logic [2:0] {P_IDLE, P_READ_LINK, P_READ_TASK, P_READ_NEXT, P_MAKE, P_FULL, P_END} plan_state_t;
  typedef enum logic [2:0] {PH_LOAD, PH_LEAD, PH_FWD, PH_BWD, PH_END} phase_t;
  localparam logic [1:0] SUB_PRE = 2'd0, SUB_MAIN = 2'd1;

  plan_state_t plan_state;
  phase_t      phase;
  logic [1:0]  sub;
  logic [4:0]  link;
  logic [5:0]  task_index;
  logic [5:0]  task_count;
  logic        write_pending;
  logic [4:0]  write_link;
  logic        launch;

  // the step's own link
  logic [4:0]  link_parent;
  logic        link_prismatic;
  logic        link_last;
  logic        link_slot;
  logic        link_half;
  logic        link_save;
  logic        link_restore;
  logic        link_parent_slot;
  logic        link_parent_half;

  // the state unit's task
  logic [4:0]  task_link_index;
  logic [4:0]  task_parent;
  logic        task_prismatic;
  logic        task_branch;
  logic        task_leaf;
  logic        task_last;
  logic        task_slot;
  logic        task_parent_branch;
  logic        task_parent_slot;

  // the task after it, loaded during the step
  logic [4:0]  next_link;
  logic [4:0]  next_parent;
  logic        next_leaf;
  logic        next_last;

  assign task_count = {links, 1'b0};

  function automatic logic [4:0] task_link(input logic [5:0] index, input logic [4:0] count);
    if (index < {1'b0, count})
      return index[4:0];
    if (index < {count, 1'b0})
      return 5'({count, 1'b0} - 6'd1 - index);
    return 5'd0;
  endfunction

  always_comb
    case (plan_state)
      P_READ_TASK: rd_link = task_link(task_index, links);
      P_READ_NEXT: rd_link = task_link(task_index + 6'd1, links);
      default:     rd_link = link;
    endcase

  always_ff @(posedge clk) begin
    if (plan_state == P_READ_LINK) begin
      link_parent <= rd_parent;
      link_prismatic <= rd_type;
      link_last <= rd_last;
      link_slot <= rd_slot;
      link_half <= rd_half;
      link_save <= rd_save;
      link_restore <= rd_restore;
      link_parent_slot <= rd_parent_slot;
      link_parent_half <= rd_parent_half;
    end
    if (plan_state == P_READ_TASK) begin
      task_link_index <= rd_link;
      task_parent <= rd_parent;
      task_prismatic <= rd_type;
      task_branch <= rd_branch;
      task_leaf <= rd_leaf;
      task_last <= rd_last;
      task_slot <= rd_slot;
      task_parent_branch <= rd_parent_branch;
      task_parent_slot <= rd_parent_slot;
    end
    if (plan_state == P_READ_NEXT) begin
      next_link <= rd_link;
      next_parent <= rd_parent;
      next_leaf <= rd_leaf;
      next_last <= rd_last;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      plan_state <= P_IDLE;
    else
      case (plan_state)
        P_IDLE:      if (accept) plan_state <= P_MAKE;
        P_READ_LINK: plan_state <= P_READ_TASK;
        P_READ_TASK: plan_state <= P_READ_NEXT;
        P_READ_NEXT: plan_state <= P_MAKE;
        P_MAKE:      plan_state <= P_FULL;
        P_FULL:      if (launch) plan_state <= (phase == PH_END) ? P_END : P_READ_LINK;
        default:     if (state != S_RUN) plan_state <= P_IDLE;
      endcase

  // backward slot tracking: slots 0 and 1 carry a chain, 2 and 3 the running
  // sums of branch links; the state unit's copy runs one link ahead of the tiles
  logic       track_valid;
  logic [1:0] track_g;
  logic [1:0] track_target;
  logic       track_parent_link;
  logic       track_form;
  logic       leaf_slot;
  logic [1:0] new_g;
  logic [1:0] new_target;
  logic       new_form;

  assign leaf_slot = track_valid && (track_g == 2'd0 || (track_parent_link && track_target == 2'd0));
  assign new_g = task_branch ? {1'b1, task_slot}
               : task_leaf ? {1'b0, leaf_slot} : track_target;
  assign new_target = task_parent_branch ? {1'b1, task_parent_slot} : {1'b0, new_g == 2'd0};
  // every backward step loads the leaf before it, so only the last link needs a FORM
  assign new_form = task_leaf && !track_valid;

  // next step
  typedef struct packed {
    logic [7:0] length;
    logic [TT_AW-1:0] tile_row;
    logic [TT_TW-1:0] tile_template;
    logic [7:0] tile_rows;
    logic [8:0] state_row;
    logic [7:0] state_rows;
    logic       wait_result;
    logic       final_step;
  } step_head_t;

  typedef struct packed {
    logic [4:0] link;
    logic [2:0] base_r0;
    logic [2:0] base_r1;
    logic [2:0] base_r2;
    logic       r0_zero;
    logic       r1_no_write;
    logic       add_fin;
    logic       add_zero;
    logic       leaf_load;
    logic       stream_en;
    logic [7:0] stream_base;
    logic [7:0] stream_second_base;
    logic [4:0] stream_words;
    logic       push_en;
    logic [7:0] push_base;
    logic [4:0] push_tuples;
    logic       push_second_en;
    logic [7:0] push_second_base;
    logic [7:0] state_g;
    logic [7:0] state_target;
    logic [7:0] state_add;
    logic       state_target_zero;
    logic       state_add_zero;
    logic       load_en;
    logic [1:0] load_kind;
    logic [4:0] load_link;
    logic [4:0] load_parent;
    logic       load_par_fwd;
    logic       load_leaf;
    logic       load_leaf_fwd;
    logic       load_last;
    logic       swap_en;
    logic       write_en;
    logic [4:0] write_link;
  } step_t;

  logic [2:0] plan_kind;
  step_head_t plan_head;
  step_head_t next_head;
  step_t      plan;
  step_t      next_step;
  logic       next_valid;

  function automatic logic [7:0] times9(input logic [4:0] value);
    return {value, 3'b000} + {3'b000, value};
  endfunction

  function automatic logic [7:0] slot_address(input logic [1:0] slot);
    return 8'(SS_RSLOT) + {4'b0000, slot, 2'b00} + {5'b00000, slot, 1'b0};
  endfunction

  logic       task_forward;
  logic       next_forward;
  logic       next_exists;
  logic [TT_TW-1:0] tile_template;
  logic [2:0] state_template;
  logic [7:0] tile_rows;
  logic [7:0] state_rows;
  logic       state_works;

  assign task_forward = task_index < {1'b0, links};
  assign next_forward = task_index + 6'd1 < {1'b0, links};
  assign next_exists = task_index + 6'd1 < task_count;

  always_comb begin
    plan = '0;
    plan_head = '0;
    plan_kind = K_LOAD;
    plan.link = link;
    tile_template = TT_TW'(TT_IDLE);
    state_template = 3'(ST_IDLE);
    state_works = 1'b0;

    case (phase)
      PH_LOAD: begin
        plan_kind = K_LOAD;
        plan.load_en = 1'b1;
        plan.load_kind = 2'd1;
        plan.load_link = 5'd0;
        plan.load_parent = BASE;
        plan.swap_en = 1'b1;
      end
      PH_LEAD: begin
        plan_kind = K_LEAD;
        state_works = 1'b1;
      end
      PH_FWD: begin
        plan_kind = K_FWD;
        case ({link_restore, link_save, link_prismatic})
          3'b001:  tile_template = TT_TW'(TT_FWD_PRI);
          3'b010:  tile_template = TT_TW'(TT_FWDS_REV);
          3'b011:  tile_template = TT_TW'(TT_FWDS_PRI);
          3'b100:  tile_template = TT_TW'(TT_FWDR_REV);
          3'b101:  tile_template = TT_TW'(TT_FWDR_PRI);
          3'b110:  tile_template = TT_TW'(TT_FWDRS_REV);
          3'b111:  tile_template = TT_TW'(TT_FWDRS_PRI);
          default: tile_template = TT_TW'(TT_FWD_REV);
        endcase
        plan.base_r0 = {link_parent_half, 2'b00};
        plan.base_r1 = {link_half, 2'b00};
        plan.r0_zero = link_parent == BASE;
        plan.stream_en = link_restore;
        plan.stream_base = link_parent_slot ? 8'd234 : 8'd216;
        plan.stream_second_base = link_parent_slot ? 8'd243 : 8'd225;
        plan.stream_words = 5'd18;
        plan.push_en = 1'b1;
        if (link_save) begin
          plan.push_base = link_slot ? 8'd234 : 8'd216;
          plan.push_tuples = 5'd24;
          plan.push_second_en = 1'b1;
          plan.push_second_base = times9(link);
        end else begin
          plan.push_base = times9(link);
          plan.push_tuples = 5'd12;
        end
        state_works = 1'b1;
      end
      PH_BWD: begin
        plan.r1_no_write = link_parent == BASE;
        plan.add_fin = link_last;
        plan.add_zero = link_parent == BASE;
        plan.base_r0 = {track_g, 1'b0};
        plan.base_r1 = {track_target, 1'b0};
        plan.stream_words = 5'd9;
        plan_head.wait_result = link == links - 5'd1 && sub == SUB_PRE;
        if (sub == SUB_PRE && track_form) begin
          plan_kind = K_FORM;
          tile_template = TT_TW'(TT_FORM);
          plan.base_r2 = {track_g, 1'b0};
          plan.leaf_load = 1'b1;
          plan.stream_en = 1'b1;
          plan.stream_base = times9(link);
        end else begin
          plan_kind = K_BWD;
          plan.base_r2 = {new_g, 1'b0};
          plan.leaf_load = link != 5'd0 && task_leaf;
          plan.stream_en = link_last || plan.leaf_load;
          if (plan.leaf_load && link_last) begin
            tile_template = link_prismatic ? TT_TW'(TT_BWDL_PRI) : TT_TW'(TT_BWDL_REV);
            plan.stream_base = times9(link - 5'd1);
            plan.stream_second_base = times9(link_parent);
            plan.stream_words = 5'd18;
          end else begin
            tile_template = link_prismatic ? TT_TW'(TT_BWD_PRI) : TT_TW'(TT_BWD_REV);
            plan.stream_base = link_last ? times9(link_parent) : times9(link - 5'd1);
          end
          plan_head.final_step = link == 5'd0;
          state_works = link != 5'd0;
        end
      end
      default: ;
    endcase

    // state unit: the task, the loads for the task after it, the writes of the task before it
    if (state_works) begin
      plan.swap_en = 1'b1;
      if (task_forward)
        state_template = task_prismatic ? 3'(ST_FWD_PRI) : 3'(ST_FWD_REV);
      else
        state_template = task_prismatic ? 3'(ST_BWD_PRI) : 3'(ST_BWD_REV);
      plan.state_g = task_leaf ? 8'(SS_FLEAF) : slot_address(new_g);
      plan.state_target = slot_address(new_target);
      plan.state_add = task_last ? 8'(SS_FPAR) : slot_address(new_target);
      plan.state_target_zero = task_parent == BASE;
      plan.state_add_zero = task_parent == BASE;
      plan.load_en = next_exists;
      plan.load_kind = next_forward ? 2'd1 : 2'd2;
      plan.load_link = next_link;
      plan.load_parent = next_parent;
      plan.load_par_fwd = next_forward && next_parent == task_link_index;
      plan.load_leaf = !next_forward && next_leaf;
      plan.load_leaf_fwd = !next_forward && task_forward && next_leaf;
      plan.load_last = !next_forward && next_last;
    end
    plan.write_en = write_pending;
    plan.write_link = write_link;

    tile_rows = 8'(TT_LEN[tile_template]);
    state_rows = 8'(ST_LEN[state_template]);
    plan_head.tile_row = TT_AW'(TT_BASE[tile_template]);
    plan_head.tile_template = tile_template;
    plan_head.tile_rows = tile_rows;
    plan_head.state_row = 9'(ST_BASE[state_template]);
    plan_head.state_rows = state_rows;
    plan_head.length = (tile_rows > state_rows) ? tile_rows : state_rows;
    if (phase == PH_LOAD)
      plan_head.length = LOAD_CYCLES;
  end

  // planner position
  always_ff @(posedge clk)
    if (!rst_n || accept) begin
      phase <= PH_LOAD;
      sub <= SUB_PRE;
      link <= '0;
      task_index <= '0;
      write_pending <= 1'b0;
      track_valid <= 1'b0;
      track_form <= 1'b0;
    end else if (plan_state == P_MAKE) begin
      write_pending <= state_works && task_forward;
      if (state_works)
        task_index <= task_index + 6'd1;
      if (state_works && !task_forward) begin
        track_valid <= 1'b1;
        track_form <= new_form;
      end
      case (phase)
        PH_LOAD: phase <= PH_LEAD;
        PH_LEAD: phase <= PH_FWD;
        PH_FWD:
          if (link == links - 5'd1)
            phase <= PH_BWD;
          else
            link <= link + 5'd1;
        PH_BWD:
          if (plan_kind == K_FORM)
            sub <= SUB_MAIN;
          else if (link == 5'd0)
            phase <= PH_END;
          else begin
            link <= link - 5'd1;
            sub <= SUB_PRE;
          end
        default: ;
      endcase
    end

  always_ff @(posedge clk)
    if (plan_state == P_MAKE) begin
      if (state_works && task_forward)
        write_link <= task_link_index;
      if (state_works && !task_forward) begin
        track_g <= new_g;
        track_target <= new_target;
        track_parent_link <= task_parent != BASE;
      end
    end

  always_ff @(posedge clk)
    if (!rst_n || launch)
      next_valid <= 1'b0;
    else if (plan_state == P_MAKE)
      next_valid <= 1'b1;

  always_ff @(posedge clk)
    if (plan_state == P_MAKE) begin
      next_head <= plan_head;
      next_step <= plan;
    end

  // playback, address stage (cycle t-2)
  logic             address_run;
  logic             address_first;
  logic [7:0]       address_left;
  logic [TT_AW-1:0] tile_address;
  logic [7:0]       tile_left;
  logic [ST_AW-1:0] state_address;
  logic [7:0]       state_left;
  logic             address_end;
  logic             final_launched;

  assign address_end = address_run && address_left == 8'd1;
  // LOAD is launched in the wake-up, so that it starts the cycle after pass_start
  assign launch = next_valid && (!address_run || address_end) && !(next_head.wait_result && out_busy)
               && (state == S_RUN || (state == S_WAKE && wake_count == 2'd1));
  assign steps_done = final_launched && !address_run;

  always_ff @(posedge clk)
    if (!rst_n) begin
      address_run <= 1'b0;
      address_first <= 1'b0;
      address_left <= '0;
      tile_left <= '0;
      state_left <= '0;
      final_launched <= 1'b0;
    end else begin
      address_first <= launch;
      if (launch) begin
        address_run <= 1'b1;
        address_left <= next_head.length;
        tile_left <= next_head.tile_rows;
        state_left <= next_head.state_rows;
      end else begin
        if (address_end)
          address_run <= 1'b0;
        if (address_run)
          address_left <= address_left - 8'd1;
        if (tile_left != 8'd0)
          tile_left <= tile_left - 8'd1;
        if (state_left != 8'd0)
          state_left <= state_left - 8'd1;
      end
      if (state != S_RUN)
        final_launched <= 1'b0;
      else if (launch && next_head.final_step)
        final_launched <= 1'b1;
    end

  logic [TT_AW-1:0] tile_address_next;
  logic [TT_AW-1:0] tile_address_plus;

  always_comb
    if (launch)
      tile_address_next = TT_AW'(next_head.tile_row);
    else if (tile_left > 8'd1)
      tile_address_next = tile_address + TT_AW'(1);
    else
      tile_address_next = tile_address;

  always_ff @(posedge clk) begin
    tile_address <= tile_address_next;
    tile_address_plus <= tile_address_next + TT_AW'(1);
    if (launch)
      state_address <= ST_AW'(next_head.state_row);
    else if (state_left > 8'd1)
      state_address <= state_address + ST_AW'(1);
  end

  // playback, row stage (cycle t-1)
  logic [OP_W*LANES-1:0]   tile_row;
  logic                    row_res_strobe;
  logic [SOP_W*LANES-1:0]  state_row;
  logic                    row_run;
  logic                    row_first;
  logic                    row_last;
  logic                    tile_on;
  logic                    state_on;
  step_t                   step;
  logic [TROW_W-1:0]       tile_rom_row;

  assign tile_rom_row = TT_ROM[tile_address];

  // The row registers load only while the address stage runs. A row held
  // otherwise is never played, because tile_on and state_on, which qualify every
  // use of it, are low in the cycle after the address stage stopped.
  logic row_clk;

  drnea_clock_gate u_row_gate (
    .clk,
    .enable(address_run || !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_res_strobe <= tile_rom_row[0];
    for (int l = 0; l < LANES; l++)
      tile_row[OP_W*l +: OP_W] <= tile_rom_row[3 + TOP_W*l +: OP_W];
    state_row <= ST_ROM[state_address];
  end

  // Coefficient indices as one-hot group (index / 8) and member (index % 8), in
  // the address stage, for the coefficient bank's read ahead. The one-hot form
  // is tabled per row, so that it is read like the ROM and not decoded after it,
  // and is looked up a row ahead: from the address after the current one, or at
  // a launch from the first rows of the templates, which are few.
  logic [LANES*24-1:0] coef_select_table [TT_ROWS];
  logic [LANES*24-1:0] coef_select_first [TT_COUNT];
  logic [LANES*24-1:0] coef_select_ahead;

  always_comb
    for (int r = 0; r < TT_ROWS; r++)
      for (int l = 0; l < LANES; l++) begin
        coef_select_table[r][24*l +: 16] = 16'(1) << TT_ROM[r][3 + TOP_W*l + TOP_COEF_LSB + 3 +: 4];
        coef_select_table[r][24*l + 16 +: 8] = 8'(1) << TT_ROM[r][3 + TOP_W*l + TOP_COEF_LSB +: 3];
      end

  always_comb
    for (int k = 0; k < TT_COUNT; k++)
      coef_select_first[k] = coef_select_table[TT_BASE[k]];

  assign coef_select_ahead = launch ? coef_select_first[next_head.tile_template] : coef_select_table[tile_address_plus];

  // The bank's read ahead takes these selects only while the address stage runs
  // (op_read_on), which is only in a pass, because a launch needs S_WAKE or S_RUN
  // and the pass stays in S_RUN while a step plays. So they load only while
  // running.
  logic coef_select_clk;

  drnea_clock_gate u_coef_select_gate (
    .clk,
    .enable(running || !rst_n),
    .test_enable(scan_en),
    .gated_clk(coef_select_clk)
  );

  assign op_read_on = address_run;

  always_ff @(posedge coef_select_clk)
    for (int c = 0; c < READ_COPIES; c++)
      for (int l = 0; l < LANES; l++) begin
        op_coef_group[16*(LANES*c + l) +: 16] <= coef_select_ahead[24*l +: 16];
        op_coef_member[8*(LANES*c + l) +: 8] <= coef_select_ahead[24*l + 16 +: 8];
      end

  always_ff @(posedge clk)
    if (!rst_n) begin
      row_run <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      tile_on <= 1'b0;
      state_on <= 1'b0;
    end else begin
      row_run <= address_run;
      row_first <= address_first;
      row_last <= address_end;
      tile_on <= address_run && tile_left != 8'd0;
      state_on <= address_run && state_left != 8'd0;
    end

  // The step descriptor has a gate of its own on its load enable, because
  // synthesis left it ungated once the row registers had theirs.
  logic step_clk;

  drnea_clock_gate u_step_gate (
    .clk,
    .enable(address_first || !rst_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk)
    if (address_first)
      step <= next_step;

  // tile operation patch
  logic [2:0] role_base [4];
  logic [LANES-1:0] fout_now;

  always_comb begin
    role_base[0] = step.base_r0;
    role_base[1] = step.base_r1;
    role_base[2] = step.base_r2;
    role_base[3] = 3'd0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_patch
    logic [OP_W-1:0] op;
    logic       valid;
    logic [1:0] src_kind;
    logic [1:0] src_role;
    logic [2:0] src_idx;
    logic [2:0] src_elem;
    logic       first;
    logic [1:0] wb_kind;
    logic [1:0] wb_role;
    logic [2:0] wb_idx;
    logic [2:0] wb_elem;
    logic       cond;
    logic       addend;
    logic       form;
    logic       uses_r2;

    assign op = tile_row[OP_W*l +: OP_W];
    assign valid = op[TOP_VALID_LSB];
    assign src_kind = op[TOP_SRC_KIND_LSB +: 2];
    assign src_role = op[TOP_SRC_ROLE_LSB +: 2];
    assign src_idx = op[TOP_SRC_IDX_LSB +: 3];
    assign src_elem = op[TOP_SRC_ELEM_LSB +: 3];
    assign first = op[TOP_FIRST_LSB];
    assign wb_kind = op[TOP_WB_KIND_LSB +: 2];
    assign wb_role = op[TOP_WB_ROLE_LSB +: 2];
    assign wb_idx = op[TOP_WB_IDX_LSB +: 3];
    assign wb_elem = op[TOP_WB_ELEM_LSB +: 3];
    assign cond = op[TOP_COND_LSB];
    assign addend = op[TOP_ADDEND_LSB];
    assign form = op[TOP_FORM_LSB];

    assign uses_r2 = form || (src_kind == 2'(SRC_VSTORE) && src_role == 2'd2)
                  || (wb_kind == 2'(WB_VSTORE) && wb_role == 2'd2);

    assign op_valid[l] = tile_on && valid && !(uses_r2 && !step.leaf_load);
    assign op_src_elem[3*l +: 3] = src_elem;
    assign op_first[l] = first;
    assign op_wb_elem[3*l +: 3] = wb_elem;
    assign op_cond[l] = cond;
    assign op_src_vec[3*l +: 3] = role_base[src_role] + src_idx;
    assign op_wb_vec[3*l +: 3] = role_base[wb_role] + wb_idx;

    always_comb begin
      op_src_kind[2*l +: 2] = src_kind;
      if (addend && step.add_zero)
        op_src_kind[2*l +: 2] = 2'(SRC_ZERO);
      else if (addend && step.add_fin)
        op_src_kind[2*l +: 2] = 2'(SRC_FIN);
      else if (step.r0_zero && src_kind == 2'(SRC_VSTORE) && src_role == 2'd0)
        op_src_kind[2*l +: 2] = 2'(SRC_ZERO);
    end

    always_comb begin
      op_wb_kind[2*l +: 2] = wb_kind;
      if (step.r1_no_write && wb_kind == 2'(WB_VSTORE) && wb_role == 2'd1)
        op_wb_kind[2*l +: 2] = 2'(WB_NONE);
    end

    assign fout_now[l] = op_valid[l] && op_wb_kind[2*l +: 2] == 2'(WB_FOUT);
  end

  assign op_link = step.link;
  assign op_col0 = col0;

  logic op_res_strobe;

  assign op_res_strobe = tile_on && row_res_strobe;

  // Force store commands. Stream starts and pops are registered from the
  // address stage, because they fan out across the force store; a pop takes
  // effect only in a row that still reads fin_data after patching.
  logic             early_stream_en;
  logic             early_leaf_load;
  logic             early_add_fin;
  logic             early_add_zero;
  logic [LANES-1:0] fin_reader;

  assign early_stream_en = address_first ? next_step.stream_en : step.stream_en;
  assign early_leaf_load = address_first ? next_step.leaf_load : step.leaf_load;
  assign early_add_fin = address_first ? next_step.add_fin : step.add_fin;
  assign early_add_zero = address_first ? next_step.add_zero : step.add_zero;

  for (genvar l = 0; l < LANES; l++) begin : g_fin_reader
    logic [OP_W-1:0] op;
    logic            uses_r2;
    logic            dropped;
    logic            reads_fin;

    assign op = tile_rom_row[3 + TOP_W*l +: OP_W];
    assign uses_r2 = op[TOP_FORM_LSB]
                  || (op[TOP_SRC_KIND_LSB +: 2] == 2'(SRC_VSTORE) && op[TOP_SRC_ROLE_LSB +: 2] == 2'd2)
                  || (op[TOP_WB_KIND_LSB +: 2] == 2'(WB_VSTORE) && op[TOP_WB_ROLE_LSB +: 2] == 2'd2);
    assign dropped = !op[TOP_VALID_LSB] || (uses_r2 && !early_leaf_load);
    assign reads_fin = op[TOP_ADDEND_LSB]
                     ? !early_add_zero && (early_add_fin || op[TOP_SRC_KIND_LSB +: 2] == 2'(SRC_FIN))
                     : op[TOP_SRC_KIND_LSB +: 2] == 2'(SRC_FIN);
    assign fin_reader[l] = !dropped && reads_fin;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      stream_start <= 1'b0;
      pop <= 1'b0;
    end else begin
      stream_start <= address_run && tile_left != 8'd0 && tile_rom_row[2] && early_stream_en;
      pop <= address_run && tile_left != 8'd0 && tile_rom_row[1] && early_stream_en
          && (|fin_reader || !POP_MASKED);
    end
  assign stream_base = step.stream_base;
  assign stream_second_base = step.stream_second_base;
  assign stream_words = step.stream_words;

  // Push descriptors go out with the pushes, the first one a cycle ahead of the
  // earliest push of its step and a second one behind it. By then every push of
  // the step before has gone out, so the force store never holds more than two.
  logic [5:0] desc_delay;

  always_ff @(posedge clk)
    if (!rst_n)
      desc_delay <= '0;
    else
      desc_delay <= {desc_delay[4:0], row_run && row_first && step.push_en};

  assign push_desc = desc_delay[4] || (desc_delay[5] && step.push_second_en);
  assign push_base = desc_delay[4] ? step.push_base : step.push_second_base;
  assign push_tuples = desc_delay[4] ? step.push_tuples : 5'd12;

  // pushes follow the tiles' fout (t+5), result writes their res_valid (s+2)
  logic [5:0] push_delay;
  logic [1:0] res_delay;
  logic [4:0] res_link_delay [2];

  always_ff @(posedge clk)
    if (!rst_n) begin
      push_delay <= '0;
      res_delay <= '0;
    end else begin
      push_delay <= {push_delay[4:0], |fout_now};
      res_delay <= {res_delay[0], op_res_strobe};
    end

  always_ff @(posedge clk) begin
    res_link_delay[0] <= step.link;
    res_link_delay[1] <= res_link_delay[0];
  end

  assign push = push_delay[5];
  // a cycle early, registered once more beside the result rows
  assign res_write_early = res_delay[1];
  assign res_link_early = res_link_delay[1];

  // state issue register (cycle t), roles resolved
  function automatic logic [7:0] resolve(input logic [7:0] address, input logic [7:0] g, input logic [7:0] target,
                                         input logic target_zero, input logic [7:0] add, input logic add_zero);
    logic [7:0] element;
    element = {5'b00000, address[2:0]};
    case (address[7:3])
      5'(SA_G >> 3):   return g + element;
      5'(SA_TGT >> 3): return target_zero ? 8'(SA_ZERO) : target + element;
      5'(SA_ADD >> 3): return add_zero ? 8'(SA_ZERO) : add + element;
      default:         return address;
    endcase
  endfunction

  always_ff @(posedge clk)
    if (!rst_n)
      st_valid <= '0;
    else
      for (int l = 0; l < LANES; l++)
        st_valid[l] <= state_on && state_row[SOP_W*l + 25];

  // Coefficient read addresses go out a cycle early (in the row stage), resolved
  // from the address stage's ROM row and decoded to one select a value, for the
  // state unit's read ahead. Operand read addresses go out in the issue register
  // as one-hot group (address / 8) and member (address % 8) of their region,
  // with the constants in the group after the last.
  logic [7:0] early_g;
  logic [7:0] early_target;
  logic [7:0] early_add;
  logic       early_target_zero;
  logic       early_add_zero_state;
  logic [SOP_W*LANES-1:0] early_state_row;

  assign early_g = address_first ? next_step.state_g : step.state_g;
  assign early_target = address_first ? next_step.state_target : step.state_target;
  assign early_add = address_first ? next_step.state_add : step.state_add;
  assign early_target_zero = address_first ? next_step.state_target_zero : step.state_target_zero;
  assign early_add_zero_state = address_first ? next_step.state_add_zero : step.state_add_zero;
  assign early_state_row = ST_ROM[state_address];

  // The state unit's read ahead takes these in the next cycle and loads its parts
  // only with st_read_on (state_on) there, so they load only while the address
  // stage runs.
  logic state_select_clk;

  drnea_clock_gate u_state_select_gate (
    .clk,
    .enable(address_run || !rst_n),
    .test_enable(scan_en),
    .gated_clk(state_select_clk)
  );

  assign st_read_on = state_on;

  always_ff @(posedge state_select_clk)
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] address;
      address = resolve(early_state_row[SOP_W*l + 17 +: 8], early_g, early_target, early_target_zero,
                        early_add, early_add_zero_state);
      st_a_early[8*l +: 8] <= address;
      for (int c = 0; c < READ_COPIES; c++) begin
        for (int i = 0; i < SS_COEF; i++)
          st_a_select_early[(SS_COEF+2)*(LANES*c + l) + i] <= address == 8'(i);
        st_a_select_early[(SS_COEF+2)*(LANES*c + l) + SS_COEF] <= address == 8'(SA_ONE);
        st_a_select_early[(SS_COEF+2)*(LANES*c + l) + SS_COEF + 1] <= address == 8'(SA_MONE);
      end
    end

  logic [7:0] read_b [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      read_b[l] = resolve(state_row[SOP_W*l + 9 +: 8], step.state_g, step.state_target,
                          step.state_target_zero, step.state_add, step.state_add_zero);
    end

  logic [7:0] select_b_group [LANES];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      if (read_b[l] >= 8'(SA_ZERO))
        select_b_group[l] = 8'(1) << 7;
      else if (read_b[l] >= 8'(SS_COEF) && read_b[l] < 8'(SS_SIZE))
        select_b_group[l] = 8'(1) << (read_b[l][7:3] - 5'(SS_COEF / 8));
      else
        select_b_group[l] = '0;
    end

  always_ff @(posedge clk)
    for (int c = 0; c < READ_COPIES; c++)
      for (int l = 0; l < LANES; l++) begin
        st_b_group[8*(LANES*c + l) +: 8] <= select_b_group[l];
        st_b_member[8*(LANES*c + l) +: 8] <= 8'(1) << read_b[l][2:0];
      end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      st_first[l] <= state_row[SOP_W*l + 8];
      st_w[8*l +: 8] <= (step.state_target_zero && state_row[SOP_W*l +: 8] >= 8'(SA_TGT)
                         && state_row[SOP_W*l +: 8] < 8'(SA_ADD))
                        ? 8'hFF : resolve(state_row[SOP_W*l +: 8], step.state_g, step.state_target,
                                          step.state_target_zero, step.state_add, step.state_add_zero);
    end

  // loader, swap and forward state writes, in the state issue frame
  always_ff @(posedge clk)
    if (!rst_n) begin
      ld_start <= 1'b0;
      swap <= 1'b0;
      wr_start <= 1'b0;
      ld_kind <= '0;
    end else begin
      ld_start <= row_run && row_first && step.load_en;
      swap <= row_run && row_last && step.swap_en;
      wr_start <= row_run && row_first && step.write_en;
      if (row_run && row_first && step.load_en)
        ld_kind <= step.load_kind;
    end

  always_ff @(posedge clk)
    if (row_run && row_first) begin
      ld_link <= step.load_link;
      ld_parent <= step.load_parent;
      ld_par_fwd <= step.load_par_fwd;
      ld_leaf <= step.load_leaf;
      ld_leaf_fwd <= step.load_leaf_fwd;
      ld_last <= step.load_last;
      wr_link <= step.write_link;
    end

endmodule
