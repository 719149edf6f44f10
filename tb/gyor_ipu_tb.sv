`timescale 1ns/1ps

module gyor_ipu_tb;
  import gyor_ipu_tb_pkg::*;

  // CLOCKS
  real period_ns = 0.909;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int period_ps = 909;
  int low_ps = 455;                     // from a falling clk edge to the next rising one
  localparam int HCLK_PERIOD_PS = 2500;

  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // The fabric clock starts off a whole picosecond grid of the compute clock
  // so that the two never keep a fixed phase.
  initial begin
    #0.373;
    forever #(real'(HCLK_PERIOD_PS) / 2000.0) hclk = ~hclk;
  end

  function automatic longint now_ps();
    real now_ns = $realtime;
    return longint'($rtoi(now_ns * 1000.0 + 0.5));
  endfunction

  // PORTS
  logic rst_n = 1'b0;
  logic [1:0] imp_valid = '0;
  logic imp_last = 1'b0;
  logic [4:0] imp_box = '0;
  logic [127:0] imp_data = '0;
  logic imp_credit;
  logic home_valid = 1'b0;
  logic [38:0] home_data = '0;
  logic home_ready;
  logic pair_valid;
  logic [63:0] pair_data;
  logic pair_credit = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The block is the only slave, so its hreadyout closes the bus.
  assign ahb_hready = ahb_hreadyout;

  gyor_ipu dut (
    .clk(clk),
    .rst_n(rst_n),
    .imp_valid(imp_valid),
    .imp_last(imp_last),
    .imp_box(imp_box),
    .imp_data(imp_data),
    .imp_credit(imp_credit),
    .home_valid(home_valid),
    .home_data(home_data),
    .home_ready(home_ready),
    .pair_valid(pair_valid),
    .pair_data(pair_data),
    .pair_credit(pair_credit),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int monitor_violations;
  int monitor_accesses;
  int monitor_errors;

  gyor_ipu_ahb_monitor monitor (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .violations(monitor_violations),
    .accesses(monitor_accesses),
    .errors(monitor_errors)
  );

  // VERDICT
  string test_name = "workload";
  int failures = 0;

  task automatic fail(string reason);
    if (failures == 0)
      $display("BENCH FAIL %s", reason);
    failures++;
    $error("%s", reason);
    $finish;
  endtask

  task automatic note(string text);
    $display("[%0t] %s: %s", $time, test_name, text);
  endtask

  always @(monitor_violations)
    if (monitor_violations != 0)
      fail($sformatf("AHB-Lite protocol monitor, %0d violations (first above)", monitor_violations));

  real watchdog_us = 400.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0.1f us", watchdog_us));
  end

  // CYCLE COUNTS
  longint cycle = 0;
  int rise_edges = 0;                   // clk edges since rst_n rose
  int fall_edges = 0;                   // clk edges since rst_n fell

  longint clk_rise_ps = 0;               // time of the last rising clk edge

  always @(posedge clk) begin
    clk_rise_ps = now_ps();
    cycle <= cycle + 1;
    if (rst_n) begin
      rise_edges <= rise_edges + 1;
      fall_edges <= 0;
    end else begin
      fall_edges <= fall_edges + 1;
      rise_edges <= 0;
    end
  end

  // RESET DRIVERS
  // Tests change these on a rising edge. rst_n follows on the next falling
  // edge, where the link partners also act, so both take effect together.
  logic compute_request_n = 1'b0;
  logic partner_run = 1'b0;             // link partners out of reset

  always @(negedge clk)
    rst_n <= compute_request_n;

  logic in_compute_reset;
  assign in_compute_reset = !rst_n && fall_edges >= 4;

  // AHB-LITE MASTER
  typedef struct {
    int id;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } request_t;

  request_t ahb_queue[$];
  int ahb_next_id = 1;
  int ahb_resp[int];
  logic [31:0] ahb_rdata[int];
  int ahb_low[int];                     // cycles with hreadyout low in the data phase
  int ahb_performed = 0;                // NONSEQ and SEQ transfers that ended, since the last fabric reset
  logic fabric_hold = 1'b1;             // tests hold hresetn low with this

  request_t address_request;
  logic address_busy = 1'b0;
  request_t data_request;
  logic data_busy = 1'b0;
  int data_waits = 0;
  logic bus_ready_before = 1'b1;

  task automatic finish_request(int id, int resp, logic [31:0] rdata);
    ahb_resp[id] = resp;
    ahb_rdata[id] = rdata;
    ahb_low[id] = data_waits;
  endtask

  always @(negedge hclk) begin
    if (fabric_hold) begin
      hresetn <= 1'b0;
      if (address_busy)
        finish_request(address_request.id, RESP_ABANDONED, '0);
      if (data_busy)
        finish_request(data_request.id, RESP_ABANDONED, '0);
      address_busy = 1'b0;
      data_busy = 1'b0;
      bus_ready_before = 1'b1;
      ahb_performed = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= TRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else begin
      hresetn <= 1'b1;

      // ADDRESS PHASE ACCEPTED AT THE LAST EDGE
      if (bus_ready_before) begin
        data_busy = address_busy;
        data_request = address_request;
        data_waits = 0;
        address_busy = ahb_queue.size() != 0;
        if (address_busy) begin
          address_request = ahb_queue.pop_front();
          ahb_hsel <= address_request.sel;
          ahb_htrans <= address_request.trans;
          ahb_hwrite <= address_request.write;
          ahb_haddr <= address_request.addr;
          ahb_hsize <= address_request.size;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= TRANS_IDLE;
          ahb_hwrite <= 1'b0;
        end
        if (data_busy && data_request.write)
          ahb_hwdata <= data_request.wdata;
      end

      // DATA PHASE ENDING AT THE NEXT EDGE
      if (data_busy) begin
        if (ahb_hreadyout === 1'b1) begin
          finish_request(data_request.id, ahb_hresp === 1'b1 ? RESP_ERROR : RESP_OKAY, ahb_hrdata);
          if (data_request.sel && data_request.trans[1])
            ahb_performed++;
          data_busy = 1'b0;
        end else begin
          data_waits++;
        end
      end

      bus_ready_before = ahb_hreadyout === 1'b1;
    end
  end

  function automatic int ahb_push(logic write, logic [11:0] addr, logic [31:0] wdata = '0,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = TRANS_NONSEQ,
                                  logic sel = 1'b1);
    request_t request;
    request.id = ahb_next_id++;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id, output int resp, output logic [31:0] rdata);
    int cycles = 0;
    while (!ahb_resp.exists(id)) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 4000)
        fail($sformatf("AHB access %0d never ended", id));
    end
    resp = ahb_resp[id];
    rdata = ahb_rdata[id];
    ahb_resp.delete(id);
    ahb_rdata.delete(id);
  endtask

  function automatic string resp_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "abandoned";
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expected = RESP_OKAY,
                           logic [2:0] size = 3'd2);
    int resp;
    logic [31:0] rdata;
    ahb_wait(ahb_push(1'b1, addr, data, size), resp, rdata);
    if (resp != expected)
      fail($sformatf("write 0x%03h = 0x%08h (hsize %0d): expected %s, got %s",
                     addr, data, size, resp_name(expected), resp_name(resp)));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expected = RESP_OKAY,
                          input logic [2:0] size = 3'd2);
    int resp;
    ahb_wait(ahb_push(1'b0, addr, '0, size), resp, data);
    if (resp != expected)
      fail($sformatf("read 0x%03h (hsize %0d): expected %s, got %s",
                     addr, size, resp_name(expected), resp_name(resp)));
    if (resp == RESP_OKAY && $isunknown(data))
      fail($sformatf("read 0x%03h returned unknown bits 0x%08h", addr, data));
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1,
                           string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s register 0x%03h: expected 0x%08h, got 0x%08h (mask 0x%08h) at cycle %0d",
                     what, addr, expected & mask, data & mask, mask, cycle));
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // IMPORT LINK SENDER
  beat_t beat_queue[$];
  int import_credits = 0;               // credits held by the sender
  int import_gap_pct = 0;
  int beats_sent = 0;
  longint first_beat_cycle = -1;

  // A timed beat is sent alone, so that the block samples it at the rising
  // clk edge given by timed_rise_ps.
  beat_t timed_beat;
  logic timed_armed = 1'b0;
  longint timed_rise_ps = 0;

  always @(negedge clk) begin
    logic send;
    logic timed;
    timed = 1'b0;
    if (!partner_run) begin
      import_credits = 0;
      send = 1'b0;
    end else begin
      if (imp_credit === 1'b1)
        import_credits++;
      if (import_credits > 4)
        fail($sformatf("sender holds %0d import credits at cycle %0d, more than the four-beat buffer",
                       import_credits, cycle));
      send = import_credits > 0 && beat_queue.size() != 0 &&
             (import_gap_pct == 0 || $urandom_range(99) >= import_gap_pct);
      if (timed_armed && now_ps() + low_ps == timed_rise_ps) begin
        if (import_credits == 0 || beat_queue.size() != 0)
          fail($sformatf("timed beat at cycle %0d with %0d credits and %0d beats queued", cycle,
                         import_credits, beat_queue.size()));
        timed = 1'b1;
        send = 1'b1;
        timed_armed = 1'b0;
      end else if (timed_armed && now_ps() + low_ps > timed_rise_ps) begin
        fail($sformatf("timed beat missed its edge at %0d ps", timed_rise_ps));
      end
    end
    if (send) begin
      beat_t beat;
      beat = timed ? timed_beat : beat_queue.pop_front();
      imp_valid <= beat.valid;
      imp_last <= beat.last;
      imp_box <= beat.box;
      imp_data <= beat.data;
      import_credits--;
      beats_sent++;
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
    end else begin
      imp_valid <= 2'b00;
      imp_last <= 1'b0;
    end
  end

  // HOME LOADER
  logic [38:0] home_queue[$];
  int home_gap_pct = 0;
  int homes_taken = 0;
  int home_target = 0;                  // HOME_COUNT of the open timestep
  logic home_window = 1'b0;             // START has been sent
  logic home_ready_seen = 1'b0;
  longint home_ready_rise_ps = 0;

  always @(negedge clk) begin
    logic offer;
    // rst_n takes a few edges to reach home_ready, so the timestep rules are
    // checked only while no compute reset is requested.
    if (home_ready === 1'b1 && compute_request_n && rst_n) begin
      if (!home_window)
        fail($sformatf("home_ready high at cycle %0d with no timestep opened", cycle));
      else if (homes_taken >= home_target)
        fail($sformatf("home_ready high at cycle %0d after all %0d home atoms were taken",
                       cycle, home_target));
      if (!home_ready_seen)
        home_ready_rise_ps = clk_rise_ps;
      home_ready_seen = 1'b1;
    end else if (home_ready_seen && home_window && homes_taken < home_target && compute_request_n && rst_n) begin
      fail($sformatf("home_ready fell at cycle %0d after %0d of %0d home atoms", cycle,
                     homes_taken, home_target));
    end
    offer = partner_run && home_queue.size() != 0 &&
            (home_gap_pct == 0 || $urandom_range(99) >= home_gap_pct);
    home_valid <= offer;
    home_data <= offer ? home_queue[0] : '0;
    if (offer && home_ready === 1'b1) begin
      void'(home_queue.pop_front());
      homes_taken++;
    end
  end

  // PAIR RECEIVER
  logic [63:0] expected_words[$];
  int credit_limit = 255;               // credits the receiver may have outstanding
  logic credit_allow = 1'b1;            // tests withhold credits with this
  int credit_budget = -1;               // credits left to give, or -1 for no limit
  int credits_given = 0;
  int words_received = 0;
  int word_index = 0;                   // words of the open timestep
  logic last_word_seen = 1'b0;
  longint last_word_cycle = 0;
  logic [63:0] held_word = '0;
  logic pair_checks = 1'b0;             // pair_data is defined once reset has acted

  // The lowest count of credits given and not yet answered by a word, while a
  // timestep is open. The block's counter can be lower only by the words that
  // it has taken from the queue and not yet sent.
  int credit_margin_low = 0;

  // A timed credit is sampled by the block at the given rising edge after the
  // edge that performs a timed START, and the edge of each word is kept.
  longint start_rise_ps = 0;
  int credit_edge = -1;
  int credits_after = 0;                // then given one per cycle
  int word_edges[$];

  always @(negedge clk) begin
    logic give;
    logic timed;
    timed = 1'b0;
    if (!partner_run) begin
      credits_given = 0;
      words_received = 0;
      give = 1'b0;
    end else begin
      if (pair_valid === 1'b1) begin
        word_edges.push_back(int'((clk_rise_ps - start_rise_ps) / period_ps));
        if (words_received >= credits_given)
          fail($sformatf("pair word at cycle %0d without a credit (%0d credits given, %0d words taken)",
                         cycle, credits_given, words_received));
        words_received++;
        if (expected_words.size() == 0)
          fail($sformatf("unexpected pair word %0d at cycle %0d: 0x%016h", word_index, cycle, pair_data));
        else if (pair_data !== expected_words[0])
          fail($sformatf("pair word %0d at cycle %0d: expected 0x%016h, got 0x%016h",
                         word_index, cycle, expected_words[0], pair_data));
        void'(expected_words.pop_front());
        word_index++;
        held_word = pair_data;
        if (pair_data[63]) begin
          last_word_seen = 1'b1;
          last_word_cycle = cycle;
        end
      end else if (pair_checks && rst_n && pair_data !== held_word) begin
        fail($sformatf("pair_data changed to 0x%016h at cycle %0d while pair_valid was low",
                       pair_data, cycle));
      end
      if (home_window && !last_word_seen && credits_given - words_received < credit_margin_low)
        credit_margin_low = credits_given - words_received;
      give = credit_allow && credit_budget != 0 && rise_edges >= 8 &&
             credits_given - words_received < credit_limit;
      if (credit_edge >= 0 && now_ps() + low_ps == start_rise_ps + longint'(credit_edge) * period_ps) begin
        give = 1'b1;
        credit_edge = -1;
        timed = 1'b1;
      end else if (credit_edge >= 0 && now_ps() + low_ps > start_rise_ps + longint'(credit_edge) * period_ps) begin
        fail($sformatf("timed credit missed edge %0d after START", credit_edge));
      end
    end
    pair_credit <= give;
    if (give) begin
      credits_given++;
      if (credit_budget > 0)
        credit_budget--;
    end
    if (timed)
      credit_budget = credits_after;
  end

  // RESET RULES
  always @(negedge clk) begin
    if (!partner_run && compute_request_n && rst_n && (imp_credit === 1'b1 || pair_valid === 1'b1))
      fail($sformatf("imp_credit %b pair_valid %b at cycle %0d while the link partners are in reset",
                     imp_credit, pair_valid, cycle));
    if (in_compute_reset) begin
      if (imp_credit !== 1'b0 || home_ready !== 1'b0 || pair_valid !== 1'b0)
        fail($sformatf("compute reset at cycle %0d: imp_credit %b home_ready %b pair_valid %b",
                       cycle, imp_credit, home_ready, pair_valid));
      held_word = '0;
      pair_checks = 1'b1;
    end else if (rst_n && rise_edges < 8 && imp_credit !== 1'b0) begin
      fail($sformatf("imp_credit %b %0d cycles after rst_n rose", imp_credit, rise_edges));
    end
    if (rst_n && rise_edges >= 4 && $isunknown({imp_credit, home_ready, pair_valid, ahb_hreadyout}))
      fail($sformatf("unknown control output at cycle %0d: imp_credit %b home_ready %b pair_valid %b hreadyout %b",
                     cycle, imp_credit, home_ready, pair_valid, ahb_hreadyout));
  end

  // VECTORS
  localparam int VECTOR_LINES = 16384;
  logic [LINE_BITS-1:0] vectors [0:VECTOR_LINES-1];
  int vector_rows = 0;
  int case_start[$];
  string case_name[$];
  int rows = 0;                         // from the ID register

  function automatic string line_text(logic [87:0] packed_name);
    string text = "";
    for (int i = 10; i >= 0; i--)
      if (packed_name[i*8 +: 8] != 8'h00)
        text = {text, $sformatf("%c", packed_name[i*8 +: 8])};
    return text;
  endfunction

  // The clear run takes its small timestep from the bus run's vectors, the
  // wait flag run its timesteps from the credit run's and the held status run
  // its timestep from the error run's.
  task automatic load_vectors();
    string path;
    string file;
    logic [7:0] tag;
    file = test_name == "errors_clear" ? "ahb" : test_name == "pair_waited" ? "credits" :
           test_name == "home_done_held" ? "errors" : test_name;
    path = {"tests/cases/", file, ".hex"};
    case_start.delete();
    case_name.delete();
    for (int i = 0; i < VECTOR_LINES; i++)
      vectors[i] = '0;
    $readmemh(path, vectors);
    if (vectors[0][159:152] !== TAG_HEAD)
      fail($sformatf("%s did not load (first line 0x%040h)", path, vectors[0]));
    vector_rows = vectors[0][31:0];
    for (int i = 1; i < VECTOR_LINES; i++) begin
      tag = vectors[i][159:152];
      if (tag === TAG_CASE) begin
        case_start.push_back(i);
        case_name.push_back(line_text(vectors[i][151:64]));
      end else if (tag === TAG_EOF) begin
        if (case_start.size() != vectors[0][63:32])
          fail($sformatf("%s holds %0d cases, its head says %0d", path, case_start.size(), vectors[0][63:32]));
        note($sformatf("%0d cases from %s, made for ROWS %0d", case_start.size(), path, vector_rows));
        return;
      end else if (tag === 8'h00 || $isunknown(tag)) begin
        fail($sformatf("%s: bad line %0d (0x%040h)", path, i, vectors[i]));
      end
    end
    fail($sformatf("%s has no end line", path));
  endtask

  // CASE CONTENTS
  string step_name;
  logic [11:0] config_addr[$];
  logic [31:0] config_value[$];
  beat_t case_beats[$];
  logic [38:0] case_homes[$];
  logic [63:0] case_words[$];
  check_t case_checks[$];
  visit_t case_visits[$];
  int case_home_count;

  task automatic load_case(int index);
    logic [LINE_BITS-1:0] line;
    int i;
    if (index >= case_start.size())
      fail($sformatf("case %0d not in the vectors", index));
    step_name = case_name[index];
    config_addr.delete();
    config_value.delete();
    case_beats.delete();
    case_homes.delete();
    case_words.delete();
    case_checks.delete();
    case_visits.delete();
    case_home_count = 0;
    i = case_start[index] + 1;
    forever begin
      line = vectors[i];
      case (line[159:152])
        TAG_CONFIG: begin
          config_addr.push_back(line[43:32]);
          config_value.push_back(line[31:0]);
          if (line[43:32] == REG_HOME_COUNT)
            case_home_count = line[9:0];
        end
        TAG_BEAT: case_beats.push_back(line[135:0]);
        TAG_HOME: case_homes.push_back(line[38:0]);
        TAG_WORD: case_words.push_back(line[63:0]);
        TAG_CHECK: begin
          check_t check;
          check.addr = line[75:64];
          check.mask = line[63:32];
          check.value = line[31:0];
          case_checks.push_back(check);
        end
        TAG_VISIT: begin
          visit_t visit;
          visit.box = line[60:56];
          visit.base = line[9:0];
          visit.words = line[24:16];
          visit.reads = line[40:32];
          visit.key_ended = line[48];
          case_visits.push_back(visit);
        end
        TAG_END: return;
        default: fail($sformatf("case %s: bad line %0d (0x%040h)", step_name, i, line));
      endcase
      i++;
    end
  endtask

  // CONFIGURATION
  // The shadow holds what the bench last wrote since the compute reset, so
  // only changed registers are written between timesteps.
  logic [31:0] shadow[logic [11:0]];

  function automatic logic [31:0] shadow_value(logic [11:0] addr);
    return shadow.exists(addr) ? shadow[addr] : 32'h0;
  endfunction

  task automatic configure();
    for (int i = 0; i < config_addr.size(); i++)
      if (shadow_value(config_addr[i]) != config_value[i]) begin
        reg_write(config_addr[i], config_value[i]);
        shadow[config_addr[i]] = config_value[i];
      end
  endtask

  // ERROR FLAGS OF EACH BEAT
  // The bench follows the ingest rules for the flags that each taken beat
  // sets and for the fill fields, from the configuration in the shadow. The
  // error runs compare it with the vectors before they use it.
  typedef struct {
    int base;
    int count;
    logic [13:0] first_key;
    logic [13:0] last_key;
    logic order;
    logic repeated;
  } fill_t;

  fill_t fill[32];
  logic [13:0] slot_keys[1024];
  logic [31:0] box_started = '0;
  int box_current = -1;
  int slots_used = 0;

  function automatic logic [4:0] flags_at_start();
    logic [4:0] flags = '0;
    for (int box = 0; box < 32; box++) begin
      logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
      logic [31:0] node_id = shadow_value(REG_NODE_ID);
      if (entry[31] && entry[15:8] == node_id[7:0])
        flags[ERR_NODE_EQUAL] = 1'b1;
    end
    box_started = '0;
    box_current = -1;
    slots_used = 0;
    foreach (fill[box])
      fill[box] = '{0, 0, '0, '0, 1'b0, 1'b0};
    return flags;
  endfunction

  function automatic logic [4:0] flags_of_beat(beat_t beat);
    logic [4:0] flags = '0;
    int box = beat.box;
    logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
    if (beat.valid == 2'b00)
      return flags;
    if (!entry[31]) begin
      flags[ERR_BOX_DISABLED] = 1'b1;
    end else if (box_started[box] && box != box_current) begin
      flags[ERR_BOX_REPEAT] = 1'b1;
      fill[box].repeated = 1'b1;
    end else begin
      box_started[box] = 1'b1;
      box_current = box;
      for (int k = 0; k < 2; k++) begin
        logic [13:0] key = beat.data[64 * k + 39 +: 14];
        if (!beat.valid[k])
          continue;
        if (slots_used == 1024) begin
          flags[ERR_SHELL_OVERFLOW] = 1'b1;
          continue;
        end
        if (fill[box].count == 0) begin
          fill[box].base = slots_used;
          fill[box].first_key = key;
        end else if (key < fill[box].last_key) begin
          fill[box].order = 1'b1;
          flags[ERR_KEY_ORDER] = 1'b1;
        end
        fill[box].last_key = key;
        fill[box].count++;
        slot_keys[slots_used] = key;
        slots_used++;
      end
    end
    return flags;
  endfunction

  function automatic logic [31:0] fill_word(int box);
    return {2'b00, fill[box].repeated, fill[box].order, 1'b0, 11'(fill[box].count), 6'h0, 10'(fill[box].base)};
  endfunction

  function automatic logic [31:0] keys_word(int box);
    return {2'b00, fill[box].last_key, 2'b00, fill[box].first_key};
  endfunction

  // VISITS OF THE FILL
  // The visits that the fill fields, the shadow's configuration and the
  // case's home atoms give, by the rules that the vectors follow.
  visit_t fill_visits[$];

  function automatic int box_distance(logic [38:0] home, logic [31:0] entry);
    int distance = 0;
    for (int axis = 0; axis < 3; axis++) begin
      int coord = int'($signed(home[13 * axis +: 13]));
      int low = 2048 * int'($signed(entry[2 * axis +: 2]));
      if (low - coord > 0)
        distance += low - coord;
      else if (coord - low - 2047 > 0)
        distance += coord - low - 2047;
    end
    return distance;
  endfunction

  function automatic void find_visits();
    fill_visits.delete();
    for (int group = 0; group < case_home_count; group += rows)
      for (int box = 0; box < 32; box++) begin
        logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
        int limit = 0;
        visit_t visit;
        if (!entry[31] || fill[box].count == 0)
          continue;
        for (int row = group; row < group + rows && row < case_home_count; row++)
          if (box_distance(case_homes[row], entry) > limit)
            limit = box_distance(case_homes[row], entry);
        if (int'(fill[box].first_key) > limit && !fill[box].order)
          continue;
        visit.box = box;
        visit.base = fill[box].base;
        visit.words = (fill[box].count + 3) / 4;
        visit.reads = visit.words;
        visit.key_ended = !fill[box].order && int'(fill[box].last_key) > limit;
        if (visit.key_ended)
          for (int slot = 0; slot < fill[box].count; slot++)
            if (int'(slot_keys[fill[box].base + slot]) > limit) begin
              visit.reads = slot / 4 + 1;
              break;
            end
        fill_visits.push_back(visit);
      end
  endfunction

  task automatic check_visits(string what);
    find_visits();
    if (fill_visits.size() != case_visits.size())
      fail($sformatf("case %s: the bench finds %0d visits %s, the vectors %0d", step_name, fill_visits.size(), what,
                     case_visits.size()));
    foreach (case_visits[i])
      if (fill_visits[i].box != case_visits[i].box || fill_visits[i].base != case_visits[i].base ||
          fill_visits[i].words != case_visits[i].words || fill_visits[i].reads != case_visits[i].reads ||
          fill_visits[i].key_ended != case_visits[i].key_ended)
        fail($sformatf("case %s: visit %0d %s is box %0d slot %0d words %0d reads %0d key end %0d, in the vectors box %0d slot %0d words %0d reads %0d key end %0d",
                       step_name, i, what, fill_visits[i].box, fill_visits[i].base, fill_visits[i].words,
                       fill_visits[i].reads, fill_visits[i].key_ended, case_visits[i].box, case_visits[i].base,
                       case_visits[i].words, case_visits[i].reads, case_visits[i].key_ended));
  endtask

  // Replaces the expected value of a register in the case's checks.
  function automatic void set_case_check(logic [11:0] addr, logic [31:0] value);
    foreach (case_checks[i])
      if (case_checks[i].addr == addr)
        case_checks[i].value = value;
  endfunction

  // SHELL READS
  // The reads are seen only when a probe of the shell banks is compiled in,
  // which the sign-off build never has, so without it these checks stay idle.
  // In a timestep every read must follow the model's visits: each visit's
  // counted reads from the box's first slot in steps of four, then, for a visit
  // that ends by keys, at most the two squashed reads that the redirect leaves,
  // and only while they still start inside the box.
  visit_t step_visits[$];
  logic read_checks = 1'b0;             // a timestep is open and not reset
  int visit_index = 0;
  int visit_reads = 0;                  // reads of the visit in progress
  int shell_reads = 0;
  int squashed_reads = 0;
  int checked_reads = 0;                // over the whole run
  int checked_steps = 0;

  // Bank k reads word w + 1 when it lies below the start lane, else word w.
  function automatic int read_slot(logic [3:0][7:0] word);
    int lane = 0;
    while (lane < 3 && word[lane] === word[3] + 8'd1)
      lane++;
    for (int k = 0; k < 4; k++)
      if (word[k] !== (k < lane ? word[3] + 8'd1 : word[3]))
        return -1;
    return 4 * int'(word[3]) + lane;
  endfunction

  task automatic check_shell_read(logic [3:0] banks, logic [3:0][7:0] word);
    int slot;
    visit_t visit;
    if (banks !== 4'b1111)
      fail($sformatf("case %s: shell banks %b read alone at cycle %0d", step_name, banks, cycle));
    slot = read_slot(word);
    if (slot < 0)
      fail($sformatf("case %s: shell bank words %0d %0d %0d %0d at cycle %0d are not one read",
                     step_name, word[0], word[1], word[2], word[3], cycle));
    shell_reads++;
    checked_reads++;
    if (visit_index >= step_visits.size())
      fail($sformatf("case %s: shell read at slot %0d at cycle %0d, with no visit", step_name, slot, cycle));
    visit = step_visits[visit_index];

    // COUNTED AND SQUASHED READS OF THE VISIT
    if (visit_reads < visit.reads) begin
      if (slot != visit.base + 4 * visit_reads)
        fail($sformatf("case %s: shell read at slot %0d at cycle %0d, expected slot %0d, read %0d of box %0d",
                       step_name, slot, cycle, visit.base + 4 * visit_reads, visit_reads, visit.box));
      visit_reads++;
      return;
    end
    if (visit.key_ended && visit_reads < visit.reads + 2 && visit_reads < visit.words &&
        slot == visit.base + 4 * visit_reads) begin
      visit_reads++;
      squashed_reads++;
      return;
    end

    // FIRST READ OF THE NEXT VISIT
    if (visit.key_ended && visit_reads >= visit.words && slot == visit.base + 4 * visit_reads &&
        (visit_index + 1 >= step_visits.size() || slot != step_visits[visit_index + 1].base))
      fail($sformatf("case %s: shell read at slot %0d at cycle %0d, past the end of box %0d (%0d words from slot %0d)",
                     step_name, slot, cycle, visit.box, visit.words, visit.base));
    visit_index++;
    visit_reads = 1;
    if (visit_index >= step_visits.size())
      fail($sformatf("case %s: shell read at slot %0d at cycle %0d, after the last visit (box %0d)",
                     step_name, slot, cycle, visit.box));
    if (slot != step_visits[visit_index].base)
      fail($sformatf("case %s: shell read at slot %0d at cycle %0d, expected the first slot %0d of box %0d",
                     step_name, slot, cycle, step_visits[visit_index].base, step_visits[visit_index].box));
  endtask

  always @(negedge clk) begin
    if (bank_read != '0) begin
      if (read_checks)
        check_shell_read(bank_read, bank_read_word);
      bank_read = '0;
    end
  end

  // TIMESTEPS
  int step_beats = 0;                   // beats sent before the open timestep

  task automatic open_step();
    home_window = 1'b1;
    home_ready_seen = 1'b0;
    homes_taken = 0;
    home_target = case_home_count;
    last_word_seen = 1'b0;
    word_index = 0;
    first_beat_cycle = -1;
    step_beats = beats_sent;
    foreach (case_words[i])
      expected_words.push_back(case_words[i]);
    step_visits = case_visits;
    visit_index = 0;
    visit_reads = 0;
    shell_reads = 0;
    squashed_reads = 0;
    read_checks = 1'b1;
    credit_margin_low = 32'h7FFF_FFFF;
    word_edges.delete();
  endtask

  longint start_cycle = 0;

  task automatic start_step();
    open_step();
    start_cycle = cycle;
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic send_step_traffic(int beats_from = 0);
    for (int i = beats_from; i < case_beats.size(); i++)
      beat_queue.push_back(case_beats[i]);
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
  endtask

  task automatic wait_last_word(int limit = 200000);
    int cycles = 0;
    while (!last_word_seen) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit)
        fail($sformatf("case %s: no last pair word after %0d cycles (%0d of %0d words, %0d of %0d beats sent, %0d of %0d homes taken)",
                       step_name, limit, word_index, case_words.size(), beats_sent - step_beats, case_beats.size(),
                       homes_taken, case_home_count));
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[1:0] == 2'd0 && status[4])
        return;
    end
    fail($sformatf("case %s: STATUS 0x%08h, never back to idle with DONE", step_name, status));
  endtask

  // Fewer words than this are taken from the pair queue and not yet sent, as
  // the pair_waited run measures.
  localparam int CREDITS_AHEAD = 16;

  task automatic check_step();
    logic [31:0] status;
    wait_idle(status);
    if (expected_words.size() != 0)
      fail($sformatf("case %s: %0d pair words missing", step_name, expected_words.size()));

    // NO WORD WAITED
    // With this many credits ahead of the words the block's counter never
    // reached zero, so PAIR_WAITED must be clear.
    if (credit_margin_low >= CREDITS_AHEAD && (status & PAIR_WAITED) != 0)
      fail($sformatf("case %s: STATUS 0x%08h has PAIR_WAITED set, with at least %0d credits ahead of the words",
                     step_name, status, credit_margin_low));
    foreach (case_checks[i])
      reg_check(case_checks[i].addr, case_checks[i].value, case_checks[i].mask, {"case ", step_name});
    begin
      logic [31:0] sweep_cycles;
      reg_read(REG_SWEEP_CYCLES, sweep_cycles);
      if (sweep_cycles > last_word_cycle - start_cycle || (case_home_count != 0 && sweep_cycles == 0))
        fail($sformatf("case %s: SWEEP_CYCLES %0d, with %0d cycles from START to the last word",
                       step_name, sweep_cycles, last_word_cycle - start_cycle));
    end
    clk_cycles(16);
    if (beat_queue.size() == 0 && import_credits != 4)
      fail($sformatf("case %s: sender holds %0d import credits after the import, not 4", step_name, import_credits));
    if (home_queue.size() != 0)
      fail($sformatf("case %s: %0d home atoms not taken", step_name, home_queue.size()));
    if (homes_taken != case_home_count)
      fail($sformatf("case %s: %0d home atoms taken, HOME_COUNT %0d", step_name, homes_taken, case_home_count));
    home_window = 1'b0;
    read_checks = 1'b0;
    if (shell_banks_probed == '0) begin
      note($sformatf("case %s exact: %0d words, %0d checks", step_name, word_index, case_checks.size()));
      return;
    end
    if (step_visits.size() != 0 && (visit_index != step_visits.size() - 1 ||
                                    visit_reads < step_visits[visit_index].reads))
      fail($sformatf("case %s: the shell reads ended in visit %0d of %0d after %0d reads", step_name,
                     visit_index, step_visits.size(), visit_reads));
    checked_steps++;
    note($sformatf("case %s exact: %0d words, %0d checks, %0d shell reads of %0d visits, %0d of them squashed",
                   step_name, word_index, case_checks.size(), shell_reads, step_visits.size(), squashed_reads));
  endtask

  task automatic run_step(int index);
    load_case(index);
    configure();
    start_step();
    send_step_traffic();
    wait_last_word();
    check_step();
  endtask

  task automatic run_all_steps();
    for (int i = 0; i < case_start.size(); i++)
      run_step(i);
  endtask

  // RESETS
  task automatic drop_traffic();
    beat_queue.delete();
    home_queue.delete();
    expected_words.delete();
    home_window = 1'b0;
    home_ready_seen = 1'b0;
    last_word_seen = 1'b0;
    read_checks = 1'b0;
  endtask

  task automatic compute_reset_assert();
    @(posedge clk);
    compute_request_n = 1'b0;
    partner_run = 1'b0;
    drop_traffic();
    shadow.delete();
  endtask

  // partner_offset gives the cycles by which the link partners leave reset
  // after the block's rst_n rises. Returns as rst_n rises.
  task automatic compute_reset_release(int partner_offset = 0);
    if (partner_offset < 0) begin
      partner_run = 1'b1;
      repeat (-partner_offset) @(posedge clk);
    end
    compute_request_n = 1'b1;
    if (partner_offset == 0)
      partner_run = 1'b1;
    if (partner_offset > 0)
      fork
        begin
          repeat (partner_offset) @(posedge clk);
          partner_run = 1'b1;
        end
      join_none
    @(posedge rst_n);
  endtask

  task automatic compute_reset(int low_cycles = 16, int partner_offset = 0);
    compute_reset_assert();
    repeat (low_cycles) @(posedge clk);
    compute_reset_release(partner_offset);
  endtask

  task automatic fabric_reset(int low_cycles = 3);
    @(posedge hclk);
    fabric_hold = 1'b1;
    repeat (low_cycles) @(posedge hclk);
    fabric_hold = 1'b0;
  endtask

  task automatic wait_credits_home();
    for (int i = 0; i < 64; i++) begin
      if (import_credits == 4)
        return;
      @(posedge clk);
    end
    fail($sformatf("sender holds %0d import credits, not 4, with the link idle", import_credits));
  endtask

  task automatic check_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== ID_TAG)
      fail($sformatf("ID register 0x%08h, expected 0x%06h in 31:8", id, ID_TAG));
    rows = id[7:0];
    if (rows < 7 || rows > 12)
      fail($sformatf("ID register gives ROWS %0d, outside 7 to 12", rows));
    if (vector_rows != rows)
      fail($sformatf("vectors made for ROWS %0d, ID gives %0d: run tests/cases/make_cases.py --rows %0d",
                     vector_rows, rows, rows));
  endtask

  task automatic power_up();
    fabric_hold = 1'b1;
    compute_reset(16, 0);
    fabric_hold = 1'b0;
    hclk_cycles(2);
    check_id();
    wait_credits_home();
  endtask

  // HELPERS FOR THE TESTS
  task automatic config_write(logic [11:0] addr, logic [31:0] data);
    reg_write(addr, data);
    shadow[addr] = data;
  endtask

  task automatic expect_response(int id, int expected, string what);
    int resp;
    logic [31:0] rdata;
    ahb_wait(id, resp, rdata);
    if (resp != expected)
      fail($sformatf("%s: expected %s, got %s", what, resp_name(expected), resp_name(resp)));
  endtask

  // In compute reset an access gets three wait states, then the two-cycle ERROR.
  task automatic expect_reset_error(int id, string what);
    int low;
    expect_response(id, RESP_ERROR, what);
    low = ahb_low[id];
    if (low != 4)
      fail($sformatf("%s: hreadyout low for %0d cycles, not three wait states and the first ERROR cycle", what, low));
  endtask

  task automatic expect_read(int id, logic [31:0] expected, string what);
    int resp;
    logic [31:0] rdata;
    ahb_wait(id, resp, rdata);
    if (resp != RESP_OKAY || rdata !== expected)
      fail($sformatf("%s: expected OKAY 0x%08h, got %s 0x%08h", what, expected, resp_name(resp), rdata));
  endtask

  // Reads of ID until the count of ended accesses has the given parity.
  task automatic access_parity(int parity);
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (ahb_performed % 2 != parity)
      reg_read(REG_ID, data);
  endtask

  task automatic wait_sweep();
    int cycles = 0;
    while (homes_taken < case_home_count || beat_queue.size() != 0 || import_credits != 4) begin
      @(posedge clk);
      cycles++;
      if (cycles > 50000)
        fail($sformatf("case %s: load never finished", step_name));
    end
    clk_cycles(24);
    if (last_word_seen)
      fail($sformatf("case %s is too short to reset in its sweep", step_name));
  endtask

  // Waits until an access is in its data phase with a wait state inserted.
  task automatic wait_data_phase(int id);
    int cycles = 0;
    while (!(data_busy && data_request.id == id && data_waits >= 1)) begin
      @(posedge hclk);
      cycles++;
      if (ahb_resp.exists(id) || cycles > 1000)
        fail($sformatf("access %0d ended before a wait state", id));
    end
  endtask

  task automatic check_cleared(string what);
    reg_check(REG_STATUS, 32'h0, 32'h07FF_009F, what);
    reg_check(REG_ERRORS, 32'h0, '1, what);
    reg_check(REG_NODE_ID, 32'h0, '1, what);
    reg_check(REG_HOME_COUNT, 32'h0, '1, what);
    reg_check(REG_TESTS_ISSUED, 32'h0, '1, what);
    reg_check(REG_SWEEP_CYCLES, 32'h0, '1, what);
    reg_check(REG_PAIRS_OUT, 32'h0, '1, what);
    reg_check(REG_REVISION, REVISION, '1, what);
    for (int box = 0; box < 32; box += 5) begin
      reg_check(REG_BOX_CFG + 12'(16 * box), 32'h0, '1, what);
      reg_check(REG_BOX_FILL + 12'(16 * box), 32'h0, '1, what);
    end
  endtask

  task automatic check_shadow(string what);
    reg_check(REG_CUTOFF, shadow_value(REG_CUTOFF), '1, what);
    reg_check(REG_NODE_ID, shadow_value(REG_NODE_ID), '1, what);
    reg_check(REG_HOME_COUNT, shadow_value(REG_HOME_COUNT), '1, what);
    for (int box = 0; box < 32; box += 3)
      reg_check(REG_BOX_CFG + 12'(16 * box), shadow_value(REG_BOX_CFG + 12'(16 * box)), '1, what);
  endtask

  // Polls STATUS through the load and sweep phases until the drain begins.
  task automatic wait_drain();
    logic [31:0] status;
    for (int polls = 0; polls < 600; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[4] || status[1:0] == 2'd0)
        fail($sformatf("case %s: STATUS 0x%08h with %0d pair words still queued", step_name, status,
                       expected_words.size()));
      if (status[1:0] == 2'd3)
        return;
    end
    fail($sformatf("case %s: STATUS 0x%08h, never reached the drain phase", step_name, status));
  endtask

  // Offsets take the codes 0, 1 and 3 in turn, and every entry gets its own node ID.
  function automatic logic [31:0] box_pattern(int box);
    logic [1:0] codes[3] = '{2'b00, 2'b01, 2'b11};
    return {box[0], 15'h0, 8'(box * 37 + 11), 2'b00, codes[(box / 9) % 3], codes[(box / 3) % 3], codes[box % 3]};
  endfunction

  task automatic check_box_table(string what);
    for (int box = 0; box < 32; box++) begin
      reg_check(REG_BOX_CFG + 12'(16 * box), shadow_value(REG_BOX_CFG + 12'(16 * box)), '1,
                $sformatf("BOX_CFG[%0d] %s", box, what));
      reg_check(REG_BOX_FILL + 12'(16 * box), 32'h0, '1, $sformatf("BOX_FILL[%0d] %s", box, what));
      reg_check(REG_BOX_KEYS + 12'(16 * box), 32'h0, '1, $sformatf("BOX_KEYS[%0d] %s", box, what));
    end
  endtask

  // A first-cycle access after a release: a write that reads back once.
  task automatic first_cycle_write(logic [11:0] addr, logic [31:0] data, string what);
    int write_id;
    int read_id;
    write_id = ahb_push(1'b1, addr, data);
    read_id = ahb_push(1'b0, addr);
    expect_response(write_id, RESP_OKAY, {what, ", write in the first cycle"});
    expect_read(read_id, data, {what, ", read back"});
    shadow[addr] = data;
  endtask

  // TIMED ACCESSES
  // An access is performed at the fifth rising clk edge after the hclk edge
  // that ends the first cycle of its data phase, the data edge. A timed
  // access is issued at an hclk edge with the bus idle, so its data edge
  // comes two hclk periods later. Phases that put a clk edge within 50 ps of
  // the data edge are skipped, since the simulator would order those two.
  localparam int PERFORM_EDGE = 5;
  localparam int FLAG_EDGES = 3;        // from the edge that samples a beat to the edge that sets its flags

  longint data_edge_ps = 0;
  longint data_rise_ps = 0;             // first rising clk edge after the data edge

  task automatic timed_push(logic write, logic [11:0] addr, logic [31:0] wdata, output int id);
    if (ahb_queue.size() != 0 || address_busy || data_busy)
      fail("timed access issued with the bus busy");
    forever begin
      @(posedge hclk);
      data_edge_ps = now_ps() + 2 * HCLK_PERIOD_PS;
      data_rise_ps = clk_rise_ps + ((data_edge_ps - clk_rise_ps) / period_ps + 1) * period_ps;
      if (data_rise_ps - data_edge_ps >= 50 && data_edge_ps - (data_rise_ps - period_ps) >= 50)
        break;
    end
    id = ahb_push(write, addr, wdata);
  endtask

  // Rising clk edge n after the data edge, counting from 1.
  function automatic longint edge_after_data(int n);
    return data_rise_ps + (n - 1) * period_ps;
  endfunction

  task automatic check_data_edge(int id);
    hclk_cycles(2);
    if (now_ps() != data_edge_ps || !data_busy || data_request.id != id || data_waits > 1)
      fail($sformatf("timed access %0d is not in the first cycle of its data phase at %0d ps", id, data_edge_ps));
  endtask

  // START issued as a timed access, which also checks the edge from which the
  // other timed accesses are counted: home_ready rises one edge after START is
  // performed.
  task automatic timed_start(int credit_at = -1);
    int id;
    open_step();
    start_cycle = cycle;
    timed_push(1'b1, REG_CTRL, 32'h1, id);
    start_rise_ps = edge_after_data(PERFORM_EDGE);
    credit_edge = credit_at;
    check_data_edge(id);
    expect_response(id, RESP_OKAY, "timed START");
    clk_cycles(4);
    if (!home_ready_seen || home_ready_rise_ps != edge_after_data(PERFORM_EDGE + 1))
      fail($sformatf("home_ready rose at %0d ps, not at the edge after the one that performs START (%0d ps)",
                     home_ready_rise_ps, edge_after_data(PERFORM_EDGE)));
  endtask

  // ERROR FLAGS
  logic [4:0] errors_held = '0;         // what ERRORS holds by the bench's count

  task automatic wait_import_idle();
    int cycles = 0;
    while (beat_queue.size() != 0 || import_credits != 4 || timed_armed) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000)
        fail($sformatf("import never went idle, %0d beats queued and %0d credits held", beat_queue.size(),
                       import_credits));
    end
    clk_cycles(8);
  endtask

  task automatic queue_beat(beat_t beat);
    errors_held |= flags_of_beat(beat);
    beat_queue.push_back(beat);
  endtask

  task automatic send_beat(beat_t beat, string what);
    queue_beat(beat);
    wait_import_idle();
    reg_check(REG_ERRORS, 32'(errors_held), '1, what);
  endtask

  task automatic clear_errors(logic [31:0] data, string what);
    reg_write(REG_ERRORS, data);
    errors_held &= ~data[4:0];
    reg_check(REG_ERRORS, 32'(errors_held), '1, what);
  endtask

  // A clear with a beat sampled at the given edge after its data edge. The
  // beat sampled at edge 2 sets its flags at the edge that performs the clear.
  task automatic meet(logic [31:0] data, beat_t beat, int beat_edge, string what);
    logic [4:0] flags;
    int id;
    wait_import_idle();
    flags = flags_of_beat(beat);
    if (beat_edge + FLAG_EDGES < PERFORM_EDGE)
      errors_held = (errors_held | flags) & ~data[4:0];
    else
      errors_held = (errors_held & ~data[4:0]) | flags;
    timed_push(1'b1, REG_ERRORS, data, id);
    timed_beat = beat;
    timed_rise_ps = edge_after_data(beat_edge);
    timed_armed = 1'b1;
    check_data_edge(id);
    expect_response(id, RESP_OKAY, {what, ", clear"});
    wait_import_idle();
    reg_check(REG_ERRORS, 32'(errors_held), '1,
              $sformatf("%s, beat sampled %0d edges after the data edge of a clear of 0x%08h", what, beat_edge, data));
  endtask

  function automatic logic [63:0] shell_record(int key, int index);
    return {11'(index), 14'(key), 13'd1000, 13'd1500, 13'd100};
  endfunction

  function automatic beat_t make_beat(int box, int key0, int key1, logic [1:0] valid = 2'b11, logic last = 1'b0);
    beat_t beat;
    beat.box = 5'(box);
    beat.last = last;
    beat.valid = valid;
    beat.data = {shell_record(key1, 2 * key1 + 1), shell_record(key0, 2 * key0)};
    return beat;
  endfunction

  task automatic check_phase(logic [1:0] phase, string what);
    reg_check(REG_STATUS, 32'(phase), 32'h0000_0013, what);
  endtask

  task automatic expect_status(int id, logic [31:0] expected, logic [31:0] mask, string what);
    int resp;
    logic [31:0] rdata;
    ahb_wait(id, resp, rdata);
    if (resp != RESP_OKAY || (rdata & mask) !== (expected & mask))
      fail($sformatf("%s: expected OKAY with STATUS 0x%08h (mask 0x%08h), got %s 0x%08h", what, expected & mask, mask,
                     resp_name(resp), rdata));
  endtask

  task automatic expect_credits_ahead(string what);
    if (credit_margin_low < CREDITS_AHEAD)
      fail($sformatf("%s: only %0d pair credits ahead of the words", what, credit_margin_low));
  endtask

  // WORDS WAITING
  // The receiver holds exactly 64 credits fewer than the case has words and
  // then gives none, so the sweep ends with the last 64 words in the pair
  // queue and the credit counter at zero: they wait, and PAIR_WAITED is set.
  // The receiver's limit must be set so before the credits are given.
  task automatic set_waiting_limit(int index);
    load_case(index);
    credit_limit = case_words.size() - 64;
  endtask

  task automatic start_with_words_waiting(int index, string what);
    int cycles = 0;
    load_case(index);
    configure();
    if (credit_limit != case_words.size() - 64)
      fail($sformatf("case %s has %0d words, the receiver's limit is %0d", step_name, case_words.size(), credit_limit));
    while (credits_given - words_received != credit_limit) begin
      @(posedge clk);
      cycles++;
      if (cycles > 1000)
        fail($sformatf("%s: %0d credits outstanding, not %0d", what, credits_given - words_received, credit_limit));
    end
    credit_allow = 1'b0;
    clk_cycles(2);
    start_step();
    send_step_traffic();
    wait_drain();
    reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3, what);
  endtask

  task automatic report_throughput(bit figures);
    logic [31:0] tests;
    logic [31:0] sweep_cycles;
    longint span;
    real per_cycle;
    span = last_word_cycle - first_beat_cycle;
    reg_read(REG_TESTS_ISSUED, tests);
    reg_read(REG_SWEEP_CYCLES, sweep_cycles);
    per_cycle = real'(tests) / real'(span);
    note($sformatf("%0d tests over %0d cycles from the first beat to the last word, sweep %0d cycles",
                   tests, span, sweep_cycles));
    if (figures) begin
      $display("FIGURE tests_per_cycle %0.2f", per_cycle);
      $display("FIGURE issue_pct %0.1f", 100.0 * per_cycle / real'(4 * rows));
      $display("FIGURE cycles %0d", span);
    end else begin
      note($sformatf("tests per cycle %0.2f, %0.1f%% of the peak", per_cycle,
                     100.0 * per_cycle / real'(4 * rows)));
    end
  endtask

  // TESTS
  task automatic test_throughput(bit figures);
    power_up();
    load_case(0);
    configure();
    start_step();
    send_step_traffic();
    wait_last_word();
    check_step();
    if (credit_margin_low < CREDITS_AHEAD)
      fail($sformatf("case %s: only %0d credits ahead of the words, the output was back-pressured", step_name,
                     credit_margin_low));
    reg_check(REG_STATUS, 32'h10, 32'h93, {"case ", step_name, ": STATUS with credits always ahead"});
    report_throughput(figures);
  endtask

  task automatic test_steps();
    power_up();
    run_all_steps();
  endtask

  // Case 0 makes many hits. Case 1 runs with a receiver of one credit. Case 2
  // fits in the pair queue.
  task automatic test_credits();
    // DRAIN
    // No credit is given from the reset on until the sweep has queued every
    // word, so the words wait and PAIR_WAITED is set. The words are then let
    // out one at a time, and the drain must last, without DONE, until the
    // last word has left.
    credit_budget = 0;
    power_up();
    load_case(2);
    configure();
    start_step();
    send_step_traffic();
    wait_drain();
    reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3, "STATUS at the start of the drain");
    while (expected_words.size() > 1) begin
      int taken = words_received;
      int cycles = 0;
      credit_budget = 1;
      while (words_received == taken) begin
        @(posedge clk);
        cycles++;
        if (cycles > 200)
          fail($sformatf("case %s: no word within 200 cycles of a credit", step_name));
      end
      reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3,
                $sformatf("STATUS in the drain with %0d words queued", expected_words.size()));
    end
    credit_budget = 1;
    wait_last_word();
    reg_check(REG_STATUS, 32'h0000_0090, 32'h0000_0093, "STATUS after the last word");
    credit_budget = -1;
    check_step();

    // BACK-PRESSURE
    load_case(0);
    configure();
    import_gap_pct = 20;
    home_gap_pct = 35;
    credit_allow = 1'b0;
    start_step();
    reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0093, "STATUS after START, with PAIR_WAITED set before it");
    send_step_traffic();
    fork
      begin
        while (!last_word_seen) begin
          credit_allow = 1'b0;
          clk_cycles($urandom_range(1500, 300));
          credit_allow = 1'b1;
          clk_cycles($urandom_range(48, 1));
        end
        credit_allow = 1'b1;
      end
    join_none
    wait_last_word();
    check_step();
    import_gap_pct = 0;
    home_gap_pct = 0;
    credit_limit = 1;
    run_step(1);
    credit_limit = 255;
  endtask

  // Case 0 is short, case 1 has a long sweep, case 2 uses other boxes.
  task automatic test_reset_compute();
    int write_id;
    int read_id;
    logic [31:0] data;
    power_up();

    // IN THE IMPORT
    load_case(1);
    configure();
    import_gap_pct = 85;
    start_step();
    send_step_traffic();
    begin
      int sent_before = beats_sent;
      while (beats_sent < sent_before + 6)
        @(posedge clk);
    end
    compute_reset_assert();
    clk_cycles(8);
    write_id = ahb_push(1'b1, REG_CUTOFF, 32'h123);
    read_id = ahb_push(1'b0, REG_ID);
    expect_reset_error(write_id, "write in compute reset");
    expect_reset_error(read_id, "read in compute reset");
    read_id = ahb_push(1'b0, REG_REVISION);
    write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
    expect_reset_error(read_id, "REVISION read in compute reset");
    expect_reset_error(write_id, "clear of ERRORS in compute reset");
    reg_write(REG_HOME_COUNT, 32'h8, RESP_ERROR);
    clk_cycles(4);
    import_gap_pct = 0;
    compute_reset_release(0);
    @(posedge hclk);
    first_cycle_write(REG_CUTOFF, 32'h155, "after a compute reset in the import");
    check_cleared("after a compute reset in the import");
    wait_credits_home();

    // IN THE SWEEP
    load_case(1);
    configure();
    credit_limit = 2;
    start_step();
    send_step_traffic();
    wait_sweep();
    compute_reset(20, 0);
    credit_limit = 255;
    @(posedge hclk);
    first_cycle_write(REG_CUTOFF, 32'h15A, "after a compute reset in the sweep");
    check_cleared("after a compute reset in the sweep");
    wait_credits_home();
    run_step(2);

    // IN A STALLED SWEEP, THEN OTHER BOXES
    // With the pair credits held back the queue and the hit FIFO fill up, so
    // the reset finds every stage of the sweep holding a word.
    set_waiting_limit(0);
    load_case(1);
    configure();
    credit_allow = 1'b0;
    start_step();
    send_step_traffic();
    wait_sweep();
    clk_cycles(600);
    compute_reset(5, 0);
    expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
                  "STATUS in the first cycle after a compute reset in a stalled sweep");
    credit_allow = 1'b1;
    wait_credits_home();
    run_step(2);
    run_step(0);

    // IN THE DRAIN, WITH PAIR_WAITED SET
    // The reset falls while the waiting words leave one credit at a time.
    // The flag then stays clear through timesteps with credits ahead, until
    // words wait again.
    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
    credit_limit = 1;
    credit_allow = 1'b1;
    begin
      int taken_before = words_received;
      while (words_received < taken_before + 10)
        @(posedge clk);
    end
    compute_reset_assert();
    clk_cycles(6);
    set_waiting_limit(0);
    compute_reset_release(0);
    expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
                  "STATUS in the first cycle after a compute reset in the drain with PAIR_WAITED set");
    wait_credits_home();
    clk_cycles(100);
    reg_check(REG_STATUS, 32'h0, 32'h07FF_00FF, "STATUS 100 cycles after a compute reset with PAIR_WAITED set");
    run_step(2);
    expect_credits_ahead("case other_boxes after a compute reset with PAIR_WAITED set");
    run_step(0);
    expect_credits_ahead("case small after a compute reset with PAIR_WAITED set");
    reg_check(REG_STATUS, 32'h10, 32'h93, "STATUS after timesteps with credits ahead, following the reset");
    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting, after the reset");
    credit_limit = 255;
    credit_allow = 1'b1;
    wait_last_word();
    check_step();
    reg_check(REG_STATUS, 32'h90, 32'h93, "STATUS after the waiting words left");

    // SHORTEST RESETS
    // rst_n is low for four to six cycles, at shifting phases of hclk, and a
    // write follows in the first hclk cycle after each release.
    for (int pulse = 0; pulse < 9; pulse++) begin
      clk_cycles(pulse + 1);
      compute_reset(4 + pulse % 3, 0);
      first_cycle_write(REG_CUTOFF, 32'h300 + pulse, $sformatf("after a compute reset of %0d cycles", 4 + pulse % 3));
    end
    wait_credits_home();

    // REVISION AND A CLEAR FIRST
    // The first access after the release reads REVISION or clears ERRORS, in
    // turn, and the other follows.
    for (int pulse = 0; pulse < 6; pulse++) begin
      clk_cycles(pulse + 1);
      compute_reset(4 + pulse % 3, 0);
      if (pulse % 2 == 0) begin
        read_id = ahb_push(1'b0, REG_REVISION);
        write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
      end else begin
        write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
        read_id = ahb_push(1'b0, REG_REVISION);
      end
      expect_read(read_id, REVISION, $sformatf("REVISION after a compute reset of %0d cycles", 4 + pulse % 3));
      expect_response(write_id, RESP_OKAY, $sformatf("clear after a compute reset of %0d cycles", 4 + pulse % 3));
    end
    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after clears in the first cycle");
    wait_credits_home();

    // AFTER ODD AND EVEN ACCESS COUNTS
    for (int parity = 0; parity < 2; parity++) begin
      access_parity(parity);
      config_write(REG_CUTOFF, 32'h2AB);
      compute_reset(12, 0);
      reg_check(REG_CUTOFF, 32'h0, '1, $sformatf("CUTOFF after a compute reset, parity %0d", parity));

      load_case(0);
      configure();
      access_parity(parity);
      open_step();
      reg_write(REG_CTRL, 32'h1);
      compute_reset(12, 0);
      clk_cycles(100);
      reg_check(REG_STATUS, 32'h0, 32'h0000_009F, $sformatf("STATUS after START then a compute reset, parity %0d", parity));
    end

    // WITH AN ACCESS WAITING
    config_write(REG_CUTOFF, 32'h0F0);
    write_id = ahb_push(1'b1, REG_CUTOFF, 32'h321);
    wait_data_phase(write_id);
    compute_reset_assert();
    begin
      int resp;
      ahb_wait(write_id, resp, data);
      note($sformatf("access waiting at the compute reset ended %s", resp_name(resp)));
      if (resp == RESP_ABANDONED)
        fail("access waiting at the compute reset never ended");
    end
    clk_cycles(12);
    compute_reset_release(0);
    reg_check(REG_CUTOFF, 32'h0, '1, "CUTOFF after a compute reset with a write waiting");

    // PARTNERS RELEASED APART FROM THE BLOCK
    for (int offset = -1; offset <= 2; offset++) begin
      compute_reset(16, offset);
      wait_credits_home();
      credit_limit = 1;
      run_step(0);
      credit_limit = 255;
      note($sformatf("partners released %0d cycles after the block: credits conserved", offset));
    end
  endtask

  // Case 0 is short, case 1 has a long sweep, case 2 has no home atoms and
  // only an imp_last beat.
  task automatic test_reset_fabric();
    int id;
    int resp;
    logic [31:0] data;
    set_waiting_limit(0);
    power_up();

    // IN THE SWEEP
    for (int parity = 0; parity < 2; parity++) begin
      load_case(1);
      configure();
      start_step();
      send_step_traffic();
      wait_sweep();
      access_parity(parity);
      fabric_reset(3);
      id = ahb_push(1'b0, REG_ID);
      expect_read(id, {ID_TAG, 8'(rows)}, "ID read in the first cycle after a fabric reset");
      wait_last_word();
      check_step();
      check_shadow($sformatf("after a fabric reset in the sweep, parity %0d", parity));
    end

    // START AS THE LAST ACCESS
    for (int parity = 0; parity < 2; parity++) begin
      load_case(2);
      configure();
      access_parity(1 - parity);
      beat_queue.push_back(case_beats[0]);
      open_step();
      reg_write(REG_CTRL, 32'h1);
      wait_last_word();
      clk_cycles(40);
      fabric_reset(2 + parity);
      first_cycle_write(REG_CUTOFF, 32'h0AB + parity, "after a fabric reset");
      clk_cycles(200);
      reg_check(REG_STATUS, 32'h10, 32'h0000_009F, $sformatf("STATUS after a fabric reset, parity %0d", parity));
      check_shadow($sformatf("after a fabric reset in idle, parity %0d", parity));
      home_window = 1'b0;
    end

    // WITH AN ACCESS WAITING
    load_case(2);
    configure();
    beat_queue.push_back(case_beats[0]);
    open_step();
    id = ahb_push(1'b1, REG_CTRL, 32'h1);
    wait_data_phase(id);
    fabric_reset(3);
    ahb_wait(id, resp, data);
    if (resp != RESP_ABANDONED)
      fail("access waiting at the fabric reset was not abandoned by the bench");
    clk_cycles(300);
    if (!last_word_seen) begin
      note("the waiting START was not performed");
      reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS after a waiting START was abandoned");
      reg_write(REG_CTRL, 32'h1);
      wait_last_word();
    end else begin
      note("the waiting START was performed");
    end
    clk_cycles(200);
    reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS after a waiting START");
    home_window = 1'b0;

    // A CLEAR WAITING
    // A beat of the disabled box 0 sets BOX_DISABLED in the import. The clear
    // that waits at the reset is performed at most once, so a read in the
    // first cycle after it finds the flag or not, and a flag set later stays.
    for (int parity = 0; parity < 2; parity++) begin
      beat_t disabled = make_beat(0, 7, 8);
      int clear_id;
      load_case(2);
      configure();
      open_step();
      reg_write(REG_CTRL, 32'h1);
      errors_held = flags_at_start();
      send_beat(disabled, "ERRORS after a beat of a disabled box");
      access_parity(parity);
      id = ahb_push(1'b1, REG_ERRORS, 32'h10);
      wait_data_phase(id);
      fabric_reset(3);
      ahb_wait(id, resp, data);
      if (resp != RESP_ABANDONED)
        fail("clear waiting at the fabric reset was not abandoned by the bench");
      id = ahb_push(1'b0, REG_ERRORS);
      clear_id = ahb_push(1'b1, REG_ERRORS, 32'h10);
      ahb_wait(id, resp, data);
      if (resp != RESP_OKAY || (data !== 32'h0 && data !== 32'h10))
        fail($sformatf("ERRORS read in the first cycle after a fabric reset: %s 0x%08h", resp_name(resp), data));
      note($sformatf("clear waiting at a fabric reset, parity %0d: ERRORS 0x%02h after it", parity, data));
      expect_response(clear_id, RESP_OKAY, "clear in the first cycle after a fabric reset");
      errors_held = '0;
      reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after a clear in the first cycle after a fabric reset");
      send_beat(disabled, "ERRORS after a beat of a disabled box, after the reset");
      clear_errors(32'h10, "ERRORS after a clear");
      beat_queue.push_back(case_beats[0]);
      wait_last_word();
      clk_cycles(50);
      reg_check(REG_STATUS, 32'h10, 32'h0000_009F,
                $sformatf("STATUS after a clear waiting at a fabric reset, parity %0d", parity));
      home_window = 1'b0;
    end

    // WITH PAIR_WAITED SET
    // A fabric reset leaves the flag, so a read in the first cycle after it
    // finds the words still waiting.
    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
    fabric_reset(3);
    expect_status(ahb_push(1'b0, REG_STATUS), 32'hE3, 32'hF3,
                  "STATUS in the first cycle after a fabric reset, with words waiting");
    credit_allow = 1'b1;
    wait_last_word();
    check_step();
    reg_check(REG_STATUS, 32'h90, 32'h93, "STATUS after the waiting words left");
    credit_limit = 255;

    run_step(0);
  endtask

  task automatic test_reset_both();
    int id;
    set_waiting_limit(0);
    power_up();

    // FABRIC RELEASED FIRST
    load_case(0);
    configure();
    start_step();
    send_step_traffic();
    clk_cycles(20);
    compute_reset_assert();
    clk_cycles(6);
    fabric_reset(4);
    id = ahb_push(1'b1, REG_CUTOFF, 32'h77);
    expect_response(id, RESP_ERROR, "write in the first cycle after hresetn, rst_n still low");
    id = ahb_push(1'b0, REG_STATUS);
    expect_response(id, RESP_ERROR, "read with rst_n still low");
    id = ahb_push(1'b0, REG_REVISION);
    expect_response(id, RESP_ERROR, "REVISION read with rst_n still low");
    clk_cycles(10);
    compute_reset_release(0);
    @(posedge hclk);
    first_cycle_write(REG_CUTOFF, 32'h0CD, "after rst_n released last");
    wait_credits_home();

    // COMPUTE RELEASED FIRST
    @(posedge hclk);
    fabric_hold = 1'b1;
    hclk_cycles(2);
    compute_reset_assert();
    clk_cycles(16);
    compute_reset_release(0);
    clk_cycles(10);
    @(posedge hclk);
    fabric_hold = 1'b0;
    first_cycle_write(REG_CUTOFF, 32'h0DC, "after hresetn released last");
    check_cleared("after both resets");
    wait_credits_home();

    // SHORTEST PULSES IN BOTH ORDERS
    // Each reset is held for its shortest time, and the other is released
    // from two hclk cycles before to two after it.
    for (int gap = -2; gap <= 2; gap++) begin
      both_resets(gap);
      first_cycle_write(REG_CUTOFF, 32'h0E0 + gap, $sformatf("after both resets, hresetn released %0d hclk cycles after rst_n", gap));
      wait_credits_home();
    end

    // REVISION AND A CLEAR FIRST
    for (int gap = -2; gap <= 2; gap += 4) begin
      int read_id;
      both_resets(gap);
      read_id = ahb_push(1'b0, REG_REVISION);
      id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
      expect_read(read_id, REVISION, $sformatf("REVISION after both resets, hresetn released %0d hclk cycles after rst_n",
                                               gap));
      expect_response(id, RESP_OKAY, $sformatf("clear after both resets, hresetn released %0d hclk cycles after rst_n",
                                               gap));
      wait_credits_home();
    end

    // WITH PAIR_WAITED SET
    for (int gap = -2; gap <= 2; gap += 4) begin
      start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
      both_resets(gap);
      expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
                    $sformatf("STATUS in the first cycle after both resets with PAIR_WAITED set, hresetn released %0d hclk cycles after rst_n",
                              gap));
      credit_allow = 1'b1;
      wait_credits_home();
    end
    credit_limit = 255;

    run_step(0);
  endtask

  task automatic both_resets(int gap);
    @(posedge hclk);
    fabric_hold = 1'b1;
    compute_reset_assert();
    clk_cycles(4);
    if (gap < 0) begin
      hclk_cycles(2);
      fabric_hold = 1'b0;
      hclk_cycles(-gap);
    end
    compute_reset_release(0);
    if (gap >= 0) begin
      hclk_cycles(gap);
      @(posedge hclk);
      fabric_hold = 1'b0;
    end
  endtask

  task automatic test_ahb();
    int ids[$];
    int id;
    logic [31:0] value;
    power_up();

    // IDLE AND BUSY
    ids.push_back(ahb_push(1'b0, REG_ID, '0, 3'd2, TRANS_IDLE));
    ids.push_back(ahb_push(1'b1, REG_CUTOFF, 32'h7FF, 3'd2, TRANS_BUSY));
    ids.push_back(ahb_push(1'b0, REG_CUTOFF, '0, 3'd2, TRANS_IDLE));
    foreach (ids[i])
      expect_response(ids[i], RESP_OKAY, "IDLE or BUSY transfer");
    ids.delete();
    reg_check(REG_CUTOFF, 32'h0, '1, "CUTOFF after a BUSY write");

    // BACK TO BACK, READ AFTER WRITE
    ids.push_back(ahb_push(1'b1, REG_CUTOFF, 32'hABCD_E5A5));
    ids.push_back(ahb_push(1'b0, REG_CUTOFF));
    ids.push_back(ahb_push(1'b1, REG_NODE_ID, 32'h3C, 3'd2, TRANS_SEQ));
    ids.push_back(ahb_push(1'b0, REG_NODE_ID, '0, 3'd2, TRANS_SEQ));
    ids.push_back(ahb_push(1'b1, REG_HOME_COUNT, 32'd512));
    ids.push_back(ahb_push(1'b0, REG_HOME_COUNT));
    ids.push_back(ahb_push(1'b1, REG_BOX_CFG + 12'h070, 32'h8000_2A15));
    ids.push_back(ahb_push(1'b0, REG_BOX_CFG + 12'h070));
    ids.push_back(ahb_push(1'b1, REG_BOX_CFG + 12'h1F0, 32'h0000_FF3F));
    ids.push_back(ahb_push(1'b0, REG_BOX_CFG + 12'h1F0));
    ids.push_back(ahb_push(1'b0, REG_ID));
    ids.push_back(ahb_push(1'b0, REG_CTRL));
    expect_response(ids[0], RESP_OKAY, "CUTOFF write");
    expect_read(ids[1], 32'h5A5, "CUTOFF read after write");
    expect_response(ids[2], RESP_OKAY, "NODE_ID write");
    expect_read(ids[3], 32'h3C, "NODE_ID read after write");
    expect_response(ids[4], RESP_OKAY, "HOME_COUNT write of 512");
    expect_read(ids[5], 32'd512, "HOME_COUNT read after write");
    expect_response(ids[6], RESP_OKAY, "BOX_CFG[7] write");
    expect_read(ids[7], 32'h8000_2A15, "BOX_CFG[7] read after write");
    expect_response(ids[8], RESP_OKAY, "BOX_CFG[31] write");
    expect_read(ids[9], 32'h0000_FF3F, "BOX_CFG[31] read after write");
    expect_read(ids[10], {ID_TAG, 8'(rows)}, "ID");
    expect_read(ids[11], 32'h0, "CTRL reads as zero");
    ids.delete();
    shadow[REG_CUTOFF] = 32'h5A5;
    shadow[REG_NODE_ID] = 32'h3C;
    shadow[REG_HOME_COUNT] = 32'd512;
    shadow[REG_BOX_CFG + 12'h070] = 32'h8000_2A15;
    shadow[REG_BOX_CFG + 12'h1F0] = 32'h0000_FF3F;
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h0000_009F, "STATUS after a CTRL write of zero");

    // UNMAPPED ADDRESSES
    begin
      logic [11:0] holes[8] = '{12'h01C, 12'h030, 12'h0FC, 12'h10C, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC};
      foreach (holes[i]) begin
        reg_read(holes[i], value, RESP_ERROR);
        reg_write(holes[i], 32'hFFFF_FFFF, RESP_ERROR);
      end
    end

    // SIZE AND ALIGNMENT
    reg_write(REG_CUTOFF, 32'h111, RESP_ERROR, 3'd0);
    reg_write(REG_CUTOFF, 32'h111, RESP_ERROR, 3'd1);
    reg_read(REG_CUTOFF, value, RESP_ERROR, 3'd0);
    reg_read(REG_CUTOFF, value, RESP_ERROR, 3'd1);
    reg_write(REG_CUTOFF + 12'h1, 32'h111, RESP_ERROR);
    reg_write(REG_CUTOFF + 12'h2, 32'h111, RESP_ERROR);
    reg_read(REG_CUTOFF + 12'h3, value, RESP_ERROR);
    reg_check(REG_CUTOFF, 32'h5A5, '1, "CUTOFF after refused writes");
    begin
      logic [11:0] both[2] = '{REG_ERRORS, REG_REVISION};
      foreach (both[i]) begin
        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd0);
        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd1);
        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd3);
        reg_read(both[i], value, RESP_ERROR, 3'd0);
        reg_read(both[i], value, RESP_ERROR, 3'd1);
        for (int offset = 1; offset < 4; offset++) begin
          reg_write(both[i] + 12'(offset), 32'h1F, RESP_ERROR);
          reg_read(both[i] + 12'(offset), value, RESP_ERROR);
        end
      end
    end
    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after refused accesses");
    reg_check(REG_REVISION, REVISION, '1, "REVISION after refused accesses");

    // ERRORS AND REVISION
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_ERRORS, 32'h0);
    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after word writes");

    // READ-ONLY REGISTERS
    begin
      logic [11:0] fixed[8] = '{REG_ID, REG_STATUS, REG_REVISION, REG_TESTS_ISSUED, REG_SWEEP_CYCLES,
                                REG_PAIRS_OUT, REG_BOX_FILL + 12'h030, REG_BOX_KEYS + 12'h030};
      foreach (fixed[i])
        reg_write(fixed[i], 32'h0000_0001, RESP_ERROR);
    end
    reg_check(REG_ID, {ID_TAG, 8'(rows)}, '1, "ID after a refused write");
    reg_check(REG_REVISION, REVISION, '1, "REVISION after a refused write");
    reg_check(REG_STATUS, 32'h0, 32'h07FF_009F, "STATUS after a refused write");
    reg_check(REG_BOX_FILL + 12'h030, 32'h0, '1, "BOX_FILL[3] after a refused write");

    // VALUE LIMITS
    reg_write(REG_HOME_COUNT, 32'd513, RESP_ERROR);
    reg_write(REG_HOME_COUNT, 32'd1023, RESP_ERROR);
    reg_check(REG_HOME_COUNT, 32'd512, '1, "HOME_COUNT after writes above 512");
    reg_write(REG_HOME_COUNT, 32'hFFFF_FC64);
    reg_check(REG_HOME_COUNT, 32'd100, '1, "HOME_COUNT written with bits above 9:0");
    config_write(REG_HOME_COUNT, 32'd512);
    reg_write(REG_BOX_CFG + 12'h0A0, 32'h7F7F_2AD5);
    reg_check(REG_BOX_CFG + 12'h0A0, 32'h0000_2A15, '1, "BOX_CFG[10] written with unlisted bits");
    config_write(REG_BOX_CFG + 12'h0A0, 32'h0);
    reg_write(REG_BOX_CFG + 12'h070, 32'h8000_2A16, RESP_ERROR);
    reg_write(REG_BOX_CFG + 12'h070, 32'h8000_2A19, RESP_ERROR);
    reg_write(REG_BOX_CFG + 12'h070, 32'h8000_2A25, RESP_ERROR);
    reg_check(REG_BOX_CFG + 12'h070, 32'h8000_2A15, '1, "BOX_CFG[7] after offsets of 2'b10");

    // NOT SELECTED
    void'(ahb_push(1'b1, REG_CUTOFF, 32'h222, 3'd2, TRANS_NONSEQ, 1'b0));
    reg_check(REG_CUTOFF, 32'h5A5, '1, "CUTOFF after a write with ahb_hsel low");

    // BOX TABLE AGAINST OTHER WRITES
    for (int box = 0; box < 32; box++)
      config_write(REG_BOX_CFG + 12'(16 * box), box_pattern(box));
    config_write(REG_CUTOFF, 32'h0000_0FFF);
    config_write(REG_NODE_ID, 32'h0000_00C3);
    config_write(REG_HOME_COUNT, 32'h0000_013F);
    reg_write(REG_CTRL, 32'h0000_003E);
    check_box_table("after writes of CUTOFF, NODE_ID, HOME_COUNT and CTRL");
    for (int box = 0; box < 32; box++) begin
      reg_write(REG_BOX_FILL + 12'(16 * box), 32'hFFFF_FFFE, RESP_ERROR);
      reg_write(REG_BOX_KEYS + 12'(16 * box), 32'hFFFF_FFFE, RESP_ERROR);
    end
    check_box_table("after refused writes of BOX_FILL and BOX_KEYS");
    check_shadow("after refused writes of BOX_FILL and BOX_KEYS");

    // DURING A TIMESTEP
    // Pair credits are held back so that the timestep cannot end before the
    // refused writes below.
    load_case(0);
    configure();
    credit_allow = 1'b0;
    open_step();
    ids.push_back(ahb_push(1'b1, REG_CTRL, 32'h1));
    ids.push_back(ahb_push(1'b1, REG_CUTOFF, 32'h0));
    expect_response(ids[0], RESP_OKAY, "START");
    expect_response(ids[1], RESP_ERROR, "config write right behind START");
    ids.delete();
    reg_write(REG_NODE_ID, 32'h01, RESP_ERROR);
    reg_write(REG_HOME_COUNT, 32'h01, RESP_ERROR);
    reg_write(REG_BOX_CFG, 32'h8000_0100, RESP_ERROR);
    reg_write(REG_CTRL, 32'h1, RESP_ERROR);
    reg_write(REG_CTRL, 32'h0, RESP_OKAY);
    reg_write(REG_ERRORS, 32'h1F, RESP_OKAY);
    reg_check(REG_REVISION, REVISION, '1, "REVISION in the load phase");
    reg_check(REG_STATUS, 32'h1, 32'h0000_00F3, "STATUS in the load phase");
    foreach (case_beats[i])
      beat_queue.push_back(case_beats[i]);
    while (beat_queue.size() != 0 || import_credits != 4)
      @(posedge clk);
    reg_check(REG_STATUS, 32'h21, 32'h0000_00F3, "STATUS with the import done");
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
    while (homes_taken < case_home_count)
      @(posedge clk);
    reg_read(REG_STATUS, value);
    if (value[6:5] != 2'b11 || value[4] || value[1:0] < 2)
      fail($sformatf("STATUS 0x%08h with import and home load done and pair credits held back", value));
    reg_write(REG_CUTOFF, 32'h0, RESP_ERROR);
    reg_write(REG_CTRL, 32'h1, RESP_ERROR);
    credit_allow = 1'b1;
    wait_last_word();
    check_step();
    check_shadow("after refused writes in a timestep");
    config_write(REG_CUTOFF, 32'h042);
    reg_check(REG_CUTOFF, 32'h042, '1, "CUTOFF written after the timestep");
  endtask

  // The bench's flags and fill fields of each case must equal the vectors'.
  // The import then stops after each of the first four beats that set a
  // flag, and ERRORS is read and the value read written back, so the same
  // cause must set the flag again at its next beat. With equal node IDs a
  // clear follows START at once and removes NODE_EQUAL for the timestep.
  task automatic run_step_with_clears(int index);
    logic [4:0] flags[$];
    logic [4:0] total;
    int pauses[$];
    int from = 0;
    int start_id;
    int clear_id;
    load_case(index);
    configure();

    // FLAGS OF EACH BEAT
    total = flags_at_start();
    errors_held = total;
    foreach (case_beats[i]) begin
      flags.push_back(flags_of_beat(case_beats[i]));
      total |= flags[i];
    end
    foreach (case_checks[i]) begin
      logic [11:0] addr = case_checks[i].addr;
      logic [31:0] expected;
      if (addr == REG_ERRORS)
        expected = 32'(total);
      else if (addr >= REG_BOX_CFG && addr[3:0] == 4'h4)
        expected = fill_word((addr - REG_BOX_CFG) >> 4);
      else if (addr >= REG_BOX_CFG && addr[3:0] == 4'h8)
        expected = keys_word((addr - REG_BOX_CFG) >> 4);
      else
        continue;
      if (expected !== case_checks[i].value)
        fail($sformatf("case %s: the bench's ingest gives 0x%08h for register 0x%03h, the vectors 0x%08h",
                       step_name, expected, addr, case_checks[i].value));
    end
    check_visits("of the vectors' beats");
    for (int i = 0; i + 1 < flags.size() && pauses.size() < 4; i++)
      if (flags[i] != '0)
        pauses.push_back(i);
    note($sformatf("case %s: ERRORS 0x%02h, %0d clears in the import", step_name, total, pauses.size()));

    // START, AND A CLEAR OF NODE_EQUAL
    open_step();
    start_cycle = cycle;
    if (errors_held[ERR_NODE_EQUAL]) begin
      start_id = ahb_push(1'b1, REG_CTRL, 32'h1);
      clear_id = ahb_push(1'b1, REG_ERRORS, 32'h1 << ERR_NODE_EQUAL);
      expect_response(start_id, RESP_OKAY, {"case ", step_name, ": START"});
      expect_response(clear_id, RESP_OKAY, {"case ", step_name, ": clear of NODE_EQUAL right behind START"});
      errors_held = '0;
    end else begin
      reg_write(REG_CTRL, 32'h1);
    end
    reg_check(REG_ERRORS, 32'(errors_held), '1, {"case ", step_name, " after START"});
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);

    // IMPORT WITH CLEARS
    foreach (pauses[p]) begin
      for (int i = from; i <= pauses[p]; i++) begin
        errors_held |= flags[i];
        beat_queue.push_back(case_beats[i]);
      end
      from = pauses[p] + 1;
      wait_import_idle();
      reg_check(REG_ERRORS, 32'(errors_held), '1, $sformatf("case %s: ERRORS after beat %0d", step_name, pauses[p]));
      reg_write(REG_ERRORS, 32'(errors_held));
      errors_held = '0;
      reg_check(REG_ERRORS, 32'h0, '1, $sformatf("case %s: ERRORS after the clear at beat %0d", step_name, pauses[p]));
    end
    for (int i = from; i < case_beats.size(); i++) begin
      errors_held |= flags[i];
      beat_queue.push_back(case_beats[i]);
    end
    set_case_check(REG_ERRORS, 32'(errors_held));
    wait_last_word();
    check_step();
  endtask

  // A case with equal node IDs also runs once without clears, so that its
  // NODE_EQUAL is seen.
  task automatic test_errors();
    power_up();
    for (int i = 0; i < case_start.size(); i++) begin
      load_case(i);
      foreach (case_checks[k])
        if (case_checks[k].addr == REG_ERRORS && case_checks[k].value[ERR_NODE_EQUAL])
          run_step(i);
      run_step_with_clears(i);
    end
  endtask

  // Accesses in the load phase that must leave ERRORS as it is.
  task automatic refused_accesses(string what);
    logic [31:0] value;
    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd0);
    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd1);
    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd3);
    reg_write(REG_ERRORS + 12'h1, 32'h1F, RESP_ERROR);
    reg_write(REG_ERRORS + 12'h2, 32'h1F, RESP_ERROR);
    reg_write(REG_ERRORS + 12'h3, 32'h1F, RESP_ERROR);
    reg_read(REG_ERRORS, value, RESP_ERROR, 3'd0);
    reg_read(REG_ERRORS + 12'h2, value, RESP_ERROR);
    reg_write(REG_REVISION, 32'h1F, RESP_ERROR);
    reg_write(REG_REVISION, 32'h1F, RESP_ERROR, 3'd0);
    reg_write(REG_REVISION + 12'h1, 32'h1F, RESP_ERROR);
    reg_write(REG_CUTOFF, 32'h1F, RESP_ERROR);
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS after refused accesses ", what});
    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS read twice ", what});
    reg_write(REG_ERRORS, 32'h0);
    reg_write(REG_ERRORS, 32'hFFFF_FFE0);
    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS after writes with bits 4:0 clear ", what});
  endtask

  // A timestep of bench-made beats meets a clear of each flag with a beat that
  // sets it one edge early, on time and one edge late, and clears in every
  // phase. Boxes 12 (west, node ID equal to NODE_ID) and 10 (south) are
  // enabled, box 9 is disabled. CUTOFF 0 leaves no hit. Then the vectors'
  // small timestep runs with beats of a disabled box between its own, and
  // clears in its import.
  task automatic test_errors_clear();
    localparam int WEST_BOX = 12;
    localparam int SOUTH_BOX = 10;
    localparam int DISABLED_BOX = 9;
    logic [31:0] value;
    beat_t disabled;
    beat_t west;
    beat_t south;
    int ids[$];
    int resp;
    credit_budget = 0;
    power_up();

    // REVISION
    reg_check(REG_REVISION, REVISION, '1, "REVISION after an OKAY read of ID");
    reg_read(REG_REVISION, value, RESP_ERROR, 3'd0);
    reg_read(REG_REVISION, value, RESP_ERROR, 3'd1);
    reg_read(REG_REVISION + 12'h2, value, RESP_ERROR);
    reg_write(REG_REVISION, 32'h0, RESP_ERROR);
    reg_write(REG_REVISION, 32'h1, RESP_ERROR);
    reg_check(REG_REVISION, REVISION, '1, "REVISION after refused writes");

    // IN IDLE WITH NO FLAG SET
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_ERRORS, 32'h0);
    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after clears in idle");

    // TIMESTEP OF BENCH-MADE BEATS
    step_name = "meet";
    config_write(REG_CUTOFF, 32'h0);
    config_write(REG_NODE_ID, 32'd50);
    config_write(REG_HOME_COUNT, 32'(3 * rows));
    config_write(REG_BOX_CFG + 12'(16 * WEST_BOX), 32'h8000_3203);
    config_write(REG_BOX_CFG + 12'(16 * SOUTH_BOX), 32'h8000_3D0C);
    config_write(REG_BOX_CFG + 12'(16 * DISABLED_BOX), 32'h0000_4A0F);
    case_home_count = 3 * rows;
    case_homes.delete();
    for (int i = 0; i < case_home_count; i++)
      case_homes.push_back({13'd1000, 13'd1500, 13'(100 + i)});
    case_words.delete();
    case_words.push_back(64'h8000_0000_0000_0000);
    case_visits.delete();
    case_checks.delete();
    disabled = make_beat(DISABLED_BOX, 300, 301);
    west = make_beat(WEST_BOX, 200, 100);
    errors_held = flags_at_start();
    timed_start();
    reg_check(REG_ERRORS, 32'(errors_held), '1, "ERRORS after START, with NODE_ID on an enabled entry");
    reg_check(REG_REVISION, REVISION, '1, "REVISION in the load phase");

    // BOX_DISABLED
    send_beat(disabled, "ERRORS after a beat of a disabled box");
    meet(32'h10, disabled, 1, "BOX_DISABLED early");
    meet(32'hFFFF_FFF0, disabled, 2, "BOX_DISABLED on time");
    meet(32'h10, disabled, 3, "BOX_DISABLED late");

    // KEY_ORDER
    send_beat(west, "ERRORS after a key lower than its predecessor");
    meet(32'h02, west, 1, "KEY_ORDER early");
    meet(32'h02, west, 2, "KEY_ORDER on time");
    meet(32'hFFFF_FFE2, west, 3, "KEY_ORDER late");

    // ONE FLAG CLEARED AS ANOTHER IS SET
    clear_errors(32'h02, "ERRORS after a clear of KEY_ORDER");
    meet(32'h10, west, 2, "KEY_ORDER set as BOX_DISABLED is cleared");
    meet(32'h02, disabled, 2, "BOX_DISABLED set as KEY_ORDER is cleared");

    // BOX_REPEAT
    south = make_beat(SOUTH_BOX, 10, 20);
    send_beat(south, "ERRORS after the first beat of the south box");
    send_beat(west, "ERRORS after the west box came back");
    meet(32'h01, west, 1, "BOX_REPEAT early");
    meet(32'h01, west, 2, "BOX_REPEAT on time");
    meet(32'h01, west, 3, "BOX_REPEAT late");

    // REFUSED ACCESSES, THEN EACH FLAG ALONE
    send_beat(make_beat(SOUTH_BOX, 30, 25), "ERRORS after a key order error in the south box");
    refused_accesses("with every flag but SHELL_OVERFLOW set");
    for (int bit_index = 0; bit_index < 5; bit_index++)
      clear_errors(32'h1 << bit_index, $sformatf("ERRORS after a clear of bit %0d alone", bit_index));

    // SETS THAT NO READ SHOWED
    reg_read(REG_ERRORS, value);
    queue_beat(disabled);
    wait_import_idle();
    clear_errors(value, "ERRORS after the value read before a set was written back");
    queue_beat(disabled);
    wait_import_idle();
    clear_errors(32'h1F, "ERRORS after a clear of a set that no read showed");

    // FULL SHELL
    for (int key = 30; slots_used < 1024; key += 2)
      queue_beat(make_beat(SOUTH_BOX, key, key + 1));
    wait_import_idle();
    reg_check(REG_STATUS, 32'h0400_0001, 32'h07FF_00F3, "STATUS with the shell full");
    south = make_beat(SOUTH_BOX, 2000, 2001);
    send_beat(south, "ERRORS after a beat at the full shell");
    meet(32'h04, south, 1, "SHELL_OVERFLOW early");
    meet(32'h04, south, 2, "SHELL_OVERFLOW on time");
    meet(32'h04, south, 3, "SHELL_OVERFLOW late");
    clear_errors(32'h04, "ERRORS after a clear of SHELL_OVERFLOW");
    send_beat(make_beat(SOUTH_BOX, 5, 1), "ERRORS after lower keys past the full shell");
    send_beat(disabled, "ERRORS after a beat of the disabled box");
    send_beat(west, "ERRORS after a beat of the repeated box");
    refused_accesses("with SHELL_OVERFLOW set");

    // A SET LONG AFTER A CLEAR
    clear_errors(32'h10, "ERRORS after a clear of BOX_DISABLED");
    clk_cycles(100);
    send_beat(disabled, "ERRORS after a beat of the disabled box, 100 cycles after a clear");

    // FABRIC RESET
    // The flags stay, and a beat in the reset sets its flag.
    clear_errors(32'h10, "ERRORS after a clear of BOX_DISABLED");
    @(posedge hclk);
    fabric_hold = 1'b1;
    queue_beat(disabled);
    hclk_cycles(4);
    fabric_hold = 1'b0;
    expect_read(ahb_push(1'b0, REG_ERRORS), 32'(errors_held), "ERRORS in the first cycle after a fabric reset");

    // SWEEP
    // The shell reads follow the visits of the fill that the beats left.
    queue_beat(make_beat(SOUTH_BOX, 0, 0, 2'b00, 1'b1));
    find_visits();
    step_visits = fill_visits;
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
    for (int polls = 0; polls < 500; polls++) begin
      reg_read(REG_STATUS, value);
      if (value[1:0] != 2'd1)
        break;
    end
    if (value[1:0] != 2'd2)
      fail($sformatf("STATUS 0x%08h after the load, not in the sweep", value));
    clear_errors(32'h04, "ERRORS after a clear in the sweep");
    check_phase(2'd2, "STATUS after a clear in the sweep");
    reg_check(REG_REVISION, REVISION, '1, "REVISION in the sweep");

    // DRAIN
    wait_drain();
    clear_errors(32'h01, "ERRORS after a clear in the drain");
    check_phase(2'd3, "STATUS after a clear in the drain");
    reg_check(REG_STATUS, 32'h83, 32'h93, "STATUS in the drain, with no pair credit given since the reset");
    reg_check(REG_REVISION, REVISION, '1, "REVISION in the drain");
    credit_budget = 1;
    wait_last_word();

    // CHECKS OF THE TIMESTEP
    case_checks.push_back('{REG_ERRORS, '1, 32'(errors_held)});
    case_checks.push_back('{REG_STATUS, 32'h07FF_0093, 32'h0400_0090});
    case_checks.push_back('{REG_PAIRS_OUT, '1, 32'h0});
    foreach (fill[box]) begin
      case_checks.push_back('{REG_BOX_FILL + 12'(16 * box), '1, fill_word(box)});
      case_checks.push_back('{REG_BOX_KEYS + 12'(16 * box), '1, keys_word(box)});
    end
    check_step();

    // IDLE
    clear_errors(32'h10, "ERRORS after a clear in idle");
    reg_check(REG_REVISION, REVISION, '1, "REVISION in idle");

    // HITS, WITH CLEARS IN THE IMPORT
    // Box 0 is enabled with NODE_ID, without beats, so NODE_EQUAL is set and
    // the pairs stay those of the vectors. Box 1 is disabled.
    credit_budget = -1;
    load_case(0);
    configure();
    value = shadow_value(REG_NODE_ID);
    config_write(REG_BOX_CFG, {1'b1, 15'h0, value[7:0], 8'h00});
    set_case_check(REG_BOX_CFG, shadow_value(REG_BOX_CFG));
    disabled = make_beat(1, 40, 41, 2'b01);
    errors_held = flags_at_start();
    open_step();
    start_cycle = cycle;
    ids.push_back(ahb_push(1'b1, REG_CTRL, 32'h1));
    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h17));
    expect_response(ids[0], RESP_OKAY, "START");
    expect_response(ids[1], RESP_OKAY, "clear of every flag but NODE_EQUAL right behind START");
    ids.delete();
    errors_held &= ~5'h17;
    reg_check(REG_ERRORS, 32'(errors_held), '1, "ERRORS after START and a clear of the other flags");
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
    for (int i = 0; i < case_beats.size(); i++) begin
      if (i == case_beats.size() / 2) begin
        queue_beat(disabled);
        wait_import_idle();
        reg_read(REG_ERRORS, value);
        if (value !== 32'(errors_held))
          fail($sformatf("ERRORS 0x%08h in the import, expected 0x%08h", value, errors_held));
        ids.push_back(ahb_push(1'b1, REG_ERRORS, value));
        ids.push_back(ahb_push(1'b0, REG_ERRORS));
        expect_response(ids[0], RESP_OKAY, "clear of the value read");
        expect_read(ids[1], 32'h0, "ERRORS read right behind a clear of the value read");
        ids.delete();
        errors_held = '0;
      end
      if (i == case_beats.size() - 1)
        queue_beat(disabled);
      queue_beat(case_beats[i]);
    end
    check_visits("with the beats of the disabled box");
    set_case_check(REG_ERRORS, 32'(errors_held));
    wait_last_word();
    check_step();

    // COMPUTE RESET WITH A CLEAR WAITING
    // Either the reset or the clear removes the flag, and the first accesses
    // after the release are performed once.
    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h10));
    wait_data_phase(ids[0]);
    compute_reset_assert();
    ahb_wait(ids[0], resp, value);
    note($sformatf("clear waiting at a compute reset ended %s", resp_name(resp)));
    if (resp == RESP_ABANDONED)
      fail("clear waiting at the compute reset never ended");
    ids.delete();
    clk_cycles(12);
    compute_reset_release(0);
    @(posedge hclk);
    ids.push_back(ahb_push(1'b0, REG_REVISION));
    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h1F));
    ids.push_back(ahb_push(1'b0, REG_ERRORS));
    expect_read(ids[0], REVISION, "REVISION in the first cycle after a compute reset");
    expect_response(ids[1], RESP_OKAY, "clear after a compute reset");
    expect_read(ids[2], 32'h0, "ERRORS after a compute reset");
    wait_credits_home();
  endtask

  // Case 1 follows case 0 with a box that sent atoms only in case 0.
  task automatic test_two_steps();
    int early;
    power_up();
    run_step(0);

    load_case(1);
    configure();
    early = case_beats.size() < 4 ? case_beats.size() : 4;
    for (int i = 0; i < early; i++)
      beat_queue.push_back(case_beats[i]);
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
    clk_cycles(300);
    if (import_credits != 4 - early)
      fail($sformatf("sender holds %0d credits with %0d beats waiting before START", import_credits, early));
    if (home_queue.size() != case_homes.size())
      fail("home atoms taken before START");
    reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS before the second START");
    start_step();
    for (int i = early; i < case_beats.size(); i++)
      beat_queue.push_back(case_beats[i]);
    wait_last_word();
    check_step();

    run_step(0);
  endtask

  // STATUS HELD IN IDLE
  // Writes in idle after a timestep must leave STATUS, ERRORS and the counters
  // as the timestep left them, except for the flags that a clear removes.
  localparam logic [31:0] STATUS_FIELDS = 32'h07FF_00F3;

  logic [31:0] held_status;
  logic [31:0] held_errors;
  logic [31:0] held_tests;
  logic [31:0] held_sweep_cycles;
  logic [31:0] held_pairs;

  function automatic string status_text(logic [31:0] status);
    return $sformatf("0x%08h (PHASE %0d DONE %b IMPORT_DONE %b HOME_DONE %b PAIR_WAITED %b, %0d slots used)",
                     status & STATUS_FIELDS, status[1:0], status[4], status[5], status[6], status[7], status[26:16]);
  endfunction

  task automatic check_held(string what);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status & STATUS_FIELDS) !== (held_status & STATUS_FIELDS))
      fail($sformatf("case %s: STATUS after %s in idle: expected %s, got %s", step_name, what,
                     status_text(held_status), status_text(status)));
    reg_check(REG_TESTS_ISSUED, held_tests, '1, {"TESTS_ISSUED after ", what, " in idle,"});
    reg_check(REG_SWEEP_CYCLES, held_sweep_cycles, '1, {"SWEEP_CYCLES after ", what, " in idle,"});
    reg_check(REG_PAIRS_OUT, held_pairs, '1, {"PAIRS_OUT after ", what, " in idle,"});
    reg_check(REG_ERRORS, held_errors, '1, {"ERRORS after ", what, " in idle,"});
  endtask

  task automatic held_write(logic [11:0] addr, logic [31:0] data, string name);
    string what;
    what = addr == REG_HOME_COUNT ? $sformatf("%s = %0d", name, data) : $sformatf("%s = 0x%0h", name, data);
    reg_write(addr, data);
    if (addr == REG_ERRORS) begin
      held_errors &= ~(data & 32'h1F);
    end else if (addr != REG_CTRL) begin
      shadow[addr] = data;
      reg_check(addr, data, '1, {name, " read back,"});
    end
    check_held(what);
  endtask

  // Case node_equal leaves NODE_EQUAL in ERRORS, so the clear has a flag to
  // remove. Box 12 is its entry with the node ID of NODE_ID.
  task automatic test_home_done_held();
    int count;
    int home_counts[$];
    logic [11:0] box_addr;
    logic [31:0] cutoff;
    logic [31:0] node_id;
    logic [31:0] box_entry;
    logic [31:0] status;
    power_up();
    run_step(0);

    // LEFT BY THE TIMESTEP
    reg_read(REG_STATUS, held_status);
    if ((held_status & 32'h73) != 32'h70)
      fail($sformatf("case %s: STATUS %s after the timestep, expected PHASE 0 with DONE, IMPORT_DONE and HOME_DONE",
                     step_name, status_text(held_status)));
    reg_read(REG_ERRORS, held_errors);
    if (held_errors != (32'h1 << ERR_NODE_EQUAL))
      fail($sformatf("case %s: ERRORS 0x%08h after the timestep, expected NODE_EQUAL alone", step_name, held_errors));
    reg_read(REG_TESTS_ISSUED, held_tests);
    reg_read(REG_SWEEP_CYCLES, held_sweep_cycles);
    reg_read(REG_PAIRS_OUT, held_pairs);
    if (held_tests == 0 || held_sweep_cycles == 0 || held_pairs == 0)
      fail($sformatf("case %s: TESTS_ISSUED %0d, SWEEP_CYCLES %0d, PAIRS_OUT %0d after the timestep, expected each above zero",
                     step_name, held_tests, held_sweep_cycles, held_pairs));

    // HOME_COUNT WRITES
    count = case_home_count;
    home_counts = '{count, count + 1, count - 1, count, 0, 512, count};
    foreach (home_counts[i])
      held_write(REG_HOME_COUNT, 32'(home_counts[i]), "HOME_COUNT");

    // OTHER WRITES
    cutoff = shadow_value(REG_CUTOFF);
    node_id = shadow_value(REG_NODE_ID);
    box_addr = REG_BOX_CFG + 12'(16 * 12);
    box_entry = shadow_value(box_addr);
    held_write(REG_CUTOFF, cutoff ^ 32'h555, "CUTOFF");
    held_write(REG_NODE_ID, node_id ^ 32'hA5, "NODE_ID");
    held_write(box_addr, box_entry ^ 32'h5A00, "BOX_CFG[12]");
    held_write(REG_ERRORS, 32'h1F, "ERRORS");
    held_write(REG_CTRL, 32'h0, "CTRL");
    held_write(REG_CTRL, 32'hFFFF_FFFE, "CTRL");
    held_write(REG_CUTOFF, cutoff, "CUTOFF");
    held_write(REG_NODE_ID, node_id, "NODE_ID");
    held_write(box_addr, box_entry, "BOX_CFG[12]");

    // CLEARED BY START
    // No beat or home atom is sent yet, so the timestep stays in its load
    // phase with nothing imported or loaded.
    start_step();
    reg_read(REG_STATUS, status);
    if ((status & STATUS_FIELDS) !== 32'h1)
      fail($sformatf("case %s: STATUS after START with nothing sent: expected %s, got %s", step_name,
                     status_text(32'h1), status_text(status)));
    reg_check(REG_TESTS_ISSUED, 32'h0, '1, "TESTS_ISSUED after START,");
    reg_check(REG_SWEEP_CYCLES, 32'h0, '1, "SWEEP_CYCLES after START,");
    reg_check(REG_PAIRS_OUT, 32'h0, '1, "PAIRS_OUT after START,");
    send_step_traffic();
    wait_last_word();
    check_step();
  endtask

  // PAIR_WAITED AT ITS EDGES
  // In each timestep the first words get their credits before START, the
  // next word its credit at a given edge after the edge that performs START,
  // and the words after it theirs one per cycle from the edge after. Only
  // that word can then wait. The counter starts each timestep at zero. A word
  // that waits leaves one cycle later for each edge by which its credit is
  // late, and with no wait every word leaves at its edge with the credits
  // ahead, so the flag must be set exactly when a word left late.
  int reference[$];                     // word edges with the credits ahead

  function automatic int words_of_step();
    return case_words.size();
  endfunction

  // With the credits ahead the first 200 words get theirs before START and
  // the others one per cycle from the first edge after it.
  task automatic reference_step();
    int early;
    early = case_words.size() - 1 < 200 ? case_words.size() - 1 : 200;
    reference.delete();
    timed_credit_step(early, 1, case_words.size() - early - 1, "every credit ahead");
  endtask

  task automatic timed_credit_step(int early, int credit_at, int after, string what);
    logic [31:0] status;
    logic late;
    credit_budget = early;
    while (credit_budget != 0)
      @(posedge clk);
    clk_cycles(2);
    credits_after = after;
    foreach (case_beats[i])
      beat_queue.push_back(case_beats[i]);
    foreach (case_homes[i])
      home_queue.push_back(case_homes[i]);
    timed_start(credit_at);
    wait_last_word();
    wait_idle(status);
    if (expected_words.size() != 0 || word_edges.size() != case_words.size())
      fail($sformatf("%s: %0d words sent, %0d expected", what, word_edges.size(), case_words.size()));
    if (credit_edge >= 0 || credit_budget != 0)
      fail($sformatf("%s: the last word left before its credit", what));
    home_window = 1'b0;
    read_checks = 1'b0;
    note($sformatf("%s: STATUS 0x%08h, word %0d at edge %0d after START", what, status, early,
                   word_edges[early < words_of_step() ? early : words_of_step() - 1]));
    if (reference.size() == 0)
      reference = word_edges;
    late = 1'b0;
    foreach (word_edges[w])
      if (word_edges[w] != reference[w])
        late = 1'b1;
    if ((status & PAIR_WAITED) != (late ? PAIR_WAITED : 32'h0))
      fail($sformatf("case %s, %s: STATUS 0x%08h, while the words left %0s", step_name, what, status,
                     late ? "late" : "as with the credits ahead"));
    wait_credits_home();
  endtask

  // The words before the timed one leave on time, the timed one at the
  // given edge, and none after it early.
  task automatic check_late_word(int index, int expected, string what);
    foreach (word_edges[w])
      if (w < index ? word_edges[w] != reference[w] : w == index ? word_edges[w] != expected :
          word_edges[w] < reference[w])
        fail($sformatf("%s: word %0d at edge %0d after START, expected %0d", what, w, word_edges[w],
                       w == index ? expected : reference[w]));
  endtask

  // Case drain ends with its last word alone, case many_hits sends words in
  // back-to-back cycles.
  task automatic test_pair_waited();
    int words;
    int delay;
    int boundary;
    int index;
    int edges[$];
    string what;
    credit_budget = 0;
    power_up();

    // LAST WORD ALONE
    load_case(2);
    configure();
    words = case_words.size();
    reference_step();

    // The delay from the edge that samples a credit to the edge of the word
    // that it lets out is measured with the last credit 20 edges late.
    timed_credit_step(words - 1, reference[words - 1] + 20, 0, "last credit 20 edges late");
    delay = word_edges[words - 1] - (reference[words - 1] + 20);
    if (delay < 1 || delay >= CREDITS_AHEAD)
      fail($sformatf("a credit sampled at one edge lets its word out %0d edges later", delay));

    // A credit sampled at the edge at which the queue captures the word lets
    // it out on time. One edge later the credit arrives in the cycle in which
    // the word waits, which still counts as a wait. The runs that leave the
    // flag clear follow runs that set it, so START must clear it.
    boundary = reference[words - 1] - delay + 1;
    note($sformatf("credit to word %0d edges, the last word waits from a credit at edge %0d", delay, boundary));
    edges = '{boundary + 1, boundary - 1, boundary, boundary - 2};
    foreach (edges[i]) begin
      what = $sformatf("last credit at edge %0d", edges[i]);
      timed_credit_step(words - 1, edges[i], 0, what);
      check_late_word(words - 1, edges[i] >= boundary ? edges[i] + delay : reference[words - 1], what);
    end

    // BACK-TO-BACK WORDS
    // A credit received in the cycle that sends a word with the counter at
    // one keeps the counter at one, so the word queued right behind does not
    // wait. One edge later it waits.
    load_case(0);
    configure();
    words = case_words.size();
    reference_step();
    index = 0;
    for (int w = 20; w < words && index == 0; w++)
      if (reference[w] == reference[w - 1] + 1)
        index = w;
    if (index == 0)
      fail($sformatf("case %s sends no words in back-to-back cycles", step_name));
    boundary = reference[index] - delay + 1;
    note($sformatf("words %0d and %0d at edges %0d and %0d, the credit of word %0d comes in the cycle that sends word %0d at edge %0d",
                   index - 1, index, reference[index - 1], reference[index], index, index - 1, boundary - 1));
    for (int late = 1; late >= 0; late--) begin
      what = $sformatf("credit of word %0d at edge %0d", index, boundary - 1 + late);
      timed_credit_step(index, boundary - 1 + late, words - index - 1, what);
      check_late_word(index, late ? boundary + delay : reference[index], what);
    end
    credit_budget = -1;
  endtask

  // RUN
  task automatic run_test();
    load_vectors();
    case (test_name)
      "workload": test_throughput(1'b1);
      "spatial": test_throughput(1'b0);
      "directed", "full_shell", "limits": test_steps();
      "errors": test_errors();
      "errors_clear": test_errors_clear();
      "credits": test_credits();
      "reset_compute": test_reset_compute();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "ahb": test_ahb();
      "two_steps": test_two_steps();
      "pair_waited": test_pair_waited();
      "home_done_held": test_home_done_held();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // A run may do a second test after the first, from its own power-up, to
  // keep the run count within the sign-off's limit.
  initial begin
    string second_test = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", second_test));
    run_test();
    if (second_test != "") begin
      test_name = second_test;
      run_test();
    end
    clk_cycles(20);
    if (failures == 0 && monitor_violations == 0) begin
      note($sformatf("%0d AHB accesses, %0d of them ERROR", monitor_accesses, monitor_errors));
      if (shell_banks_probed == '0)
        $display("BENCH shell reads not checked, no bank probe");
      else
        $display("BENCH shell reads checked: reads %0d, timesteps %0d, banks %b",
                 checked_reads, checked_steps, shell_banks_probed);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
