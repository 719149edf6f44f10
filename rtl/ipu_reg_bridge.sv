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

  localparam int READY_DELAY = 8;

  logic fabric_reset;
  logic request_seen;
  logic hold_reset;
  logic absorb;
  logic busy;
  logic ack_level;
  logic [3:0] ready_count;
  logic ready_level;
  logic ready_seen;
  logic release_pending;

  // RESETS AND REQUEST INTO CLK
  // The request passes one stage more than the fabric reset, so that the request's return to zero
  // at a fabric reset is seen only while the reset is held and is never taken for a new access.
  ipu_reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n_in(hresetn),
    .rst(fabric_reset)
  );

  ipu_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk(clk),
    .d(req_toggle),
    .q(request_seen)
  );

  assign hold_reset = rst | fabric_reset;

  // A request toggled just before the slave saw the compute reset can arrive after that reset has ended.
  // Requests are therefore absorbed until ready, and the slave toggles nothing new before it sees ready.
  assign absorb = hold_reset | ~ready_level;

  // COMPUTE HALF
  always_ff @(posedge clk) begin
    if (absorb) begin
      access_valid <= 1'b0;
      busy <= 1'b0;
      ack_level <= request_seen;
      ack_error <= 1'b1;
    end else if (busy) begin
      access_valid <= 1'b0;
      if (access_done) begin
        busy <= 1'b0;
        ack_level <= ~ack_level;
        ack_error <= access_error;
        ack_rdata <= access_rdata;
      end
    end else if (request_seen != ack_level) begin
      access_valid <= 1'b1;
      busy <= 1'b1;
      access_write <= req_write;
      access_addr <= req_addr;
      access_size <= req_size;
      access_wdata <= req_wdata;
    end
  end

  // Ready rises eight cycles after both resets end. The last acknowledge loaded while absorbing then
  // reaches hclk ahead of it, and a late request from before the reset is absorbed.
  always_ff @(posedge clk) begin
    if (hold_reset) begin
      ready_count <= '0;
    end else if (ready_count != 4'(READY_DELAY)) begin
      ready_count <= ready_count + 4'd1;
    end
  end

  // The compare is registered, so that the synchronizer samples one flip-flop and no decode.
  always_ff @(posedge clk) begin
    if (hold_reset) begin
      ready_level <= 1'b0;
    end else begin
      ready_level <= (ready_count == 4'(READY_DELAY));
    end
  end

  // HCLK HALF
  ipu_reset_sync u_compute_reset_sync (
    .clk(hclk),
    .rst_n_in(rst_n),
    .rst(compute_in_reset)
  );

  ipu_sync u_ack_sync (
    .clk(hclk),
    .d(ack_level),
    .q(ack_toggle)
  );

  ipu_sync u_ready_sync (
    .clk(hclk),
    .d(ready_level),
    .q(ready_seen)
  );

  // After either reset, ready must be seen low once before it counts, so that a value from
  // before the reset is never taken for the release.
  always_ff @(posedge hclk) begin
    if (!hresetn || compute_in_reset) begin
      release_pending <= 1'b1;
      bridge_ready <= 1'b0;
    end else begin
      if (!ready_seen) begin
        release_pending <= 1'b0;
      end
      bridge_ready <= ready_seen & ~release_pending;
    end
  end

endmodule
