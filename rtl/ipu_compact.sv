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
  logic [HITS-1:0]                   seen_one;
  logic [HITS-1:0]                   seen_two;
  logic [HITS-1:0]                   below_one;
  logic [HITS-1:0]                   below_two;
  logic [HITS-1:0]                   first;
  logic [HITS-1:0]                   second;
  logic [HITS-1:0]                   remaining;
  logic                              has_first;
  logic                              has_second;
  logic                              extract;
  logic                              load;
  logic [LANES-1:0]                  first_lane;
  logic [ROWS-1:0]                   first_row;
  logic [LANES-1:0]                  second_lane;
  logic [ROWS-1:0]                   second_row;
  logic [ROWS-1:0][HOME_INDEX_BITS-1:0] row_home_index;
  logic [INDEX_BITS-1:0]             first_index;
  logic [HOME_INDEX_BITS-1:0]        first_home_index;
  logic [INDEX_BITS-1:0]             second_index;
  logic [HOME_INDEX_BITS-1:0]        second_home_index;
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
  // The two earliest hits in lane-major order are taken per cycle. A prefix tree marks, at every bit,
  // whether one or two hits lie at or below it, so both picks come from the hit vector at once.
  assign hits = work_valid ? work_hits : '0;

  always_comb begin
    seen_one = hits;
    seen_two = '0;
    for (int level = 0; (1 << level) < HITS; level++) begin
      for (int bit_index = 0; bit_index < HITS; bit_index++) begin
        if (((bit_index >> level) & 1) == 1) begin
          seen_two[bit_index] = seen_two[bit_index] | seen_two[((bit_index >> level) << level) - 1] | (seen_one[bit_index] & seen_one[((bit_index >> level) << level) - 1]);
          seen_one[bit_index] = seen_one[bit_index] | seen_one[((bit_index >> level) << level) - 1];
        end
      end
    end
  end

  assign below_one = {seen_one[HITS-2:0], 1'b0};
  assign below_two = {seen_two[HITS-2:0], 1'b0};
  assign first = hits & ~below_one;
  assign second = hits & below_one & ~below_two;
  assign remaining = hits & below_two;
  assign has_first = seen_one[HITS-1];
  assign has_second = seen_two[HITS-1];

  // The next entry is loaded only into an empty work register. The bubble keeps the
  // zero test of the remaining hits off the load select, which fans out to every hit bit.
  assign extract = work_valid && queue_ready && !final_pending;
  assign load = !work_valid;
  assign pop = load && !fifo_empty;

  // The home index of every row is formed from the work register, and each pick selects one of them
  // and one lane's shell index with its one-hot lane and row.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_home_index[row] = work_base + HOME_INDEX_BITS'(row);
    end
  end

  always_comb begin
    first_lane = '0;
    first_row = '0;
    second_lane = '0;
    second_row = '0;
    for (int bit_index = 0; bit_index < HITS; bit_index++) begin
      first_lane[bit_index / ROWS] |= first[bit_index];
      first_row[bit_index % ROWS] |= first[bit_index];
      second_lane[bit_index / ROWS] |= second[bit_index];
      second_row[bit_index % ROWS] |= second[bit_index];
    end
  end

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_index |= work_index[lane] & {INDEX_BITS{first_lane[lane]}};
      second_index |= work_index[lane] & {INDEX_BITS{second_lane[lane]}};
    end
    first_home_index = '0;
    second_home_index = '0;
    for (int row = 0; row < ROWS; row++) begin
      first_home_index |= row_home_index[row] & {HOME_INDEX_BITS{first_row[row]}};
      second_home_index |= row_home_index[row] & {HOME_INDEX_BITS{second_row[row]}};
    end
  end

  assign first_pair = {work_box & {BOX_BITS{has_first}}, first_index, first_home_index, has_first};
  assign second_pair = {work_box & {BOX_BITS{has_second}}, second_index, second_home_index, has_second};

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
