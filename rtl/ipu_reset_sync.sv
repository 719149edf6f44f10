// Two-stage synchronizer that turns an active-low reset into an active-high one.
module ipu_reset_sync (
  input logic clk,
  input logic rst_n_in,
  output logic rst
);

  logic first_stage;

  // Assertion is synchronous as well, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n_in;
    rst <= first_stage;
  end

endmodule
