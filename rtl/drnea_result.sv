module drnea_result (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] active,
  input  logic res_write_early,
  input  logic [4:0] res_link_early,
  input  logic [12*24-1:0] tile_res_q,
  input  logic [12*24-1:0] tile_res_qd,

  output logic rm0_wr_en,
  output logic [6:0] rm0_wr_addr,
  output logic [63:0] rm0_wr_data,
  output logic [63:0] rm0_wr_mask,
  output logic rm1_wr_en,
  output logic [6:0] rm1_wr_addr,
  output logic [63:0] rm1_wr_data,
  output logic [63:0] rm1_wr_mask
);

  logic [2:0] words_left;
  logic busy;
  logic res_write;
  logic [4:0] res_link;
  logic [6:0] address;
  logic [287:0] row_q;
  logic [287:0] row_qd;
  logic [287:0] capture_q;
  logic [287:0] capture_qd;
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

  // one strobe for both rows, the word counter and the address
  always_ff @(posedge clk)
    if (!rst_n)
      res_write <= 1'b0;
    else
      res_write <= res_write_early;

  always_ff @(posedge clk)
    res_link <= res_link_early;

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

  // twelve values fill 288 bits, the rest of the last word is zero
  logic [287:0] shift_q;
  logic [287:0] shift_qd;

  assign shift_q = {64'd0, row_q[287:64]};
  assign shift_qd = {64'd0, row_qd[287:64]};

  always_ff @(posedge row_clk) begin
    row_q <= res_write ? capture_q : shift_q;
    row_qd <= res_write ? capture_qd : shift_qd;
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
endmodule
