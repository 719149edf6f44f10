// Home-atom load port and the two home banks read by the sweep.
module ipu_home_store
  import ipu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        step_start,
  input  logic [HOME_COUNT_BITS-1:0]  home_count,

  input  logic                        home_valid,
  input  logic [HOME_BITS-1:0]        home_data,
  output logic                        home_ready,
  output logic                        home_done,

  input  logic                        home_read,
  input  logic [HOME_INDEX_BITS-1:0]  home_read_index,
  output logic [HOME_BITS-1:0]        home_read_data
);

  // LOAD COUNT
  logic                       step_open;
  logic                       take;
  logic [HOME_COUNT_BITS-1:0] load_count;
  logic [HOME_COUNT_BITS-1:0] load_count_next;

  assign take = home_valid & home_ready;
  assign load_count_next = load_count + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_open <= 1'b0;
      load_count <= '0;
      home_ready <= 1'b0;
    end else if (step_start) begin
      step_open <= 1'b1;
      load_count <= '0;
      home_ready <= (home_count != '0);
    end else if (take) begin
      load_count <= load_count_next;
      home_ready <= (load_count_next < home_count);
    end
  end

  // WRITE STAGE
  logic                       write_valid;
  logic [HOME_INDEX_BITS-1:0] write_index;
  logic [HOME_BITS-1:0]       write_atom;
  logic                       write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_index <= '0;
    end else begin
      write_valid <= take;
      write_index <= load_count[HOME_INDEX_BITS-1:0];
    end
  end

  ipu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_atom <= home_data;
  end

  // HOME_DONE is set once the load is complete and then held until the next START or a compute reset, so a later
  // write of HOME_COUNT in idle leaves it alone.
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      home_done <= 1'b0;
    end else if (step_open && load_count == home_count && !write_valid) begin
      home_done <= 1'b1;
    end
  end

  // BANKS
  logic [1:0]                      bank_enable;
  logic [1:0]                      bank_write;
  logic [1:0][BANK_ADDR_BITS-1:0]  bank_address;
  logic [1:0][RECORD_BITS-1:0]     bank_data;
  logic [RECORD_BITS-1:0]          bank_write_data;

  assign bank_write_data = {{(RECORD_BITS-HOME_BITS){1'b0}}, write_atom};

  // Writes only happen in the load phase and reads only in the sweep, so the write wins without a stall.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_write[k] = write_valid & (write_index[0] == k[0]);
      bank_enable[k] = bank_write[k] | (home_read & (home_read_index[0] == k[0]));
      if (bank_write[k]) begin
        bank_address[k] = write_index[HOME_INDEX_BITS-1:1];
      end else begin
        bank_address[k] = home_read_index[HOME_INDEX_BITS-1:1];
      end
    end
  end

  ipu_sram_256x64 u_home_bank0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  ipu_sram_256x64 u_home_bank1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  // READ PORT
  logic read_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_odd <= 1'b0;
    end else if (home_read) begin
      read_odd <= home_read_index[0];
    end
  end

  assign home_read_data = read_odd ? bank_data[1][HOME_BITS-1:0] : bank_data[0][HOME_BITS-1:0];

endmodule
