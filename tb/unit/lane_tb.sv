module lane_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [23:0] in_coef = '0;
  logic [23:0] in_operand = '0;
  logic [7:0]  in_tag = '0;
  logic        acc_valid;
  logic [7:0]  acc_tag;
  logic [31:0] acc;
  logic        acc_ovf;
  logic [23:0] wb_value;
  logic        wb_sat;

  always #1 clk = ~clk;

  drnea_lane #(
    .TAG_W (8)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_coef    (in_coef),
    .in_operand (in_operand),
    .in_tag     (in_tag),
    .acc_valid  (acc_valid),
    .acc_tag    (acc_tag),
    .acc        (acc),
    .acc_ovf    (acc_ovf),
    .wb_value   (wb_value),
    .wb_sat     (wb_sat)
  );

  // reference in 64-bit arithmetic
  function automatic longint rounded_product(input logic [23:0] coef, input logic [23:0] operand);
    longint product;
    longint floor_part;
    longint discarded;
    product = longint'($signed(coef)) * longint'($signed(operand));
    floor_part = product >>> 16;
    discarded = product & 64'hFFFF;
    if (discarded > 64'h8000 || (discarded == 64'h8000 && floor_part[0])) begin
      floor_part = floor_part + 1;
    end
    return floor_part;
  endfunction

  longint model_acc = 0;
  longint checks = 0;
  longint errors = 0;
  longint ties = 0;
  longint overflows = 0;
  longint saturations = 0;
  longint cycle = 0;

  // expected results by arrival cycle
  logic        expect_valid [8];
  logic [31:0] expect_acc [8];
  logic        expect_ovf [8];
  logic [7:0]  expect_tag [8];

  initial begin
    for (int i = 0; i < 8; i++) begin
      expect_valid[i] = 1'b0;
    end
  end


  // checks of the cycle that has just started
  task automatic check();
    int slot;
    logic [23:0] clamped;
    logic saturated;
    slot = int'(cycle % 8);
    if (rst_n) begin
      if (acc_valid !== expect_valid[slot]) begin
        errors++;
        if (errors < 20) $display("cycle %0d: acc_valid %b expected %b", cycle, acc_valid, expect_valid[slot]);
      end else if (acc_valid) begin
        saturated = $signed(expect_acc[slot]) > 32'sh7FFFFF || $signed(expect_acc[slot]) < -32'sh800000;
        clamped = saturated ? (expect_acc[slot][31] ? 24'h800000 : 24'h7FFFFF) : expect_acc[slot][23:0];
        checks++;
        if (expect_ovf[slot]) overflows++;
        if (saturated) saturations++;
        if (acc !== expect_acc[slot] || acc_ovf !== expect_ovf[slot] || acc_tag !== expect_tag[slot]
            || wb_value !== clamped || wb_sat !== saturated) begin
          errors++;
          if (errors > 200) begin
            $display("lane_tb: FAIL (too many errors)");
            $fatal(1);
          end
          if (errors < 20) begin
            $display("cycle %0d: acc %h ovf %b tag %h wb %h sat %b, expected %h %b %h %h %b", cycle, acc, acc_ovf,
                     acc_tag, wb_value, wb_sat, expect_acc[slot], expect_ovf[slot], expect_tag[slot], clamped, saturated);
          end
        end
      end
      expect_valid[slot] = 1'b0;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    cycle++;
    check();
  endtask

  task automatic issue(input logic valid, input logic first, input logic [23:0] coef, input logic [23:0] operand);
    longint r;
    longint sum;
    logic [7:0] tag;
    int slot;
    tag = 8'($urandom);
    in_valid = valid;
    in_first = first;
    in_coef = coef;
    in_operand = operand;
    in_tag = tag;
    slot = int'((cycle + longint'(LATENCY)) % 8);
    expect_valid[slot] = valid;
    if (valid) begin
      r = rounded_product(coef, operand);
      if ((longint'($signed(coef)) * longint'($signed(operand)) & 64'hFFFF) == 64'h8000) begin
        ties++;
      end
      sum = first ? r : model_acc + r;
      expect_ovf[slot] = sum > 64'sh7FFFFFFF || sum < -64'sh80000000;
      model_acc = longint'($signed(sum[31:0]));
      expect_acc[slot] = sum[31:0];
      expect_tag[slot] = tag;
    end
    tick();
  endtask

  function automatic logic [23:0] random_value();
    case ($urandom_range(3))
      0: return 24'($urandom);
      1: return 24'($signed(18'($urandom)));
      2: return 24'($signed(12'($urandom)));
      default: return 24'($signed(21'($urandom)));
    endcase
  endfunction

  localparam int SPECIALS = 16;
  logic [23:0] special [SPECIALS] = '{24'h000000, 24'h000001, 24'hFFFFFF, 24'h7FFFFF, 24'h800000, 24'h800001,
                                      24'h008000, 24'hFF8000, 24'h010000, 24'hFF0000, 24'h400000, 24'hC00000,
                                      24'h555555, 24'hAAAAAA, 24'h00FFFF, 24'h7F8000};
  logic [23:0] sweep_operand [4] = '{24'h000001, 24'hFFFFFF, 24'h008000, 24'hFF8000};
  logic [23:0] sweep_coef [2] = '{24'h000001, 24'hFF8000};
  longint sweep_checks;

  initial begin
    repeat (6) tick();
    rst_n = 1'b1;
    tick();

    // every coefficient against operands whose products hit each rounding boundary
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < (1 << 24); c++) begin
        issue(1'b1, 1'b1, 24'(c), sweep_operand[s]);
      end
    end

    // every operand, for the booth encoder, against 1 and against -0.5 (ties on odd operands)
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < (1 << 24); b++) begin
        issue(1'b1, 1'b1, sweep_coef[s], 24'(b));
      end
    end
    repeat (LATENCY) issue(1'b0, 1'b0, 24'h0, 24'h0);
    sweep_checks = checks;

    // special values, each pair, accumulated
    for (int i = 0; i < SPECIALS; i++) begin
      for (int j = 0; j < SPECIALS; j++) begin
        issue(1'b1, j == 0, special[i], special[j]);
      end
    end

    // overflow both ways: repeated largest products
    issue(1'b1, 1'b1, 24'h800000, 24'h800000);
    repeat (4) issue(1'b1, 1'b0, 24'h800000, 24'h800000);
    issue(1'b1, 1'b1, 24'h800000, 24'h7FFFFF);
    repeat (4) issue(1'b1, 1'b0, 24'h800000, 24'h7FFFFF);
    issue(1'b1, 1'b1, 24'h7FFFFF, 24'h7FFFFF);
    repeat (4) issue(1'b1, 1'b0, 24'h7FFFFF, 24'h7FFFFF);

    // random operations with bubbles and restarts
    issue(1'b1, 1'b1, random_value(), random_value());
    for (int i = 0; i < 4000000; i++) begin
      issue($urandom_range(9) != 0, $urandom_range(7) == 0, random_value(), random_value());
    end

    // reset in the middle of a stream drops the operations in flight
    issue(1'b1, 1'b1, 24'h123456, 24'h654321);
    rst_n = 1'b0;
    in_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      expect_valid[i] = 1'b0;
    end
    repeat (4) tick();
    if (acc_valid !== 1'b0 || acc_ovf !== 1'b0) begin
      errors++;
      $display("reset did not clear acc_valid/acc_ovf");
    end
    rst_n = 1'b1;
    tick();
    issue(1'b1, 1'b1, 24'h7FFFFF, 24'h7FFFFF);
    issue(1'b0, 1'b0, 24'h0, 24'h0);
    repeat (LATENCY + 1) issue(1'b0, 1'b0, 24'h0, 24'h0);

    $display("lane_tb: %0d checks (%0d in the sweeps), %0d ties, %0d overflows, %0d saturations, %0d errors",
             checks, sweep_checks, ties, overflows, saturations, errors);
    $display("lane_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks < 4 * (64'd1 << 24)) begin
      $display("lane_tb: FAIL");
      $fatal(1);
    end
    $display("lane_tb: PASS");
    $finish;
  end

endmodule
