module drnea_cfg (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n_sync,
  input  logic         cfg_rst_n_clear,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [143:0] table0,
  output logic [143:0] table1,
  output logic [1:0]   table_valid,
  output logic [71:0]  base_acc,

  input  logic [1:0]   ctx_in_use,
  input  logic [3:0]   status_bits,
  input  logic         ev_bad_message,
  input  logic         ev_refused,
  input  logic         ev_pass_sent
);

  localparam logic [31:0] ID_VALUE = 32'h4452_4E41;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } access_state_t;

  // host request, registered on cfg_clk
  // host_req has no reset. A configuration reset must not end a request that
  // the host still holds, or the compute side would perform it a second time.
  logic        host_req;
  logic        host_we;
  logic [15:0] host_addr;
  logic [23:0] host_wdata;

  always_ff @(posedge cfg_clk) begin
    host_req <= cfg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !host_req) begin
      host_we <= cfg_we;
      host_addr <= cfg_addr;
      host_wdata <= cfg_wdata[23:0];
    end
  end

  // request into clk
  logic req_sync;

  drnea_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_req),
    .q     (req_sync)
  );

  // handshake, clk side
  // host_we, host_addr and host_wdata change only as host_req rises, two clk
  // edges or more before the synchronized request lets them in here.
  access_state_t state;
  logic          ack_level;
  logic          req_we;
  logic [15:0]   req_addr;
  logic [23:0]   req_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= ACKED;
          ack_level <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      req_we <= host_we;
      req_addr <= host_addr;
      req_wdata <= host_wdata;
    end
  end

  // address decode
  logic       access;
  logic       sel_id;
  logic       sel_status;
  logic       sel_error;
  logic       sel_pass_count;
  logic       sel_refused_count;
  logic       sel_table_valid;
  logic [2:0] sel_base_acc;
  logic [1:0] sel_joint_ctx;
  logic [4:0] joint_index;
  logic       joint_index_ok;

  assign access = state == ACCESS;
  assign joint_index = req_addr[6:2];
  assign joint_index_ok = joint_index < 5'd24;

  always_comb begin
    sel_id = 1'b0;
    sel_status = 1'b0;
    sel_error = 1'b0;
    sel_pass_count = 1'b0;
    sel_refused_count = 1'b0;
    sel_table_valid = 1'b0;
    sel_base_acc = '0;
    sel_joint_ctx = '0;
    case (req_addr)
      16'h0000: sel_id = 1'b1;
      16'h0004: sel_status = 1'b1;
      16'h0008: sel_error = 1'b1;
      16'h000C: sel_pass_count = 1'b1;
      16'h0010: sel_refused_count = 1'b1;
      16'h0014: sel_table_valid = 1'b1;
      16'h0020: sel_base_acc[0] = 1'b1;
      16'h0024: sel_base_acc[1] = 1'b1;
      16'h0028: sel_base_acc[2] = 1'b1;
      default: begin
        if (req_addr[15:8] == 8'h01 && req_addr[1:0] == 2'b00 && joint_index_ok) begin
          sel_joint_ctx[req_addr[7]] = 1'b1;
        end
      end
    endcase
  end

  // write strobes
  logic       write;
  logic       joint_write;
  logic       joint_blocked;
  logic [1:0] valid_blocked;
  logic       busy_write;

  assign write = access && req_we;
  assign joint_write = write && (sel_joint_ctx != 2'b00);
  assign joint_blocked = joint_write && ((sel_joint_ctx & ctx_in_use) != 2'b00);

  // only a change to an in-use context's bit counts as a blocked write
  assign valid_blocked = ctx_in_use & (req_wdata[1:0] ^ table_valid);
  assign busy_write = joint_blocked || (write && sel_table_valid && valid_blocked != 2'b00);

  // The tables, their valid bits and the base acceleration change only in
  // ACCESS, so their clock runs only while a transfer is open. transfer is set a
  // cycle ahead, from req_sync in IDLE, and is high exactly while the state is not
  // IDLE.
  logic transfer;
  logic table_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer <= 1'b0;
    end else begin
      transfer <= req_sync || state == ACCESS;
    end
  end

  drnea_clock_gate u_table_gate (
    .clk,
    .enable(transfer || !rst_n),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  // joint tables
  logic [5:0] joint [2][24];

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int i = 0; i < 24; i++) begin
          joint[c][i] <= '0;
        end
      end
    end else if (joint_write && !joint_blocked) begin
      joint[req_addr[7]][joint_index] <= {req_wdata[8], req_wdata[4:0]};
    end
  end

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      table0[6*i +: 6] = joint[0][i];
      table1[6*i +: 6] = joint[1][i];
    end
  end

  // table valid
  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else if (write && sel_table_valid) begin
      table_valid <= (table_valid & ctx_in_use) | (req_wdata[1:0] & ~ctx_in_use);
    end
  end

  // base acceleration
  logic [23:0] base_acc_axis [3];

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      for (int a = 0; a < 3; a++) begin
        base_acc_axis[a] <= '0;
      end
    end else begin
      for (int a = 0; a < 3; a++) begin
        if (write && sel_base_acc[a]) begin
          base_acc_axis[a] <= req_wdata[23:0];
        end
      end
    end
  end

  assign base_acc = {base_acc_axis[2], base_acc_axis[1], base_acc_axis[0]};

  // error bits, an event wins over a clear in the same cycle
  logic [2:0] error_bits;
  logic [2:0] error_set;
  logic [2:0] error_clear;

  assign error_set = {ev_refused, ev_bad_message, busy_write};
  assign error_clear = (write && sel_error) ? req_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= '0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // counters
  logic [31:0] pass_count;
  logic [31:0] refused_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= '0;
      refused_count <= '0;
    end else begin
      if (ev_pass_sent) begin
        pass_count <= pass_count + 32'd1;
      end
      if (ev_refused) begin
        refused_count <= refused_count + 32'd1;
      end
    end
  end

  // read data, held until the next access
  logic [31:0] read_value;
  logic [5:0]  joint_read;
  logic [31:0] rdata_clk;

  assign joint_read = sel_joint_ctx[1] ? joint[1][joint_index] : joint[0][joint_index];

  always_comb begin
    read_value = '0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_status) begin
      read_value = {28'd0, status_bits};
    end
    if (sel_error) begin
      read_value = {29'd0, error_bits};
    end
    if (sel_pass_count) begin
      read_value = pass_count;
    end
    if (sel_refused_count) begin
      read_value = refused_count;
    end
    if (sel_table_valid) begin
      read_value = {30'd0, table_valid};
    end
    for (int a = 0; a < 3; a++) begin
      if (sel_base_acc[a]) begin
        read_value = {{8{base_acc_axis[a][23]}}, base_acc_axis[a]};
      end
    end
    if (sel_joint_ctx != 2'b00) begin
      read_value = {23'd0, joint_read[5], 3'd0, joint_read[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_clk <= read_value;
    end
  end

  // acknowledge into cfg_clk
  logic ack_sync;
  logic ack_seen;

  drnea_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n_sync),
    .d     (ack_level),
    .q     (ack_sync)
  );

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n_sync) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_sync && !ack_seen) begin
      cfg_rdata <= rdata_clk;
    end
  end

  // cfg_ack drops with the synchronized level, a cycle ahead of ack_seen, and
  // at once with the reset synchronizer's output, which falls with the pin.
  assign cfg_ack = ack_sync && ack_seen && cfg_rst_n_clear;

endmodule
