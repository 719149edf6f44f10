`timescale 1ns/1ps

module gyor_ipu_ahb_monitor (
  input logic hclk,
  input logic hresetn,
  input logic hsel,
  input logic [1:0] htrans,
  input logic hreadyout,
  input logic hresp,
  output int violations,
  output int accesses,                  // NONSEQ and SEQ transfers completed
  output int errors                     // of those, ended with ERROR
);

  int wait_limit = 1000;

  logic data_active;
  logic data_idle;
  logic error_first;
  logic ready_before;
  logic reset_seen;
  int waits;

  initial begin
    violations = 0;
    accesses = 0;
    errors = 0;
    data_active = 0;
    data_idle = 0;
    error_first = 0;
    ready_before = 1;
    reset_seen = 0;
    waits = 0;
    void'($value$plusargs("ahb_wait_limit=%d", wait_limit));
  end

  task automatic violation(string text);
    violations++;
    $display("AHB MONITOR %t: %s", $realtime, text);
  endtask

  // The bench drives the bus with nonblocking assignments on the falling
  // edge, so here hsel and htrans still hold the transfer sampled at the
  // last rising edge, and the outputs hold what that edge registered.
  always @(negedge hclk) begin
    if (hresetn !== 1'b1) begin
      if (reset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0))
        violation($sformatf("hreadyout %b hresp %b in fabric reset", hreadyout, hresp));
      reset_seen = 1;
      data_active = 0;
      data_idle = 0;
      error_first = 0;
      ready_before = 1;
      waits = 0;
    end else begin
      reset_seen = 0;

      // DATA PHASE START
      if (ready_before) begin
        data_active = hsel === 1'b1 && htrans[1] === 1'b1;
        data_idle = hsel === 1'b1 && htrans[1] === 1'b0;
        error_first = 0;
        waits = 0;
      end

      // RESPONSE
      if ($isunknown({hreadyout, hresp})) begin
        violation($sformatf("unknown response, hreadyout %b hresp %b", hreadyout, hresp));
      end else if (data_idle) begin
        if (!hreadyout || hresp)
          violation($sformatf("IDLE or BUSY transfer got hreadyout %b hresp %b", hreadyout, hresp));
        data_idle = 0;
      end else if (data_active) begin
        if (error_first && !(hresp && hreadyout))
          violation($sformatf("second ERROR cycle missing, hreadyout %b hresp %b", hreadyout, hresp));
        if (!error_first && hresp && hreadyout)
          violation("ERROR response without its first cycle");
        error_first = hresp && !hreadyout;
        if (hreadyout) begin
          accesses++;
          if (hresp)
            errors++;
          data_active = 0;
        end else begin
          waits++;
          if (waits == wait_limit)
            violation($sformatf("access still waiting after %0d cycles", waits));
        end
      end

      ready_before = hreadyout === 1'b1;
    end
  end

endmodule
