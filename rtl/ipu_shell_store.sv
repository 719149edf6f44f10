// Four shell banks shared between ingest writes and rotated sweep reads.
module ipu_shell_store
  import ipu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic [3:0]                           shell_write,
  input  logic [3:0][BANK_ADDR_BITS-1:0]       shell_write_addr,
  input  logic [3:0][RECORD_BITS-1:0]          shell_write_data,

  input  logic                                 shell_read,
  input  logic [SLOT_BITS-1:0]                 shell_read_slot,   // slot of lane 0
  output logic [3:0][RECORD_BITS-1:0]          shell_read_data    // lanes in slot order
);

  // BANK PORTS
  logic [BANK_ADDR_BITS-1:0] read_word;
  logic [BANK_ADDR_BITS-1:0] read_word_next;
  logic [1:0]                read_lane;
  logic [3:0]                bank_enable;
  logic [3:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [3:0][RECORD_BITS-1:0]    bank_data;

  assign read_word = shell_read_slot[SLOT_BITS-1:2];
  assign read_word_next = read_word + 1'b1;
  assign read_lane = shell_read_slot[1:0];

  // Banks below the start lane hold the box's later slots in the next word.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_enable[k] = shell_write[k] | shell_read;
      if (shell_write[k]) begin
        bank_address[k] = shell_write_addr[k];
      end else if (k < read_lane) begin
        bank_address[k] = read_word_next;
      end else begin
        bank_address[k] = read_word;
      end
    end
  end

  ipu_sram_256x64 u_shell_bank0 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[0]),
    .write      (shell_write[0]),
    .address    (bank_address[0]),
    .write_data (shell_write_data[0]),
    .read_data  (bank_data[0])
  );

  ipu_sram_256x64 u_shell_bank1 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[1]),
    .write      (shell_write[1]),
    .address    (bank_address[1]),
    .write_data (shell_write_data[1]),
    .read_data  (bank_data[1])
  );

  ipu_sram_256x64 u_shell_bank2 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[2]),
    .write      (shell_write[2]),
    .address    (bank_address[2]),
    .write_data (shell_write_data[2]),
    .read_data  (bank_data[2])
  );

  ipu_sram_256x64 u_shell_bank3 (
    .clk        (clk),
    .test_enable (scan_en),
    .enable     (bank_enable[3]),
    .write      (shell_write[3]),
    .address    (bank_address[3]),
    .write_data (shell_write_data[3]),
    .read_data  (bank_data[3])
  );

  // ROTATION
  logic [1:0] data_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_lane <= 2'd0;
    end else if (shell_read) begin
      data_lane <= read_lane;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shell_read_data[i] = bank_data[2'(data_lane + 2'(i))];
    end
  end

endmodule
