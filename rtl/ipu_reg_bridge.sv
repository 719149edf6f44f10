// Toggle handshake between the AHB-Lite slave on hclk and the registers on clk.
module ipu_reg_bridge (
  input logic hclk,
  input logic hresetn,
  input logic clk,
  input logic rst,
  input logic rst_n,

  // SLAVE SIDE
  input logic req_toggle,
  input logic req_write,
  input logic [11:0] req_addr,
  input logic [2:0] req_size,
  input logic [31:0] req_wdata,
  output logic ack_toggle,
  output logic ack_error,
  output logic [31:0] ack_rdata,
  output logic compute_in_reset,
  output logic bridge_ready,

  // REGISTER SIDE
  output logic access_valid,
  output logic access_write,
  output logic [11:0] access_addr,
  output logic [2:0] access_size,
  output logic [31:0] access_wdata,
  input logic access_done,
  input logic access_error,
  input logic [31:0] access_rdata
);

endmodule
