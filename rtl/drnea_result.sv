module drnea_result (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] active,
  input  logic res_write,
  input  logic [4:0] res_link,
  input  logic [11:0] tile_res_valid,
  input  logic [12*24-1:0] tile_res_q,
  input  logic [12*24-1:0] tile_res_qd,

  output logic rm0_wr_en,
  output logic [6:0] rm0_wr_addr,
  output logic [63:0] rm0_wr_data,
  output logic [63:0] rm0_wr_mask,
  output logic rm1_wr_en,
  output logic [6:0] rm1_wr_addr,
  output logic [63:0] rm1_wr_data,
  output logic [63:0] rm1_wr_mask,
  output logic busy
);

  logic [2:0] words_left;
  logic [6:0] address;
  logic [319:0] row_q;
  logic [319:0] row_qd;
  logic [319:0] capture_q;
  logic [319:0] capture_qd;
  logic row_clk;

  // capture, inactive tiles as zero
  always_comb begin
    capture_q = '0;
    capture_qd = '0;
    for (int c = 0; c < 12; c++)
      if (active[c]) begin
        capture_q[24*c +: 24] = tile_res_q[24*c +: 24];
        capture_qd[24*c +: 24] = tile_res_qd[24*c +: 24];
      end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      words_left <= '0;
    else if (res_write)
      words_left <= 3'd5;
    else if (busy)
      words_left <= words_left - 3'd1;

  assign busy = words_left != '0;

  always_ff @(posedge clk)
    if (res_write)
      address <= {res_link, 2'b00} + {2'b00, res_link};
    else if (busy)
      address <= address + 7'd1;

  // row registers shift out one word a cycle
  drnea_clock_gate u_row_gate (
    .clk,
    .enable(res_write || busy || !rst_n),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk)
    if (res_write) begin
      row_q <= capture_q;
      row_qd <= capture_qd;
    end else begin
      row_q <= row_q >> 64;
      row_qd <= row_qd >> 64;
    end

  assign rm0_wr_en = busy;
  assign rm0_wr_addr = address;
  assign rm0_wr_data = row_q[63:0];
  assign rm0_wr_mask = '1;
  assign rm1_wr_en = busy;
  assign rm1_wr_addr = address;
  assign rm1_wr_data = row_qd[63:0];
  assign rm1_wr_mask = '1;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(res_write && busy))
    else $error("result row written while the previous one is going out");
  assert property (@(posedge clk) disable iff (!rst_n) !(res_write && (tile_res_valid & active) != active))
    else $error("res_write without res_valid of every active tile");
endmodule
