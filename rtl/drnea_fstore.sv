module drnea_fstore (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] active,

  input  logic stream_start,
  input  logic [7:0] stream_base,
  input  logic [7:0] stream_second_base,
  input  logic [4:0] stream_words,
  input  logic pop,

  input  logic push_desc,
  input  logic [7:0] push_base,
  input  logic [4:0] push_tuples,
  input  logic push,

  input  logic [12*24-1:0] tile_fout_data,

  output logic [11:0] fin_valid,
  output logic [12*24-1:0] fin_data,

  output logic [2:0] fm_ce,
  output logic [2:0] fm_we,
  output logic [3*8-1:0] fm_addr,
  output logic [3*128-1:0] fm_wd,
  input  logic [3*128-1:0] fm_rd
);

  // record descriptors: the running one and one queued behind it
  logic current_valid;
  logic [7:0] current_address;
  logic [4:0] current_left;
  logic [1:0] current_phase;
  logic queued_valid;
  logic [7:0] queued_base;
  logic [4:0] queued_tuples;
  logic record_done;
  logic current_free;

  assign record_done = push && current_valid && current_left == 5'd1;
  assign current_free = !current_valid || record_done;

  always_ff @(posedge clk)
    if (!rst_n) begin
      current_valid <= 1'b0;
      queued_valid <= 1'b0;
      current_phase <= '0;
    end else begin
      if (current_free)
        current_valid <= queued_valid || push_desc;
      if (current_free)
        queued_valid <= queued_valid && push_desc;
      else if (push_desc)
        queued_valid <= 1'b1;
      if (current_free)
        current_phase <= '0;
      else if (push)
        current_phase <= current_phase + 2'd1;
    end

  always_ff @(posedge clk) begin
    if (current_free && queued_valid) begin
      current_address <= queued_base;
      current_left <= queued_tuples;
    end else if (current_free) begin
      current_address <= push_base;
      current_left <= push_tuples;
    end else if (push) begin
      current_left <= current_left - 5'd1;
      if (current_phase != 2'd0)
        current_address <= current_address + 8'd1;
    end
    if (push_desc && !(current_free && !queued_valid)) begin
      queued_base <= push_base;
      queued_tuples <= push_tuples;
    end
  end

  // packing: four tuples fill three words, a word goes out on tuple phases 1 to 3
  logic write_next;
  logic [95:0] tuple_in [3];
  logic [95:0] leftover [3];
  logic [127:0] word_next [3];
  logic push_clk;
  logic write_clk;

  assign write_next = push && current_valid && current_phase != 2'd0;

  always_comb
    for (int k = 0; k < 3; k++)
      for (int m = 0; m < 4; m++) begin
        tuple_in[k][24*m +: 24] = tile_fout_data[24*(2*k + m + (m >= 2 ? 4 : 0)) +: 24];
        if (!active[2*k + m + (m >= 2 ? 4 : 0)])
          tuple_in[k][24*m +: 24] = '0;
      end

  always_comb
    for (int k = 0; k < 3; k++)
      case (current_phase)
        2'd1: word_next[k] = {tuple_in[k][31:0], leftover[k]};
        2'd2: word_next[k] = {tuple_in[k][63:0], leftover[k][63:0]};
        default: word_next[k] = {tuple_in[k], leftover[k][31:0]};
      endcase

  drnea_clock_gate u_push_gate (
    .clk,
    .enable(push || !rst_n),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  drnea_clock_gate u_write_gate (
    .clk,
    .enable(write_next || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge push_clk)
    for (int k = 0; k < 3; k++)
      leftover[k] <= tuple_in[k] >> (32 * current_phase);

  always_ff @(posedge write_clk)
    for (int k = 0; k < 3; k++)
      fm_wd[128*k +: 128] <= word_next[k];

  // stream reader
  logic read_request;
  logic [7:0] read_address;

  drnea_fstore_stream u_stream (
    .clk,
    .rst_n,
    .scan_en,
    .active,
    .stream_start,
    .stream_base,
    .stream_second_base,
    .stream_words,
    .pop,
    .rd_req(read_request),
    .rd_addr(read_address),
    .rd_grant(!write_next),
    .rd_data(fm_rd),
    .fin_valid,
    .fin_data
  );

  // memory port, writes first
  logic port_ce;
  logic port_we;
  logic [7:0] port_address;

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= write_next || read_request;
      port_we <= write_next;
    end

  always_ff @(posedge clk)
    port_address <= write_next ? current_address : read_address;

  assign fm_ce = {3{port_ce}};
  assign fm_we = {3{port_we}};
  assign fm_addr = {3{port_address}};

endmodule
