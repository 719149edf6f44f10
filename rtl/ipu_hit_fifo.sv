// Hit FIFO that holds the array words with hits until the compaction has extracted their pairs.
module ipu_hit_fifo #(
  parameter int WIDTH = 91,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [POINTER_BITS:0]         count;
  logic [DEPTH-1:0]              entry_clk;
  logic [(1<<POINTER_BITS)-1:0][WIDTH-1:0] entry;

  // ENTRIES
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    ipu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[slot]) begin
      data <= push_data;
    end

    assign entry[slot] = data;
  end

  // Pointer codes past the last entry never occur. They read zero, so the read mux has no unknown input.
  for (genvar slot = DEPTH; slot < (1 << POINTER_BITS); slot++) begin : g_unused
    assign entry[slot] = '0;
  end

  assign head = entry[read_pointer];
  assign empty = (count == '0);

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

endmodule
