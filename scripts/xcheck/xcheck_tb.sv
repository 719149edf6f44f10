`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HOME_COUNT = 12'h018;
  localparam int COMPUTE_RESET_EDGES = 3;  // compute domain is in reset by the third clk edge
  localparam int FABRIC_RESET_EDGES = 1;  // slave registers take hresetn at the next hclk edge
  localparam int REPORT_LIMIT = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #0.373;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic rst_n;
  logic hresetn;
  logic [1:0] imp_valid;
  logic imp_last;
  logic [4:0] imp_box;
  logic [127:0] imp_data;
  logic imp_credit;
  logic home_valid;
  logic [38:0] home_data;
  logic home_ready;
  logic pair_valid;
  logic [63:0] pair_data;
  logic pair_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;  // a mode pin, tied low in the functional mode from power-up
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The block is the only slave, so its hreadyout closes the bus once the inputs are legal
  logic bus_legal = 1'b0;
  logic bus_ready_free;

  assign ahb_hready = bus_legal ? ahb_hreadyout : bus_ready_free;

  gyor_ipu dut (.*);

  // INPUT PHASES
  task automatic unknown_inputs();
    imp_valid = 'x;
    imp_last = 'x;
    imp_box = 'x;
    imp_data = 'x;
    home_valid = 'x;
    home_data = 'x;
    pair_credit = 'x;
    ahb_hsel = 'x;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    bus_ready_free = 'x;
    scan_in = 'x;
  endtask

  task automatic random_inputs();
    imp_valid = $urandom;
    imp_last = $urandom;
    imp_box = $urandom;
    imp_data = {$urandom, $urandom, $urandom, $urandom};
    home_valid = $urandom;
    home_data = {$urandom, $urandom};
    pair_credit = $urandom;
    ahb_hsel = $urandom;
    ahb_haddr = $urandom;
    ahb_htrans = $urandom;
    ahb_hwrite = $urandom;
    ahb_hsize = $urandom;
    ahb_hwdata = $urandom;
    bus_ready_free = $urandom;
    scan_in = $urandom;
  endtask

  task automatic idle_inputs();
    imp_valid = '0;
    imp_last = 1'b0;
    imp_box = '0;
    imp_data = {$urandom, $urandom, $urandom, $urandom};
    home_valid = 1'b0;
    home_data = {$urandom, $urandom};
    pair_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_in = $urandom;
    bus_legal = 1'b1;
  endtask

  // RESET TRACKING
  int compute_edges = 0;
  int fabric_edges = 0;
  bit compute_acted = 1'b0;
  bit fabric_acted = 1'b0;
  bit read_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && compute_edges < COMPUTE_RESET_EDGES) begin
      compute_edges++;
      if (compute_edges == COMPUTE_RESET_EDGES) compute_acted = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && fabric_edges < FABRIC_RESET_EDGES) begin
      fabric_edges++;
      if (fabric_edges == FABRIC_RESET_EDGES) fabric_acted = 1'b1;
    end
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled on the falling edge, half a cycle clear of the registers that drive them.
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) $error("%s is unknown (%h) at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (compute_acted) begin
      sample("imp_credit", 64'(imp_credit));
      sample("home_ready", 64'(home_ready));
      sample("pair_valid", 64'(pair_valid));
      sample("pair_data", pair_data);
    end
  end

  always @(negedge hclk) begin
    if (fabric_acted) begin
      sample("ahb_hreadyout", 64'(ahb_hreadyout));
      sample("ahb_hresp", 64'(ahb_hresp));
    end
    if (read_done) sample("ahb_hrdata", 64'(ahb_hrdata));
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic response);
    int waits = 0;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 400) begin
        $error("transfer to 0x%h never ended", address);
        break;
      end
      @(negedge hclk);
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    if (!write && response === 1'b0) read_done = 1'b1;
    @(posedge hclk);
    #0.1;
  endtask

  // COMPUTE LINKS
  int import_credits = 0;
  int pair_words = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && imp_credit === 1'b1) import_credits++;
    if (rst_n === 1'b1 && pair_valid === 1'b1) pair_words++;
  end

  // SEQUENCE
  logic [31:0] read_data;
  logic response;

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    unknown_inputs();
    repeat (12) @(posedge clk);
    repeat (12) begin
      @(posedge clk);
      #0.1;
      random_inputs();
    end

    // Idle inputs, then the fabric reset ends on an hclk edge and the compute reset a little later
    idle_inputs();
    repeat (6) @(posedge clk);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (24) @(posedge clk);

    // A short timestep with no atoms
    ahb_transfer(1'b0, ADDR_ID, '0, read_data, response);
    $display("xcheck: ID 0x%h response %b", read_data, response);
    ahb_transfer(1'b1, ADDR_HOME_COUNT, 32'd0, read_data, response);
    ahb_transfer(1'b1, ADDR_CTRL, 32'd1, read_data, response);
    while (import_credits == 0 && $time < 2000.0) @(posedge clk);
    #0.1;
    imp_last = 1'b1;
    @(posedge clk);
    #0.1;
    imp_last = 1'b0;
    pair_credit = 1'b1;
    @(posedge clk);
    #0.1;
    pair_credit = 1'b0;
    while (pair_words == 0 && $time < 3000.0) @(posedge clk);
    repeat (20) @(posedge clk);
    ahb_transfer(1'b0, ADDR_STATUS, '0, read_data, response);
    $display("xcheck: STATUS 0x%h response %b", read_data, response);
    repeat (20) @(posedge hclk);

    $display("XCHECK samples %0d unknown %0d import_credits %0d pair_words %0d", samples, unknowns,
             import_credits, pair_words);
    $finish;
  end

  initial begin
    #10000.0;
    $error("xcheck bench ran past its time limit");
    $finish;
  end

endmodule
