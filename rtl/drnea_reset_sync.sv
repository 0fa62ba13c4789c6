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
  assign rst_n_sync = scan_mode ? rst_n_async : stages[1];

endmodule
