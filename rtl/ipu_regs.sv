// Compute-side register file, source-box table and timestep phase machine.
module ipu_regs
  import ipu_pkg::*;
#(
  parameter int ROWS = 8
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // ACCESS PORT
  input logic access_valid,
  input logic access_write,
  input logic [11:0] access_addr,
  input logic [2:0] access_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic access_done,
  output logic access_error,
  output logic [31:0] access_rdata,

  // TIMESTEP
  output logic step_start,
  output logic [1:0] phase,
  output logic sweep_start,

  // CONFIGURATION
  output logic [CUTOFF_BITS-1:0] cutoff,
  output logic [NODE_BITS-1:0] node_id,
  output logic [HOME_COUNT_BITS-1:0] home_count,

  // SOURCE-BOX TABLE
  output logic [BOXES-1:0] box_enable,
  output logic [BOXES-1:0][5:0] box_offset,
  output logic [BOXES-1:0][NODE_BITS-1:0] box_node,
  output logic [BOXES-1:0][SLOT_BITS-1:0] box_base,
  output logic [BOXES-1:0][COUNT_BITS-1:0] box_count,
  output logic [BOXES-1:0][KEY_BITS-1:0] box_first_key,
  output logic [BOXES-1:0][KEY_BITS-1:0] box_last_key,
  output logic [BOXES-1:0] box_order,

  // INGEST
  input logic fill_valid,
  input logic [BOX_BITS-1:0] fill_box,
  input logic [SLOT_BITS-1:0] fill_base,
  input logic [COUNT_BITS-1:0] fill_count,
  input logic [KEY_BITS-1:0] fill_first_key,
  input logic [KEY_BITS-1:0] fill_last_key,
  input logic fill_order,
  input logic repeat_valid,
  input logic [BOX_BITS-1:0] repeat_box,
  input logic error_order,
  input logic error_overflow,
  input logic error_disabled,
  input logic import_done,
  input logic [COUNT_BITS-1:0] slots_used,

  // HOME STORE, SWEEP, COMPACTION AND PAIR OUTPUT
  input logic home_done,
  input logic tests_valid,
  input logic [5:0] tests_count,
  input logic sweep_done,
  input logic pairs_sent_valid,
  input logic [1:0] pairs_sent_count,
  input logic last_sent,
  input logic pair_waiting
);

  localparam logic [23:0] ID_CODE = 24'h495055;
  localparam logic [2:0] WORD_SIZE = 3'd2;
  localparam logic [7:0] REVISION = 8'd2;

  // Error bits
  localparam int ERROR_REPEAT = 0;
  localparam int ERROR_ORDER = 1;
  localparam int ERROR_OVERFLOW = 2;
  localparam int ERROR_NODE_EQUAL = 3;
  localparam int ERROR_DISABLED = 4;

  // ACCESS DECODE
  logic aligned;
  logic hit_id;
  logic hit_ctrl;
  logic hit_status;
  logic hit_errors;
  logic hit_cutoff;
  logic hit_node_id;
  logic hit_home_count;
  logic hit_tests;
  logic hit_sweep_cycles;
  logic hit_pairs;
  logic hit_revision;
  logic hit_box;
  logic hit_box_cfg;
  logic hit_box_fill;
  logic hit_box_keys;
  logic [BOX_BITS-1:0] access_box;
  logic known;
  logic read_only;
  logic config_write;
  logic bad_value;
  logic start_request;
  logic write_refused;
  logic error_now;
  logic write_ok;
  logic start_accept;
  logic idle;

  assign aligned = access_size == WORD_SIZE && access_addr[1:0] == 2'b00;
  assign hit_id = access_addr == ADDR_ID;
  assign hit_ctrl = access_addr == ADDR_CTRL;
  assign hit_status = access_addr == ADDR_STATUS;
  assign hit_errors = access_addr == ADDR_ERRORS;
  assign hit_cutoff = access_addr == ADDR_CUTOFF;
  assign hit_node_id = access_addr == ADDR_NODE_ID;
  assign hit_home_count = access_addr == ADDR_HOME_COUNT;
  assign hit_tests = access_addr == ADDR_TESTS_ISSUED;
  assign hit_sweep_cycles = access_addr == ADDR_SWEEP_CYCLES;
  assign hit_pairs = access_addr == ADDR_PAIRS_OUT;
  assign hit_revision = access_addr == ADDR_REVISION;

  // The table spans 0x100 to 0x2FF, so the entry number is address bit 9 above bits 7:4
  assign hit_box = access_addr[11:10] == 2'b00 && access_addr[9] != access_addr[8];
  assign access_box = {access_addr[9], access_addr[7:4]};
  assign hit_box_cfg = hit_box && access_addr[3:2] == 2'd0;
  assign hit_box_fill = hit_box && access_addr[3:2] == 2'd1;
  assign hit_box_keys = hit_box && access_addr[3:2] == 2'd2;

  assign known = hit_id | hit_ctrl | hit_status | hit_errors | hit_cutoff | hit_node_id | hit_home_count
               | hit_tests | hit_sweep_cycles | hit_pairs | hit_revision | hit_box_cfg | hit_box_fill | hit_box_keys;
  assign read_only = hit_id | hit_status | hit_tests | hit_sweep_cycles | hit_pairs | hit_revision
                   | hit_box_fill | hit_box_keys;
  assign config_write = hit_cutoff | hit_node_id | hit_home_count | hit_box_cfg;
  assign start_request = hit_ctrl & access_wdata[0];
  assign idle = phase == PHASE_IDLE;

  // Offset fields of 2'b10 are refused, so every stored offset is -1, 0 or +1
  assign bad_value = (hit_home_count && access_wdata[HOME_COUNT_BITS-1:0] > HOME_COUNT_BITS'(HOME_ATOMS))
                   | (hit_box_cfg && (access_wdata[1:0] == 2'b10 || access_wdata[3:2] == 2'b10
                                      || access_wdata[5:4] == 2'b10));
  assign write_refused = read_only | ((config_write | start_request) & ~idle) | bad_value;
  assign error_now = ~aligned | ~known | (access_write & write_refused);
  assign write_ok = access_valid & access_write & ~error_now;
  assign start_accept = write_ok & start_request;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cutoff <= '0;
      node_id <= '0;
      home_count <= '0;
    end else if (write_ok) begin
      if (hit_cutoff) begin
        cutoff <= access_wdata[CUTOFF_BITS-1:0];
      end
      if (hit_node_id) begin
        node_id <= access_wdata[NODE_BITS-1:0];
      end
      if (hit_home_count) begin
        home_count <= access_wdata[HOME_COUNT_BITS-1:0];
      end
    end
  end

  // SOURCE-BOX TABLE
  logic [BOXES-1:0] repeat_flag;

  for (genvar b = 0; b < BOXES; b++) begin : g_entry
    logic config_enable;
    logic config_clk;
    logic [5:0] offset;
    logic [NODE_BITS-1:0] node;
    logic enable;
    logic fill_enable;
    logic fill_clk;
    logic [SLOT_BITS-1:0] base;
    logic [COUNT_BITS-1:0] count;
    logic [KEY_BITS-1:0] first_key;
    logic [KEY_BITS-1:0] last_key;
    logic order;

    // Configuration fields
    assign config_enable = rst | (write_ok & hit_box_cfg & (access_box == BOX_BITS'(b)));

    ipu_clock_gate u_config_gate (
      .clk(clk),
      .enable(config_enable),
      .test_enable(scan_en),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      if (rst) begin
        offset <= '0;
        node <= '0;
        enable <= 1'b0;
      end else begin
        offset <= access_wdata[5:0];
        node <= access_wdata[15:8];
        enable <= access_wdata[31];
      end
    end

    assign box_offset[b] = offset;
    assign box_node[b] = node;
    assign box_enable[b] = enable;

    // Fill fields, cleared when a timestep opens
    assign fill_enable = rst | start_accept | (fill_valid & (fill_box == BOX_BITS'(b)));

    ipu_clock_gate u_fill_gate (
      .clk(clk),
      .enable(fill_enable),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (rst || start_accept) begin
        base <= '0;
        count <= '0;
        first_key <= '0;
        last_key <= '0;
        order <= 1'b0;
      end else begin
        base <= fill_base;
        count <= fill_count;
        first_key <= fill_first_key;
        last_key <= fill_last_key;
        order <= fill_order;
      end
    end

    assign box_base[b] = base;
    assign box_count[b] = count;
    assign box_first_key[b] = first_key;
    assign box_last_key[b] = last_key;
    assign box_order[b] = order;

    always_ff @(posedge clk) begin
      if (rst || start_accept) begin
        repeat_flag[b] <= 1'b0;
      end else if (repeat_valid && repeat_box == BOX_BITS'(b)) begin
        repeat_flag[b] <= 1'b1;
      end
    end
  end

  // PHASE MACHINE
  logic done;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step_start <= 1'b0;
      sweep_start <= 1'b0;
      done <= 1'b0;
    end else begin
      step_start <= start_accept;
      sweep_start <= 1'b0;
      unique case (phase)
        PHASE_IDLE: begin
          if (start_accept) begin
            phase <= PHASE_LOAD;
            done <= 1'b0;
          end
        end
        // The units clear their done levels on step_start, so the levels are not read in that cycle
        PHASE_LOAD: begin
          if (!step_start && import_done && home_done) begin
            phase <= PHASE_SWEEP;
            sweep_start <= 1'b1;
          end
        end
        PHASE_SWEEP: begin
          if (sweep_done && last_sent) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end else if (sweep_done) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (last_sent) begin
            phase <= PHASE_IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ERROR FLAGS
  logic [4:0] errors;
  logic node_equal;
  logic [BOXES-1:0] node_matches;

  for (genvar b = 0; b < BOXES; b++) begin : g_node_match
    assign node_matches[b] = box_node[b] == node_id;
  end

  assign node_equal = |(box_enable & node_matches);

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (start_accept) begin
      errors <= '0;
      errors[ERROR_NODE_EQUAL] <= node_equal;
    end else begin
      // A flag set in the cycle of its clear stays set
      if (write_ok && hit_errors) begin
        errors <= errors & ~access_wdata[4:0];
      end
      if (repeat_valid) begin
        errors[ERROR_REPEAT] <= 1'b1;
      end
      if (error_order) begin
        errors[ERROR_ORDER] <= 1'b1;
      end
      if (error_overflow) begin
        errors[ERROR_OVERFLOW] <= 1'b1;
      end
      if (error_disabled) begin
        errors[ERROR_DISABLED] <= 1'b1;
      end
    end
  end

  // PAIR OUTPUT WAIT FLAG
  // Set at each edge that ends a cycle in which a pair word waits for a credit, and cleared by START, which wins,
  // and by a compute reset. Like DONE it keeps its value after the timestep until the next START.
  logic pair_waited;

  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      pair_waited <= 1'b0;
    end else if (pair_waiting) begin
      pair_waited <= 1'b1;
    end
  end

  // COUNTERS
  logic [31:0] tests_issued;
  logic [31:0] sweep_cycles;
  logic [31:0] pairs_out;

  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      tests_issued <= '0;
      sweep_cycles <= '0;
      pairs_out <= '0;
    end else begin
      if (tests_valid) begin
        tests_issued <= tests_issued + 32'(tests_count);
      end
      if (phase == PHASE_SWEEP) begin
        sweep_cycles <= sweep_cycles + 32'd1;
      end
      if (pairs_sent_valid) begin
        pairs_out <= pairs_out + 32'(pairs_sent_count);
      end
    end
  end

  // READ DATA
  logic [31:0] box_cfg_word;
  logic [31:0] box_fill_word;
  logic [31:0] box_keys_word;
  logic [31:0] read_word;

  assign box_cfg_word = {box_enable[access_box], 15'd0, box_node[access_box], 2'd0, box_offset[access_box]};
  assign box_fill_word = {2'd0, repeat_flag[access_box], box_order[access_box], 1'd0, box_count[access_box],
                          6'd0, box_base[access_box]};
  assign box_keys_word = {2'd0, box_last_key[access_box], 2'd0, box_first_key[access_box]};

  always_comb begin
    read_word = '0;
    if (hit_id) begin
      read_word = {ID_CODE, 8'(ROWS)};
    end
    if (hit_status) begin
      read_word = {5'd0, slots_used, 8'd0, pair_waited, home_done, import_done, done, 2'd0, phase};
    end
    if (hit_errors) begin
      read_word = {27'd0, errors};
    end
    if (hit_cutoff) begin
      read_word = {20'd0, cutoff};
    end
    if (hit_node_id) begin
      read_word = {24'd0, node_id};
    end
    if (hit_home_count) begin
      read_word = {22'd0, home_count};
    end
    if (hit_tests) begin
      read_word = tests_issued;
    end
    if (hit_sweep_cycles) begin
      read_word = sweep_cycles;
    end
    if (hit_pairs) begin
      read_word = pairs_out;
    end
    if (hit_revision) begin
      read_word = {24'd0, REVISION};
    end
    if (hit_box_cfg) begin
      read_word = box_cfg_word;
    end
    if (hit_box_fill) begin
      read_word = box_fill_word;
    end
    if (hit_box_keys) begin
      read_word = box_keys_word;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
    end else begin
      access_done <= access_valid;
      if (access_valid) begin
        access_error <= error_now;
        access_rdata <= (access_write || error_now) ? '0 : read_word;
      end
    end
  end

endmodule
