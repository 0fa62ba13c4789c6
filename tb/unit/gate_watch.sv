module gate_watch #(
  // with INDEX, NAME holds a %0d in its place
  parameter string NAME = "gate",
  parameter int    INDEX = -1,
  // 0 where the bench never raises scan_en
  parameter bit    SHIFT = 1'b1,
  // wide enough for every group; a narrower one is zero-extended
  parameter int    WIDTH = 2048
) (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             enable,
  // the registered signal that the enable is made from
  input logic             source,
  input logic             gated_clk,
  // every register on the gated clock
  input logic [WIDTH-1:0] value
);

  int checks = 0;
  int errors = 0;
  int reset_edges = 0;
  int scan_edges = 0;
  int closed_edges = 0;

  bit               sampled = 1'b0;
  bit               pulsed = 1'b0;
  logic             source_before;
  logic             scan_before;
  logic             rst_n_before;
  logic [WIDTH-1:0] value_before;

  function automatic string label();
    string name;
    name = NAME;
    for (int i = 0; i + 2 < name.len(); i++)
      if (name.substr(i, i + 2) == "%0d")
        return {name.substr(0, i - 1), $sformatf("%0d", INDEX), name.substr(i + 3, name.len() - 1)};
    return name;
  endfunction

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %0t: %s: %s", $time, label(), what);
    end
  endtask

  always @(posedge gated_clk)
    pulsed = 1'b1;

  // levels before the edge, as the gate's latch holds them
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_edges++;
      check(enable === 1'b1, "enable low in reset");
    end
    sampled = 1'b1;
    source_before = source;
    scan_before = scan_en;
    rst_n_before = rst_n;
    value_before = value;
  end

  // the edge just passed
  always @(negedge clk) begin
    if (sampled) begin
      if (scan_before === 1'b1) begin
        check(pulsed, "no clock pulse with scan_en high");
        if (source_before !== 1'b1 && rst_n_before === 1'b1)
          scan_edges++;
      end else if (source_before === 1'b0 && rst_n_before === 1'b1) begin
        closed_edges++;
        check(!pulsed, "clock pulse with the enable low");
        check(value === value_before, "register changed with the enable low");
      end
    end
    pulsed = 1'b0;
    sampled = 1'b0;
  end

  // each check must have judged something
  task automatic finish();
    check(reset_edges != 0, "no edge in reset");
    if (SHIFT)
      check(scan_edges != 0, "no edge with scan_en high and the enable low");
    check(closed_edges != 0, "no edge with the enable low");
    if (SHIFT)
      $display("%s: %0d edges in reset, %0d in shift with the enable low, %0d with the enable low",
               label(), reset_edges, scan_edges, closed_edges);
    else
      $display("%s: %0d edges in reset, %0d with the enable low", label(), reset_edges, closed_edges);
  endtask

endmodule
