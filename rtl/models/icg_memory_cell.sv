// Simulation model of the strong integrated clock gate cell that clocks a memory.
// verilator lint_off DECLFILENAME
module ICGx8DC_ASAP7_75t_SL (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
