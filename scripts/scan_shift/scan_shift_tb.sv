`timescale 1ns/1ps

module scan_shift_tb;

  // chain_length, chain_inverts and PATTERN_BITS come from the traced netlist
  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;

  // CLOCKS
  // Both clocks run at 100 MHz, a quarter period apart so that neither hides a fault of the other.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // PORTS
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [1:0] imp_valid = '0;
  logic imp_last = 1'b0;
  logic [4:0] imp_box = '0;
  logic [127:0] imp_data = '0;
  logic imp_credit;
  logic home_valid = 1'b0;
  logic [38:0] home_data = '0;
  logic home_ready;
  logic pair_valid;
  logic [63:0] pair_data;
  logic pair_credit = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  gyor_ipu dut (.*);

  // MEMORY CLOCKS
  // Each memory clock pin counts its edges, found in the netlist by the script.
  int clk_edges = 0;

  always @(posedge clk) clk_edges++;

  `include "memories.svh"

  // SHIFT
  // Bit n goes in before rising edge n, so it leaves the last flop after edge n + length - 1 and is
  // read at the following falling edge.
  bit [CHAINS-1:0] done = '0;
  int compared [CHAINS];
  int mismatches [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      bit pattern [PATTERN_BITS];
      int length;
      logic expected;
      length = chain_length(chain);
      compared[chain] = 0;
      mismatches[chain] = 0;
      foreach (pattern[index]) pattern[index] = $urandom;

      for (int edge_count = 0; edge_count < length + PATTERN_BITS; edge_count++) begin
        if (chain == FABRIC_CHAIN) @(negedge hclk);
        else @(negedge clk);
        if (edge_count >= length) begin
          expected = pattern[edge_count - length] ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, edge_count - length,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? pattern[edge_count] : 1'($urandom);
      end
      done[chain] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCANSHIFT chain %0d length %0d compared %0d mismatches %0d", chain, chain_length(chain),
               compared[chain], mismatches[chain]);
    for (int index = 0; index < MEMORY_PINS; index++)
      $display("SCANSHIFT memory %s edges %0d of %0d", memory_pin(index), memory_edges[index], clk_edges);
    $display("SCANSHIFT end");
    $finish;
  end

endmodule
