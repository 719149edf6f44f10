// Pair output that reads the pair queue and sends one word for each credit received.
module ipu_pair_out
  import ipu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   queue_write,
  input  logic [RECORD_BITS-1:0] queue_write_data,
  output logic                   queue_ready,

  output logic                   pair_valid,
  output logic [RECORD_BITS-1:0] pair_data,
  input  logic                   pair_credit,

  output logic                   pairs_sent_valid,
  output logic [1:0]             pairs_sent_count,
  output logic                   last_sent,

  // A word waits in the queue for a credit
  output logic                   waiting
);

  localparam int QUEUE_WORDS = 1 << QUEUE_ADDR_BITS;

  logic [QUEUE_ADDR_BITS-1:0] write_address;
  logic [QUEUE_ADDR_BITS-1:0] read_address;
  logic [QUEUE_ADDR_BITS:0]   count;
  logic [7:0]                 credits;
  (* keep *) logic [7:0]      credits_on_credit;
  (* keep *) logic [7:0]      credits_no_credit;
  logic                       read;
  logic                       read_pending;
  logic [RECORD_BITS-1:0]     read_data;

  // PAIR QUEUE
  ipu_rf_128x64 u_pair_queue (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (queue_write),
    .write_address (write_address),
    .write_data    (queue_write_data),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // The compaction registers a word one cycle before the queue captures it, so a word
  // already on its way counts as taken.
  assign queue_ready = (count + (QUEUE_ADDR_BITS+1)'(queue_write)) < (QUEUE_ADDR_BITS+1)'(QUEUE_WORDS);
  assign read = (count != '0) && (credits != '0);
  assign waiting = (count != '0) && (credits == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
    end else begin
      if (queue_write) begin
        write_address <= write_address + 1'b1;
      end
      if (read) begin
        read_address <= read_address + 1'b1;
      end
      count <= count + (QUEUE_ADDR_BITS+1)'(queue_write) - (QUEUE_ADDR_BITS+1)'(read);
    end
  end

  // OUTPUT CREDITS
  // Both next values are formed from registers and kept as nets, so the credit input only drives the
  // last select. Synthesis would otherwise fold the input into the count logic.
  assign credits_on_credit = (read || (credits == 8'd255)) ? credits : credits + 1'b1;
  assign credits_no_credit = read ? credits - 1'b1 : credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else begin
      credits <= pair_credit ? credits_on_credit : credits_no_credit;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      pair_valid <= 1'b0;
      pair_data <= '0;
      pairs_sent_valid <= 1'b0;
      pairs_sent_count <= 2'd0;
      last_sent <= 1'b0;
    end else begin
      read_pending <= read;
      pair_valid <= read_pending;
      pairs_sent_valid <= read_pending;
      last_sent <= read_pending && read_data[LAST_BIT];
      if (read_pending) begin
        pair_data <= read_data;
        pairs_sent_count <= 2'(read_data[0]) + 2'(read_data[PAIR_BITS]);
      end
    end
  end

endmodule
