// Import link receiver that writes shell records and fills the source-box table.
module ipu_ingest
  import ipu_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,

  // IMPORT LINK
  input logic [1:0] imp_valid,
  input logic imp_last,
  input logic [BOX_BITS-1:0] imp_box,
  input logic [2*RECORD_BITS-1:0] imp_data,
  output logic imp_credit,

  // TIMESTEP AND TABLE
  input logic step_start,
  input logic [1:0] phase,
  input logic [BOXES-1:0] box_enable,
  input logic [BOXES-1:0][5:0] box_offset,

  // SHELL BANKS
  output logic [3:0] shell_write,
  output logic [3:0][BANK_ADDR_BITS-1:0] shell_write_addr,
  output logic [3:0][RECORD_BITS-1:0] shell_write_data,

  // FILL FIELDS AND ERRORS
  output logic fill_valid,
  output logic [BOX_BITS-1:0] fill_box,
  output logic [SLOT_BITS-1:0] fill_base,
  output logic [COUNT_BITS-1:0] fill_count,
  output logic [KEY_BITS-1:0] fill_first_key,
  output logic [KEY_BITS-1:0] fill_last_key,
  output logic fill_order,
  output logic repeat_valid,
  output logic [BOX_BITS-1:0] repeat_box,
  output logic error_order,
  output logic error_overflow,
  output logic error_disabled,
  output logic import_done,
  output logic [COUNT_BITS-1:0] slots_used
);

  localparam int BEAT_BITS = 2 + 1 + BOX_BITS + 2 * RECORD_BITS;
  localparam logic [2:0] BUFFER_DEPTH = 3'd4;

  // rst falls two edges after rst_n rises, so six more cycles give the link's eight cycles of hold-back
  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  // INPUT BUFFER
  logic beat_in;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic link_beat;
  logic [2:0] occupancy;
  logic [2:0] occupancy_on_beat;
  logic [2:0] occupancy_no_beat;
  logic last_taken;
  logic take;
  logic [3:0][BEAT_BITS-1:0] buffer;
  logic [BEAT_BITS-1:0] head;

  assign link_beat = (|imp_valid) | imp_last;
  assign beat_in = ~rst & link_beat;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry;

    ipu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(beat_in & (write_pointer == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {imp_valid, imp_last, imp_box, imp_data};
    end

    assign buffer[k] = entry;
  end

  assign head = buffer[read_pointer];
  assign take = occupancy != 3'd0 && phase == PHASE_LOAD && !step_start && !last_taken;

  // The link's beat only selects between two counts formed from registers.
  assign occupancy_on_beat = take ? occupancy : occupancy + 3'd1;
  assign occupancy_no_beat = take ? occupancy - 3'd1 : occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      last_taken <= 1'b0;
    end else begin
      if (beat_in) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= link_beat ? occupancy_on_beat : occupancy_no_beat;
      if (step_start) begin
        last_taken <= 1'b0;
      end else if (take && head[BEAT_BITS-3]) begin
        last_taken <= 1'b1;
      end
    end
  end

  // CREDITS
  logic [2:0] hold_count;
  logic [2:0] credits_owed;
  logic credit_now;

  assign credit_now = hold_count == HOLD_CYCLES && credits_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
      credits_owed <= BUFFER_DEPTH;
      imp_credit <= 1'b0;
    end else begin
      if (hold_count != HOLD_CYCLES) begin
        hold_count <= hold_count + 3'd1;
      end
      credits_owed <= credits_owed + {2'd0, take} - {2'd0, credit_now};
      imp_credit <= credit_now;
    end
  end

  // FRAME CONVERSION
  // Adding 2048 times the offset changes only the top two bits of each coordinate
  logic [BOX_BITS-1:0] head_box;
  logic [5:0] head_offset;
  logic [1:0][RECORD_BITS-1:0] head_records;
  logic [1:0][RECORD_BITS-1:0] converted;

  assign head_box = head[2*RECORD_BITS +: BOX_BITS];
  assign head_offset = box_offset[head_box];
  assign head_records = head[2*RECORD_BITS-1:0];

  for (genvar r = 0; r < 2; r++) begin : g_convert
    always_comb begin
      converted[r] = head_records[r];
      converted[r][X_LSB+11 +: 2] = head_records[r][X_LSB+11 +: 2] + head_offset[1:0];
      converted[r][Y_LSB+11 +: 2] = head_records[r][Y_LSB+11 +: 2] + head_offset[3:2];
      converted[r][Z_LSB+11 +: 2] = head_records[r][Z_LSB+11 +: 2] + head_offset[5:4];
    end
  end

  // STAGE 1
  logic stage_valid;
  logic stage_last;
  logic [1:0] stage_record_valid;
  logic [BOX_BITS-1:0] stage_box;
  logic stage_enable;
  logic [1:0][RECORD_BITS-1:0] stage_records;
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
      stage_record_valid <= '0;
      stage_box <= '0;
      stage_enable <= 1'b0;
    end else begin
      stage_valid <= take;
      if (take) begin
        stage_last <= head[BEAT_BITS-3];
        stage_record_valid <= head[BEAT_BITS-1 -: 2];
        stage_box <= head_box;
        stage_enable <= box_enable[head_box];
      end
    end
  end

  ipu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_records <= converted;
  end

  // STAGE 2 DECISION
  logic [COUNT_BITS-1:0] slot_pointer;
  logic [BOXES-1:0] started;
  logic current_valid;
  logic [BOX_BITS-1:0] current_box;
  logic [SLOT_BITS-1:0] current_base;
  logic [COUNT_BITS-1:0] current_count;
  logic [KEY_BITS-1:0] current_first_key;
  logic [KEY_BITS-1:0] current_last_key;
  logic current_order;

  logic has_records;
  logic continuing;
  logic disabled;
  logic repeated;
  logic accept;
  logic both;
  logic full;
  logic write_a;
  logic write_b;
  logic overflow;
  logic [RECORD_BITS-1:0] record_a;
  logic [RECORD_BITS-1:0] record_b;
  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;
  logic [COUNT_BITS-1:0] previous_count;
  logic order_a;
  logic order_b;
  logic [SLOT_BITS-1:0] slot_a;
  logic [SLOT_BITS-1:0] slot_b;
  logic [COUNT_BITS-1:0] next_count;
  logic [SLOT_BITS-1:0] next_base;
  logic [KEY_BITS-1:0] next_first_key;
  logic [KEY_BITS-1:0] next_last_key;
  logic next_order;

  // Records go in order 0 then 1, so a lone record 1 takes the first free slot
  assign has_records = stage_valid & (|stage_record_valid);
  assign continuing = current_valid & (current_box == stage_box);
  assign disabled = has_records & ~stage_enable;
  assign repeated = has_records & stage_enable & started[stage_box] & ~continuing;
  assign accept = has_records & stage_enable & ~repeated;
  assign both = &stage_record_valid;
  assign full = slot_pointer[SLOT_BITS];
  assign write_a = accept & ~full;
  assign write_b = accept & both & ~full & (slot_pointer[SLOT_BITS-1:0] != '1);
  assign overflow = accept & (full | (both & (slot_pointer[SLOT_BITS-1:0] == '1)));

  assign record_a = stage_record_valid[0] ? stage_records[0] : stage_records[1];
  assign record_b = stage_records[1];
  assign key_a = record_a[KEY_LSB +: KEY_BITS];
  assign key_b = record_b[KEY_LSB +: KEY_BITS];

  assign previous_count = continuing ? current_count : '0;
  assign order_a = write_a & (previous_count != '0) & (key_a < current_last_key);
  assign order_b = write_b & (key_b < key_a);

  assign slot_a = slot_pointer[SLOT_BITS-1:0];
  assign slot_b = slot_a + SLOT_BITS'(1);

  assign next_count = previous_count + COUNT_BITS'(write_a) + COUNT_BITS'(write_b);
  assign next_base = previous_count == '0 ? slot_a : current_base;
  assign next_first_key = previous_count == '0 ? key_a : current_first_key;
  assign next_last_key = write_b ? key_b : key_a;
  assign next_order = (continuing & current_order) | order_a | order_b;

  // BOX HISTORY
  // Only accepted beats move the current box, so a repeated or disabled beat leaves the run open
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      slot_pointer <= '0;
      started <= '0;
      current_valid <= 1'b0;
      current_box <= '0;
      current_base <= '0;
      current_count <= '0;
      current_first_key <= '0;
      current_last_key <= '0;
      current_order <= 1'b0;
    end else if (accept) begin
      slot_pointer <= slot_pointer + COUNT_BITS'(write_a) + COUNT_BITS'(write_b);
      started[stage_box] <= 1'b1;
      current_valid <= 1'b1;
      current_box <= stage_box;
      current_count <= next_count;
      current_order <= next_order;
      if (write_a) begin
        current_base <= next_base;
        current_first_key <= next_first_key;
        current_last_key <= next_last_key;
      end
    end
  end

  // SHELL WRITES
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic to_a;
    logic to_b;
    logic bank_clk;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [RECORD_BITS-1:0] data;

    assign to_a = write_a & (slot_a[1:0] == 2'(k));
    assign to_b = write_b & (slot_b[1:0] == 2'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        shell_write[k] <= 1'b0;
      end else begin
        shell_write[k] <= to_a | to_b;
      end
    end

    ipu_clock_gate u_bank_gate (
      .clk(clk),
      .enable(rst | to_a | to_b),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        address <= '0;
        data <= '0;
      end else begin
        address <= to_a ? slot_a[SLOT_BITS-1:2] : slot_b[SLOT_BITS-1:2];
        data <= to_a ? record_a : record_b;
      end
    end

    assign shell_write_addr[k] = address;
    assign shell_write_data[k] = data;
  end

  // FILL FIELDS AND ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_box <= '0;
      fill_base <= '0;
      fill_count <= '0;
      fill_first_key <= '0;
      fill_last_key <= '0;
      fill_order <= 1'b0;
      repeat_valid <= 1'b0;
      repeat_box <= '0;
      error_order <= 1'b0;
      error_overflow <= 1'b0;
      error_disabled <= 1'b0;
    end else begin
      fill_valid <= write_a;
      if (write_a) begin
        fill_box <= stage_box;
        fill_base <= next_base;
        fill_count <= next_count;
        fill_first_key <= next_first_key;
        fill_last_key <= next_last_key;
        fill_order <= next_order;
      end
      repeat_valid <= repeated;
      if (repeated) begin
        repeat_box <= stage_box;
      end
      error_order <= order_a | order_b;
      error_overflow <= overflow;
      error_disabled <= disabled;
    end
  end

  // IMPORT END
  // import_done rises with the last beat's fill fields, so the sweep never starts ahead of them
  always_ff @(posedge clk) begin
    if (rst || step_start) begin
      import_done <= 1'b0;
    end else if (stage_valid && stage_last) begin
      import_done <= 1'b1;
    end
  end

  assign slots_used = slot_pointer;

endmodule
