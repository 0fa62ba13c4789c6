module drnea_coef
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic swap,
  input  logic [SS_COEF*24-1:0] coef_region,
  output logic [SS_COEF*24-1:0] coef_bank,
  input  logic [LANES*7-1:0] rd_idx,
  output logic [LANES*24-1:0] rd_value
);

  localparam int INDEX_ONE = 126;
  localparam int INDEX_MINUS_ONE = 127;

  logic gated_clk;
  logic [23:0] read_table [128];

  // bank copy at the swap
  drnea_clock_gate u_gate (
    .clk,
    .enable(swap || !rst_n),
    .test_enable(scan_en),
    .gated_clk
  );

  always_ff @(posedge gated_clk)
    coef_bank <= coef_region;

  // read ports
  always_comb
    for (int i = 0; i < 128; i++)
      if (i < SS_COEF)
        read_table[i] = coef_bank[24*i +: 24];
      else if (i == INDEX_ONE)
        read_table[i] = 24'h010000;
      else if (i == INDEX_MINUS_ONE)
        read_table[i] = 24'hff0000;
      else
        read_table[i] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_port
    assign rd_value[24*l +: 24] = read_table[rd_idx[7*l +: 7]];
  end

endmodule
