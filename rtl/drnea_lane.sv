module drnea_lane #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [23:0]      in_coef,
  input  logic [23:0]      in_operand,
  input  logic [TAG_W-1:0] in_tag,
  output logic             acc_valid,
  output logic [TAG_W-1:0] acc_tag,
  output logic [31:0]      acc,
  output logic             acc_ovf,
  output logic [23:0]      wb_value,
  output logic             wb_sat
);

  localparam int DIGITS = 12;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = 49;

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // stage clocks
  logic operand_clk;
  logic product_clk;
  logic accumulate_clk;
  logic op_valid;
  logic product_valid;

  drnea_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  drnea_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (op_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  drnea_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      product_valid <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
      product_valid <= op_valid;
      acc_valid <= product_valid;
    end
  end

  // operand registers
  logic             op_first;
  logic [23:0]      op_coef;
  logic [23:0]      op_operand;
  logic [TAG_W-1:0] op_tag;

  always_ff @(posedge operand_clk) begin
    op_first <= in_first;
    op_coef <= in_coef;
    op_operand <= in_operand;
    op_tag <= in_tag;
  end

  // booth digits of the operand
  logic [24:0]       multiplicand;
  logic [24:0]       multiplier;
  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;
  logic [DIGITS-1:0] booth_neg;
  logic [24:0]       partial [DIGITS];

  assign multiplicand = {op_coef[23], op_coef};
  assign multiplier = {op_operand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
    logic [2:0] triplet;

    assign triplet = multiplier[2*i +: 3];
    assign booth_one[i] = triplet[1] ^ triplet[0];
    assign booth_two[i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign booth_neg[i] = triplet[2];

    assign partial[i][0] = (booth_one[i] & multiplicand[0]) ^ booth_neg[i];
    for (genvar j = 1; j < 25; j++) begin : gen_bit
      assign partial[i][j] = ((booth_one[i] & multiplicand[j]) | (booth_two[i] & multiplicand[j-1])) ^ booth_neg[i];
    end
  end

  // partial product rows
  // Each row carries its sign inverted and the constant that cancels the inversions is spread over the
  // free bits above the rows, so no row is sign-extended. The negation bit of digit i rides in row i + 1.
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int i = 0; i < ROWS; i++) begin
      rows[i] = '0;
    end
    rows[0][23:0] = partial[0][23:0];
    rows[0][24] = partial[0][24];
    rows[0][25] = partial[0][24];
    rows[0][26] = ~partial[0][24];
    for (int i = 1; i < DIGITS; i++) begin
      rows[i][2*i +: 24] = partial[i][23:0];
      rows[i][2*i+24] = ~partial[i][24];
      rows[i][2*i+25] = 1'b1;
      rows[i][2*i-2] = booth_neg[i-1];
    end
    rows[DIGITS-1][WIDTH-1] = 1'b1;
    rows[DIGITS][2*DIGITS-2] = booth_neg[DIGITS-1];
  end

  // compressor tree, 13 rows to 2 in five carry-save levels
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:1] tree_carry;

  for (genvar g = 0; g < 4; g++) begin : gen_level1
    assign level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
    assign level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
  end
  assign level1[8] = rows[12];

  for (genvar g = 0; g < 3; g++) begin : gen_level2
    assign level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : gen_level3
    assign level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign tree_sum = csa_sum(level4[0], level4[1], level4[2]);
  assign tree_carry = (level4[0][WIDTH-2:0] & level4[1][WIDTH-2:0])
                    | (level4[0][WIDTH-2:0] & level4[2][WIDTH-2:0])
                    | (level4[1][WIDTH-2:0] & level4[2][WIDTH-2:0]);

  // product registers, carry-save
  logic             product_first;
  logic [WIDTH-1:0] product_sum;
  logic [WIDTH-1:1] product_carry;
  logic [TAG_W-1:0] product_tag;

  always_ff @(posedge product_clk) begin
    product_first <= op_first;
    product_sum <= tree_sum;
    product_carry <= tree_carry;
    product_tag <= op_tag;
  end

  // rounding, ties to even at 2^-16
  // The vectors are exact modulo 2^49, so bits 48:16 give the 33-bit floor of the product and the
  // accumulate below sees the true sign, from which the overflow flag is taken.
  logic [16:0] low_sum;
  logic        low_carry;
  logic        result_lsb;
  logic        round_up;

  assign low_sum = {1'b0, product_sum[15:0]} + {1'b0, product_carry[15:1], 1'b0};
  assign low_carry = low_sum[16];
  assign result_lsb = product_sum[16] ^ product_carry[16] ^ low_carry;
  assign round_up = low_sum[15] & ((|low_sum[14:0]) | result_lsb);

  // accumulate
  logic [32:0] addend;
  logic [32:0] merge_sum;
  logic [32:0] merge_carry;
  logic [32:0] bit_propagate;
  logic [31:0] group_generate;
  logic [31:0] group_propagate;
  logic [32:0] carry;
  logic [32:0] total;

  assign addend = product_first ? 33'd0 : {acc[31], acc};
  assign merge_sum = product_sum[48:16] ^ product_carry[48:16] ^ addend;
  assign merge_carry = {(product_sum[47:16] & product_carry[47:16])
                        | (product_sum[47:16] & addend[31:0])
                        | (product_carry[47:16] & addend[31:0]), low_carry};

  // kogge-stone carries of the merged vectors
  // The rounding increment arrives late, so it enters after the prefix tree as the carry into bit 0.
  assign bit_propagate = merge_sum ^ merge_carry;

  always_comb begin
    group_generate = merge_sum[31:0] & merge_carry[31:0];
    group_propagate = bit_propagate[31:0];
    for (int span = 1; span < 32; span = span * 2) begin
      for (int i = 31; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
  end

  assign carry = {group_generate | (group_propagate & {32{round_up}}), round_up};
  assign total = bit_propagate ^ carry;

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n) begin
      acc_ovf <= 1'b0;
    end else begin
      acc_ovf <= total[32] ^ total[31];
    end
  end

  always_ff @(posedge accumulate_clk) begin
    acc <= total[31:0];
    acc_tag <= product_tag;
  end

  // write-back clamp
  assign wb_sat = ~((&acc[31:23]) | ~(|acc[31:23]));
  assign wb_value = wb_sat ? {acc[31], {23{~acc[31]}}} : acc[23:0];

endmodule
