`timescale 1ns/1ps

// Bound to each clock pin of the memory models. In the functional mode a memory must see a clock edge only in a
// cycle in which it is accessed, which is what its clock gate is for. Before reset the enable is unknown, and such
// edges are not judged.
module memory_clock_probe (
  input logic clock,
  input logic enable
);

  int edges = 0;
  int idle_edges = 0;

  always @(posedge clock) begin
    edges++;
    if (enable === 1'b0) begin
      idle_edges++;
      if (idle_edges <= 5)
        $display("BENCH FAIL %m: clock edge without an access at %0t", $time);
    end
  end

  final
    $display("PROBE %m edges %0d idle %0d", edges, idle_edges);

endmodule

bind fakeram_256x64 memory_clock_probe clock_probe (
  .clock(clk),
  .enable(ce_in)
);

bind fakeregfile_128x64 memory_clock_probe write_clock_probe (
  .clock(wclk),
  .enable(wen_in)
);

bind fakeregfile_128x64 memory_clock_probe read_clock_probe (
  .clock(rclk),
  .enable(ren_in)
);
