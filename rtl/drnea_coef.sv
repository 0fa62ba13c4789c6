module drnea_coef
  import drnea_pkg::*;
  import drnea_ucode_pkg::*;
#(
  // copies of the read selects, one for each byte of the value
  parameter int READ_COPIES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic swap,
  input  logic [SS_COEF*24-1:0] coef_region,
  output logic [SS_COEF*24-1:0] coef_bank,
  input  logic [READ_COPIES*LANES*16-1:0] rd_group,
  input  logic [READ_COPIES*LANES*8-1:0] rd_member,
  input  logic rd_on,
  output logic [LANES*24-1:0] rd_value
);

  // indices 125 to 127 (group 15) are zero, 1.0 and -1.0
  localparam int CONST_GROUP = 15;

  logic gated_clk;

  // bank copy at the swap
  drnea_clock_gate u_gate (
    .clk,
    .enable(swap || !rst_n),
    .test_enable(scan_en),
    .gated_clk
  );

  always_ff @(posedge gated_clk)
    coef_bank <= coef_region;

  // The read ports read a cycle ahead, from the bank as it stands after this
  // edge (the region itself in a swap cycle), and end in registered parts
  // that are ORed in the next cycle. Each copy of the selects reads its own
  // slice of the value; 1.0 and -1.0 have bits only at 16 and above.
  localparam int SLICE = (24 + READ_COPIES - 1) / READ_COPIES;
  localparam int READ_PARTS = 4;
  localparam int PART_SIZE = (SS_COEF + READ_PARTS - 1) / READ_PARTS;

  logic [SS_COEF*24-1:0] bank_ahead;

  assign bank_ahead = swap ? coef_region : coef_bank;

  for (genvar l = 0; l < LANES; l++) begin : g_port
    logic [23:0] ahead [READ_PARTS];
    logic [23:0] part [READ_PARTS];
    logic [23:0] value;

    for (genvar c = 0; c < READ_COPIES; c++) begin : g_copy
      localparam int LOW = c * SLICE;
      localparam int WIDTH = (LOW + SLICE > 24) ? 24 - LOW : SLICE;
      logic [15:0] group;
      logic [7:0] member;
      logic [WIDTH-1:0] constant;
      logic [WIDTH-1:0] slice [READ_PARTS];

      assign group = rd_group[16*(LANES*c + l) +: 16];
      assign member = rd_member[8*(LANES*c + l) +: 8];
      assign constant = WIDTH'(({24{group[CONST_GROUP] && member[6]}} & 24'h010000
                                | {24{group[CONST_GROUP] && member[7]}} & 24'hff0000) >> LOW);

      always_comb
        for (int p = 0; p < READ_PARTS; p++) begin
          slice[p] = (p == 0) ? constant : '0;
          for (int i = p * PART_SIZE; i < (p + 1) * PART_SIZE && i < SS_COEF; i++)
            slice[p] = slice[p] | ({WIDTH{group[i / 8] && member[i % 8]}} & bank_ahead[24*i + LOW +: WIDTH]);
        end

      for (genvar p = 0; p < READ_PARTS; p++) begin : g_part
        assign ahead[p][LOW +: WIDTH] = slice[p];
      end
    end

    // Without rd_on the parts hold values that only the next cycle reads, and
    // every operation of that cycle is invalid, because tile_on follows the
    // address stage. The broadcast takes fields only with a valid operation.
    logic part_clk;

    drnea_clock_gate u_part_gate (
      .clk,
      .enable(rd_on || !rst_n),
      .test_enable(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk)
      part <= ahead;

    always_comb begin
      value = '0;
      for (int p = 0; p < READ_PARTS; p++)
        value = value | part[p];
    end

    assign rd_value[24*l +: 24] = value;
  end

endmodule
