// Compaction that turns the array's hit vectors into pair words for the pair queue.
module ipu_compact
  import ipu_pkg::*;
#(
  parameter int ROWS = 8,
  parameter int HIT_FIFO_DEPTH = ROWS + 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       step_start,

  input  logic                       array_valid,
  input  logic                       array_last,
  input  logic [3:0][ROWS-1:0]       array_hits,
  input  logic [3:0][INDEX_BITS-1:0] array_index,
  input  logic [BOX_BITS-1:0]        array_box,
  input  logic [HOME_INDEX_BITS-1:0] array_base,

  output logic [1:0]                 hit_credit_return,

  input  logic                       queue_ready,
  output logic                       queue_write,
  output logic [RECORD_BITS-1:0]     queue_write_data,

  output logic                       sweep_done
);

  localparam int LANES = 4;
  localparam int HITS = LANES * ROWS;
  localparam int ROW_BITS = 4;
  localparam int ENTRY_BITS = 1 + BOX_BITS + HOME_INDEX_BITS + LANES * INDEX_BITS + HITS;

  logic                              any_hit;
  logic                              push;
  logic [ENTRY_BITS-1:0]             push_entry;
  logic                              fifo_empty;
  logic [ENTRY_BITS-1:0]             head;
  logic                              pop;

  logic                              work_clk;
  logic                              work_valid;
  logic [HITS-1:0]                   work_hits;
  logic                              work_last;
  logic [BOX_BITS-1:0]               work_box;
  logic [HOME_INDEX_BITS-1:0]        work_base;
  logic [LANES-1:0][INDEX_BITS-1:0]  work_index;

  logic [HITS-1:0]                   hits;
  logic [HITS-1:0]                   first;
  logic [HITS-1:0]                   after_first;
  logic [HITS-1:0]                   second;
  logic [HITS-1:0]                   remaining;
  logic                              has_first;
  logic                              has_second;
  logic                              extract;
  logic                              load;
  logic [1:0]                        first_lane;
  logic [ROW_BITS-1:0]               first_row;
  logic [1:0]                        second_lane;
  logic [ROW_BITS-1:0]               second_row;
  logic [PAIR_BITS-1:0]              first_pair;
  logic [PAIR_BITS-1:0]              second_pair;

  logic                              hold_valid;
  logic [PAIR_BITS-1:0]              hold_pair;
  logic                              final_pending;
  logic                              write_word;
  logic                              write_final;
  logic [PAIR_BITS-1:0]              word_pair0;
  logic [PAIR_BITS-1:0]              word_pair1;
  logic [SEQUENCE_BITS-1:0]          sequence_count;
  logic                              queue_clk;

  // HIT FIFO
  // Only words with a hit or the last flag take an entry. Every other word returns its
  // credit as it leaves the array.
  assign any_hit = |array_hits;
  assign push = array_valid && (any_hit || array_last);
  assign push_entry = {array_last, array_box, array_base, array_index, array_hits};

  ipu_hit_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (HIT_FIFO_DEPTH)
  ) u_hit_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_entry),
    .pop       (pop),
    .empty     (fifo_empty),
    .head      (head)
  );

  // HIT CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      hit_credit_return <= 2'd0;
    end else begin
      hit_credit_return <= 2'(array_valid && !push) + 2'(pop);
    end
  end

  // PAIR EXTRACTION
  // The two earliest hits in lane-major order are taken per cycle.
  assign hits = work_valid ? work_hits : '0;
  assign first = hits & (~hits + 1'b1);
  assign after_first = hits & ~first;
  assign second = after_first & (~after_first + 1'b1);
  assign remaining = after_first & ~second;
  assign has_first = |first;
  assign has_second = |second;

  // The next entry is loaded only into an empty work register. The bubble keeps the
  // zero test of the remaining hits off the load select, which fans out to every hit bit.
  assign extract = work_valid && queue_ready && !final_pending;
  assign load = !work_valid;
  assign pop = load && !fifo_empty;

  always_comb begin
    first_lane = '0;
    first_row = '0;
    second_lane = '0;
    second_row = '0;
    for (int bit_index = 0; bit_index < HITS; bit_index++) begin
      if (first[bit_index]) begin
        first_lane |= 2'(bit_index / ROWS);
        first_row |= ROW_BITS'(bit_index % ROWS);
      end
      if (second[bit_index]) begin
        second_lane |= 2'(bit_index / ROWS);
        second_row |= ROW_BITS'(bit_index % ROWS);
      end
    end
  end

  assign first_pair = has_first ? {work_box, work_index[first_lane], work_base + HOME_INDEX_BITS'(first_row), 1'b1} : '0;
  assign second_pair = has_second ? {work_box, work_index[second_lane], work_base + HOME_INDEX_BITS'(second_row), 1'b1} : '0;

  ipu_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    {work_last, work_box, work_base, work_index} <= head[ENTRY_BITS-1:HITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
      work_hits <= '0;
    end else if (load) begin
      work_valid <= pop;
      work_hits <= head[HITS-1:0];
    end else if (extract) begin
      work_valid <= (remaining != '0);
      work_hits <= remaining;
    end
  end

  // WORD PACKING
  // A pair without a partner waits in the hold register. The final word takes it, or no pair.
  assign write_word = extract && ((hold_valid && has_first) || has_second);
  assign write_final = final_pending && queue_ready;
  assign word_pair0 = hold_valid ? hold_pair : (write_final ? '0 : first_pair);
  assign word_pair1 = write_final ? '0 : (hold_valid ? first_pair : second_pair);

  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      hold_valid <= 1'b0;
      final_pending <= 1'b0;
    end else if (write_final) begin
      hold_valid <= 1'b0;
      final_pending <= 1'b0;
    end else if (extract) begin
      hold_valid <= hold_valid ? (!has_first || has_second) : (has_first && !has_second);
      final_pending <= work_last && (remaining == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (extract && hold_valid && has_second) begin
      hold_pair <= second_pair;
    end else if (extract && !hold_valid && has_first) begin
      hold_pair <= first_pair;
    end
  end

  // QUEUE WRITE
  ipu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (write_word || write_final),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_write_data <= {write_final, sequence_count, word_pair1, word_pair0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      sequence_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      queue_write <= write_word || write_final;
      sweep_done <= queue_write && queue_write_data[LAST_BIT];
      if (step_start) begin
        sequence_count <= '0;
      end else if (write_word || write_final) begin
        sequence_count <= sequence_count + 1'b1;
      end
    end
  end

endmodule
