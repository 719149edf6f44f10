// AHB-Lite slave on hclk that hands each transfer to the register bridge.
module ipu_ahb_slave (
  input logic hclk,
  input logic hresetn,

  // AHB-LITE
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // BRIDGE
  output logic req_toggle,
  output logic req_write,
  output logic [11:0] req_addr,
  output logic [2:0] req_size,
  output logic [31:0] req_wdata,
  input logic ack_toggle,
  input logic ack_error,
  input logic [31:0] ack_rdata,
  input logic compute_in_reset,
  input logic bridge_ready
);

endmodule
