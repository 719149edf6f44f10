// AHB-Lite slave on hclk that hands each transfer to the register bridge.
module ipu_ahb_slave (
  input logic hclk,
  input logic hresetn,

  // AHB-LITE
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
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

  typedef enum logic [2:0] {
    OPEN,
    SETTLE,
    WAIT,
    PENDING,
    ERROR_FIRST
  } state_t;

  state_t state;
  logic settle_last;
  logic transfer;
  logic link_free;
  logic acknowledged;

  // Decoded in the address phase so that the response registers are right in the first data cycle
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign acknowledged = ack_toggle == req_toggle;
  assign link_free = bridge_ready & acknowledged;

  // BUS STATE AND RESPONSE
  // The compute reset is judged two cycles after the address phase. By then the synchronized copy shows
  // rst_n as it was at the address phase, even when the synchronizer resolves a cycle late, so an access
  // just after the release waits instead of failing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= OPEN;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      req_toggle <= 1'b0;
      settle_last <= 1'b0;
    end else begin
      unique case (state)
        OPEN: begin
          ahb_hresp <= 1'b0;
          settle_last <= 1'b0;
          if (transfer) begin
            state <= SETTLE;
            ahb_hreadyout <= 1'b0;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end
        SETTLE: begin
          settle_last <= 1'b1;
          if (!compute_in_reset && link_free) begin
            state <= PENDING;
            req_toggle <= ~req_toggle;
          end else if (settle_last) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (compute_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (link_free) begin
            state <= PENDING;
            req_toggle <= ~req_toggle;
          end
        end
        PENDING: begin
          if (compute_in_reset || (acknowledged && ack_error)) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (acknowledged) begin
            state <= OPEN;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= ack_rdata;
          end
        end
        ERROR_FIRST: begin
          state <= OPEN;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= OPEN;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // HELD TRANSFER
  // These registers take no reset, because the compute half may still be sampling them when the fabric reset begins.
  always_ff @(posedge hclk) begin
    if (state == OPEN && transfer) begin
      req_write <= ahb_hwrite;
      req_addr <= ahb_haddr;
      req_size <= ahb_hsize;
    end
    if ((state == SETTLE || state == WAIT) && !compute_in_reset && link_free) begin
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
