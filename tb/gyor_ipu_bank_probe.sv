`timescale 1ns/1ps

// Bound into every bank macro, whose pins the RTL and the netlists share. Only
// the shell banks report, found by their instance names.
module gyor_ipu_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in
);
  import gyor_ipu_tb_pkg::*;

  int bank = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 10 < path.len(); i++)
      if (path.substr(i, i + 9) == "shell_bank")
        bank = path.getc(i + 10) - 8'h30;
    if (bank > 3)
      bank = -1;
    if (bank >= 0)
      shell_banks_probed[bank] = 1'b1;
  end

  always @(posedge clk)
    if (bank >= 0 && ce_in !== 1'b0 && we_in !== 1'b1) begin
      bank_read[bank] = 1'b1;
      bank_read_word[bank] = addr_in;
    end

endmodule

bind fakeram_256x64 gyor_ipu_bank_probe bank_probe (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in)
);
