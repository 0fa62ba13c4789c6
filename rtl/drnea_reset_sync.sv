module drnea_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan mode hands the pin straight to the flops so that the tester controls reset
  // The selection is built from two kit cells. Synthesis maps a written multiplexer with a consensus
  // term, which keeps rst_n_async on timing paths into the logic even with scan_mode held low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OA22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode_n),
    .A2 (rst_n_async),
    .B1 (scan_mode),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule
