--- a/tb/gyor_ipu_tb_pkg.sv
+++ b/tb/gyor_ipu_tb_pkg.sv
@@ -13,11 +13,13 @@
   localparam logic [11:0] REG_TESTS_ISSUED = 12'h020;
   localparam logic [11:0] REG_SWEEP_CYCLES = 12'h024;
   localparam logic [11:0] REG_PAIRS_OUT = 12'h028;
+  localparam logic [11:0] REG_REVISION = 12'h02C;
   localparam logic [11:0] REG_BOX_CFG = 12'h100;
   localparam logic [11:0] REG_BOX_FILL = 12'h104;
   localparam logic [11:0] REG_BOX_KEYS = 12'h108;
 
   localparam logic [23:0] ID_TAG = 24'h495055;
+  localparam logic [31:0] REVISION = 32'h1;
 
   // ERROR FLAGS
   localparam int ERR_BOX_REPEAT = 0;
--- a/tb/gyor_ipu_tb.sv
+++ b/tb/gyor_ipu_tb.sv
@@ -7,15 +7,18 @@
   real period_ns = 0.909;
   logic clk = 1'b0;
   logic hclk = 1'b0;
+  int period_ps = 909;
+  int low_ps = 455;                     // from a falling clk edge to the next rising one
+  localparam int HCLK_PERIOD_PS = 2500;
 
   initial begin
-    int period_ps;
     int high_ps;
     void'($value$plusargs("period_ns=%f", period_ns));
     period_ps = int'(period_ns * 1000.0);
     high_ps = period_ps / 2;
+    low_ps = period_ps - high_ps;
     forever begin
-      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
+      #(real'(low_ps) / 1000.0) clk = 1'b1;
       #(real'(high_ps) / 1000.0) clk = 1'b0;
     end
   end
@@ -24,9 +27,14 @@
   // so that the two never keep a fixed phase.
   initial begin
     #0.373;
-    forever #1.25 hclk = ~hclk;
+    forever #(real'(HCLK_PERIOD_PS) / 2000.0) hclk = ~hclk;
   end
 
+  function automatic longint now_ps();
+    real now_ns = $realtime;
+    return longint'($rtoi(now_ns * 1000.0 + 0.5));
+  endfunction
+
   // PORTS
   logic rst_n = 1'b0;
   logic [1:0] imp_valid = '0;
@@ -138,7 +146,10 @@
   int rise_edges = 0;                   // clk edges since rst_n rose
   int fall_edges = 0;                   // clk edges since rst_n fell
 
+  longint clk_rise_ps = 0;               // time of the last rising clk edge
+
   always @(posedge clk) begin
+    clk_rise_ps = now_ps();
     cycle <= cycle + 1;
     if (rst_n) begin
       rise_edges <= rise_edges + 1;
@@ -330,8 +341,16 @@
   int beats_sent = 0;
   longint first_beat_cycle = -1;
 
+  // A timed beat is sent alone, so that the block samples it at the rising
+  // clk edge given by timed_rise_ps.
+  beat_t timed_beat;
+  logic timed_armed = 1'b0;
+  longint timed_rise_ps = 0;
+
   always @(negedge clk) begin
     logic send;
+    logic timed;
+    timed = 1'b0;
     if (!partner_run) begin
       import_credits = 0;
       send = 1'b0;
@@ -343,10 +362,20 @@
                        import_credits, cycle));
       send = import_credits > 0 && beat_queue.size() != 0 &&
              (import_gap_pct == 0 || $urandom_range(99) >= import_gap_pct);
+      if (timed_armed && now_ps() + low_ps == timed_rise_ps) begin
+        if (import_credits == 0 || beat_queue.size() != 0)
+          fail($sformatf("timed beat at cycle %0d with %0d credits and %0d beats queued", cycle,
+                         import_credits, beat_queue.size()));
+        timed = 1'b1;
+        send = 1'b1;
+        timed_armed = 1'b0;
+      end else if (timed_armed && now_ps() + low_ps > timed_rise_ps) begin
+        fail($sformatf("timed beat missed its edge at %0d ps", timed_rise_ps));
+      end
     end
     if (send) begin
       beat_t beat;
-      beat = beat_queue.pop_front();
+      beat = timed ? timed_beat : beat_queue.pop_front();
       imp_valid <= beat.valid;
       imp_last <= beat.last;
       imp_box <= beat.box;
@@ -368,6 +397,7 @@
   int home_target = 0;                  // HOME_COUNT of the open timestep
   logic home_window = 1'b0;             // START has been sent
   logic home_ready_seen = 1'b0;
+  longint home_ready_rise_ps = 0;
 
   always @(negedge clk) begin
     logic offer;
@@ -379,6 +409,8 @@
       else if (homes_taken >= home_target)
         fail($sformatf("home_ready high at cycle %0d after all %0d home atoms were taken",
                        cycle, home_target));
+      if (!home_ready_seen)
+        home_ready_rise_ps = clk_rise_ps;
       home_ready_seen = 1'b1;
     end else if (home_ready_seen && home_window && homes_taken < home_target && compute_request_n && rst_n) begin
       fail($sformatf("home_ready fell at cycle %0d after %0d of %0d home atoms", cycle,
@@ -481,10 +513,13 @@
     return text;
   endfunction
 
+  // The clear run takes its small timestep from the bus run's vectors.
   task automatic load_vectors();
     string path;
     logic [7:0] tag;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {"tests/cases/", test_name == "errors_clear" ? "ahb" : test_name, ".hex"};
+    case_start.delete();
+    case_name.delete();
     for (int i = 0; i < VECTOR_LINES; i++)
       vectors[i] = '0;
     $readmemh(path, vectors);
@@ -586,6 +621,156 @@
       end
   endtask
 
+  // ERROR FLAGS OF EACH BEAT
+  // The bench follows the ingest rules for the flags that each taken beat
+  // sets and for the fill fields, from the configuration in the shadow. The
+  // error runs compare it with the vectors before they use it.
+  typedef struct {
+    int base;
+    int count;
+    logic [13:0] first_key;
+    logic [13:0] last_key;
+    logic order;
+    logic repeated;
+  } fill_t;
+
+  fill_t fill[32];
+  logic [13:0] slot_keys[1024];
+  logic [31:0] box_started = '0;
+  int box_current = -1;
+  int slots_used = 0;
+
+  function automatic logic [4:0] flags_at_start();
+    logic [4:0] flags = '0;
+    for (int box = 0; box < 32; box++) begin
+      logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
+      logic [31:0] node_id = shadow_value(REG_NODE_ID);
+      if (entry[31] && entry[15:8] == node_id[7:0])
+        flags[ERR_NODE_EQUAL] = 1'b1;
+    end
+    box_started = '0;
+    box_current = -1;
+    slots_used = 0;
+    foreach (fill[box])
+      fill[box] = '{0, 0, '0, '0, 1'b0, 1'b0};
+    return flags;
+  endfunction
+
+  function automatic logic [4:0] flags_of_beat(beat_t beat);
+    logic [4:0] flags = '0;
+    int box = beat.box;
+    logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
+    if (beat.valid == 2'b00)
+      return flags;
+    if (!entry[31]) begin
+      flags[ERR_BOX_DISABLED] = 1'b1;
+    end else if (box_started[box] && box != box_current) begin
+      flags[ERR_BOX_REPEAT] = 1'b1;
+      fill[box].repeated = 1'b1;
+    end else begin
+      box_started[box] = 1'b1;
+      box_current = box;
+      for (int k = 0; k < 2; k++) begin
+        logic [13:0] key = beat.data[64 * k + 39 +: 14];
+        if (!beat.valid[k])
+          continue;
+        if (slots_used == 1024) begin
+          flags[ERR_SHELL_OVERFLOW] = 1'b1;
+          continue;
+        end
+        if (fill[box].count == 0) begin
+          fill[box].base = slots_used;
+          fill[box].first_key = key;
+        end else if (key < fill[box].last_key) begin
+          fill[box].order = 1'b1;
+          flags[ERR_KEY_ORDER] = 1'b1;
+        end
+        fill[box].last_key = key;
+        fill[box].count++;
+        slot_keys[slots_used] = key;
+        slots_used++;
+      end
+    end
+    return flags;
+  endfunction
+
+  function automatic logic [31:0] fill_word(int box);
+    return {2'b00, fill[box].repeated, fill[box].order, 1'b0, 11'(fill[box].count), 6'h0, 10'(fill[box].base)};
+  endfunction
+
+  function automatic logic [31:0] keys_word(int box);
+    return {2'b00, fill[box].last_key, 2'b00, fill[box].first_key};
+  endfunction
+
+  // VISITS OF THE FILL
+  // The visits that the fill fields, the shadow's configuration and the
+  // case's home atoms give, by the rules that the vectors follow.
+  visit_t fill_visits[$];
+
+  function automatic int box_distance(logic [38:0] home, logic [31:0] entry);
+    int distance = 0;
+    for (int axis = 0; axis < 3; axis++) begin
+      int coord = int'($signed(home[13 * axis +: 13]));
+      int low = 2048 * int'($signed(entry[2 * axis +: 2]));
+      if (low - coord > 0)
+        distance += low - coord;
+      else if (coord - low - 2047 > 0)
+        distance += coord - low - 2047;
+    end
+    return distance;
+  endfunction
+
+  function automatic void find_visits();
+    fill_visits.delete();
+    for (int group = 0; group < case_home_count; group += rows)
+      for (int box = 0; box < 32; box++) begin
+        logic [31:0] entry = shadow_value(REG_BOX_CFG + 12'(16 * box));
+        int limit = 0;
+        visit_t visit;
+        if (!entry[31] || fill[box].count == 0)
+          continue;
+        for (int row = group; row < group + rows && row < case_home_count; row++)
+          if (box_distance(case_homes[row], entry) > limit)
+            limit = box_distance(case_homes[row], entry);
+        if (int'(fill[box].first_key) > limit && !fill[box].order)
+          continue;
+        visit.box = box;
+        visit.base = fill[box].base;
+        visit.words = (fill[box].count + 3) / 4;
+        visit.reads = visit.words;
+        visit.key_ended = !fill[box].order && int'(fill[box].last_key) > limit;
+        if (visit.key_ended)
+          for (int slot = 0; slot < fill[box].count; slot++)
+            if (int'(slot_keys[fill[box].base + slot]) > limit) begin
+              visit.reads = slot / 4 + 1;
+              break;
+            end
+        fill_visits.push_back(visit);
+      end
+  endfunction
+
+  task automatic check_visits(string what);
+    find_visits();
+    if (fill_visits.size() != case_visits.size())
+      fail($sformatf("case %s: the bench finds %0d visits %s, the vectors %0d", step_name, fill_visits.size(), what,
+                     case_visits.size()));
+    foreach (case_visits[i])
+      if (fill_visits[i].box != case_visits[i].box || fill_visits[i].base != case_visits[i].base ||
+          fill_visits[i].words != case_visits[i].words || fill_visits[i].reads != case_visits[i].reads ||
+          fill_visits[i].key_ended != case_visits[i].key_ended)
+        fail($sformatf("case %s: visit %0d %s is box %0d slot %0d words %0d reads %0d key end %0d, in the vectors box %0d slot %0d words %0d reads %0d key end %0d",
+                       step_name, i, what, fill_visits[i].box, fill_visits[i].base, fill_visits[i].words,
+                       fill_visits[i].reads, fill_visits[i].key_ended, case_visits[i].box, case_visits[i].base,
+                       case_visits[i].words, case_visits[i].reads, case_visits[i].key_ended));
+  endtask
+
+  // Replaces the expected value of a register in the case's checks.
+  function automatic void set_case_check(logic [11:0] addr, logic [31:0] value);
+    foreach (case_checks[i])
+      if (case_checks[i].addr == addr)
+        case_checks[i].value = value;
+  endfunction
+
   // SHELL READS
   // The reads are seen only when a probe of the shell banks is compiled in,
   // which the sign-off build never has, so without it these checks stay idle.
@@ -928,6 +1113,7 @@
     reg_check(REG_TESTS_ISSUED, 32'h0, '1, what);
     reg_check(REG_SWEEP_CYCLES, 32'h0, '1, what);
     reg_check(REG_PAIRS_OUT, 32'h0, '1, what);
+    reg_check(REG_REVISION, REVISION, '1, what);
     for (int box = 0; box < 32; box += 5) begin
       reg_check(REG_BOX_CFG + 12'(16 * box), 32'h0, '1, what);
       reg_check(REG_BOX_FILL + 12'(16 * box), 32'h0, '1, what);
@@ -982,6 +1168,129 @@
     shadow[addr] = data;
   endtask
 
+  // TIMED ACCESSES
+  // An access is performed at the fifth rising clk edge after the hclk edge
+  // that ends the first cycle of its data phase, the data edge. A timed
+  // access is issued at an hclk edge with the bus idle, so its data edge
+  // comes two hclk periods later. Phases that put a clk edge within 50 ps of
+  // the data edge are skipped, since the simulator would order those two.
+  localparam int PERFORM_EDGE = 5;
+  localparam int FLAG_EDGES = 3;        // from the edge that samples a beat to the edge that sets its flags
+
+  longint data_edge_ps = 0;
+  longint data_rise_ps = 0;             // first rising clk edge after the data edge
+
+  task automatic timed_push(logic write, logic [11:0] addr, logic [31:0] wdata, output int id);
+    if (ahb_queue.size() != 0 || address_busy || data_busy)
+      fail("timed access issued with the bus busy");
+    forever begin
+      @(posedge hclk);
+      data_edge_ps = now_ps() + 2 * HCLK_PERIOD_PS;
+      data_rise_ps = clk_rise_ps + ((data_edge_ps - clk_rise_ps) / period_ps + 1) * period_ps;
+      if (data_rise_ps - data_edge_ps >= 50 && data_edge_ps - (data_rise_ps - period_ps) >= 50)
+        break;
+    end
+    id = ahb_push(write, addr, wdata);
+  endtask
+
+  // Rising clk edge n after the data edge, counting from 1.
+  function automatic longint edge_after_data(int n);
+    return data_rise_ps + (n - 1) * period_ps;
+  endfunction
+
+  task automatic check_data_edge(int id);
+    hclk_cycles(2);
+    if (now_ps() != data_edge_ps || !data_busy || data_request.id != id || data_waits > 1)
+      fail($sformatf("timed access %0d is not in the first cycle of its data phase at %0d ps", id, data_edge_ps));
+  endtask
+
+  // START issued as a timed access, which also checks the edge from which the
+  // other timed accesses are counted: home_ready rises one edge after START is
+  // performed.
+  task automatic timed_start();
+    int id;
+    open_step();
+    start_cycle = cycle;
+    timed_push(1'b1, REG_CTRL, 32'h1, id);
+    check_data_edge(id);
+    expect_response(id, RESP_OKAY, "timed START");
+    clk_cycles(4);
+    if (!home_ready_seen || home_ready_rise_ps != edge_after_data(PERFORM_EDGE + 1))
+      fail($sformatf("home_ready rose at %0d ps, not at the edge after the one that performs START (%0d ps)",
+                     home_ready_rise_ps, edge_after_data(PERFORM_EDGE)));
+  endtask
+
+  // ERROR FLAGS
+  logic [4:0] errors_held = '0;         // what ERRORS holds by the bench's count
+
+  task automatic wait_import_idle();
+    int cycles = 0;
+    while (beat_queue.size() != 0 || import_credits != 4 || timed_armed) begin
+      @(posedge clk);
+      cycles++;
+      if (cycles > 20000)
+        fail($sformatf("import never went idle, %0d beats queued and %0d credits held", beat_queue.size(),
+                       import_credits));
+    end
+    clk_cycles(8);
+  endtask
+
+  task automatic queue_beat(beat_t beat);
+    errors_held |= flags_of_beat(beat);
+    beat_queue.push_back(beat);
+  endtask
+
+  task automatic send_beat(beat_t beat, string what);
+    queue_beat(beat);
+    wait_import_idle();
+    reg_check(REG_ERRORS, 32'(errors_held), '1, what);
+  endtask
+
+  task automatic clear_errors(logic [31:0] data, string what);
+    reg_write(REG_ERRORS, data);
+    errors_held &= ~data[4:0];
+    reg_check(REG_ERRORS, 32'(errors_held), '1, what);
+  endtask
+
+  // A clear with a beat sampled at the given edge after its data edge. The
+  // beat sampled at edge 2 sets its flags at the edge that performs the clear.
+  task automatic meet(logic [31:0] data, beat_t beat, int beat_edge, string what);
+    logic [4:0] flags;
+    int id;
+    wait_import_idle();
+    flags = flags_of_beat(beat);
+    if (beat_edge + FLAG_EDGES < PERFORM_EDGE)
+      errors_held = (errors_held | flags) & ~data[4:0];
+    else
+      errors_held = (errors_held & ~data[4:0]) | flags;
+    timed_push(1'b1, REG_ERRORS, data, id);
+    timed_beat = beat;
+    timed_rise_ps = edge_after_data(beat_edge);
+    timed_armed = 1'b1;
+    check_data_edge(id);
+    expect_response(id, RESP_OKAY, {what, ", clear"});
+    wait_import_idle();
+    reg_check(REG_ERRORS, 32'(errors_held), '1,
+              $sformatf("%s, beat sampled %0d edges after the data edge of a clear of 0x%08h", what, beat_edge, data));
+  endtask
+
+  function automatic logic [63:0] shell_record(int key, int index);
+    return {11'(index), 14'(key), 13'd1000, 13'd1500, 13'd100};
+  endfunction
+
+  function automatic beat_t make_beat(int box, int key0, int key1, logic [1:0] valid = 2'b11, logic last = 1'b0);
+    beat_t beat;
+    beat.box = 5'(box);
+    beat.last = last;
+    beat.valid = valid;
+    beat.data = {shell_record(key1, 2 * key1 + 1), shell_record(key0, 2 * key0)};
+    return beat;
+  endfunction
+
+  task automatic check_phase(logic [1:0] phase, string what);
+    reg_check(REG_STATUS, 32'(phase), 32'h0000_0013, what);
+  endtask
+
   task automatic report_throughput(bit figures);
     logic [31:0] tests;
     logic [31:0] sweep_cycles;
@@ -1106,6 +1415,10 @@
     read_id = ahb_push(1'b0, REG_ID);
     expect_reset_error(write_id, "write in compute reset");
     expect_reset_error(read_id, "read in compute reset");
+    read_id = ahb_push(1'b0, REG_REVISION);
+    write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
+    expect_reset_error(read_id, "REVISION read in compute reset");
+    expect_reset_error(write_id, "clear of ERRORS in compute reset");
     reg_write(REG_HOME_COUNT, 32'h8, RESP_ERROR);
     clk_cycles(4);
     import_gap_pct = 0;
@@ -1156,6 +1469,25 @@
     end
     wait_credits_home();
 
+    // REVISION AND A CLEAR FIRST
+    // The first access after the release reads REVISION or clears ERRORS, in
+    // turn, and the other follows.
+    for (int pulse = 0; pulse < 6; pulse++) begin
+      clk_cycles(pulse + 1);
+      compute_reset(4 + pulse % 3, 0);
+      if (pulse % 2 == 0) begin
+        read_id = ahb_push(1'b0, REG_REVISION);
+        write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
+      end else begin
+        write_id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
+        read_id = ahb_push(1'b0, REG_REVISION);
+      end
+      expect_read(read_id, REVISION, $sformatf("REVISION after a compute reset of %0d cycles", 4 + pulse % 3));
+      expect_response(write_id, RESP_OKAY, $sformatf("clear after a compute reset of %0d cycles", 4 + pulse % 3));
+    end
+    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after clears in the first cycle");
+    wait_credits_home();
+
     // AFTER ODD AND EVEN ACCESS COUNTS
     for (int parity = 0; parity < 2; parity++) begin
       access_parity(parity);
@@ -1266,6 +1598,45 @@
     reg_check(REG_STATUS, 32'h10, 32'h0000_001F, "STATUS after a waiting START");
     home_window = 1'b0;
 
+    // A CLEAR WAITING
+    // A beat of the disabled box 0 sets BOX_DISABLED in the import. The clear
+    // that waits at the reset is performed at most once, so a read in the
+    // first cycle after it finds the flag or not, and a flag set later stays.
+    for (int parity = 0; parity < 2; parity++) begin
+      beat_t disabled = make_beat(0, 7, 8);
+      int clear_id;
+      load_case(2);
+      configure();
+      open_step();
+      reg_write(REG_CTRL, 32'h1);
+      errors_held = flags_at_start();
+      send_beat(disabled, "ERRORS after a beat of a disabled box");
+      access_parity(parity);
+      id = ahb_push(1'b1, REG_ERRORS, 32'h10);
+      wait_data_phase(id);
+      fabric_reset(3);
+      ahb_wait(id, resp, data);
+      if (resp != RESP_ABANDONED)
+        fail("clear waiting at the fabric reset was not abandoned by the bench");
+      id = ahb_push(1'b0, REG_ERRORS);
+      clear_id = ahb_push(1'b1, REG_ERRORS, 32'h10);
+      ahb_wait(id, resp, data);
+      if (resp != RESP_OKAY || (data !== 32'h0 && data !== 32'h10))
+        fail($sformatf("ERRORS read in the first cycle after a fabric reset: %s 0x%08h", resp_name(resp), data));
+      note($sformatf("clear waiting at a fabric reset, parity %0d: ERRORS 0x%02h after it", parity, data));
+      expect_response(clear_id, RESP_OKAY, "clear in the first cycle after a fabric reset");
+      errors_held = '0;
+      reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after a clear in the first cycle after a fabric reset");
+      send_beat(disabled, "ERRORS after a beat of a disabled box, after the reset");
+      clear_errors(32'h10, "ERRORS after a clear");
+      beat_queue.push_back(case_beats[0]);
+      wait_last_word();
+      clk_cycles(50);
+      reg_check(REG_STATUS, 32'h10, 32'h0000_001F,
+                $sformatf("STATUS after a clear waiting at a fabric reset, parity %0d", parity));
+      home_window = 1'b0;
+    end
+
     run_step(0);
   endtask
 
@@ -1286,6 +1657,8 @@
     expect_response(id, RESP_ERROR, "write in the first cycle after hresetn, rst_n still low");
     id = ahb_push(1'b0, REG_STATUS);
     expect_response(id, RESP_ERROR, "read with rst_n still low");
+    id = ahb_push(1'b0, REG_REVISION);
+    expect_response(id, RESP_ERROR, "REVISION read with rst_n still low");
     clk_cycles(10);
     compute_reset_release(0);
     @(posedge hclk);
@@ -1310,28 +1683,45 @@
     // Each reset is held for its shortest time, and the other is released
     // from two hclk cycles before to two after it.
     for (int gap = -2; gap <= 2; gap++) begin
-      @(posedge hclk);
-      fabric_hold = 1'b1;
-      compute_reset_assert();
-      clk_cycles(4);
-      if (gap < 0) begin
-        hclk_cycles(2);
-        fabric_hold = 1'b0;
-        hclk_cycles(-gap);
-      end
-      compute_reset_release(0);
-      if (gap >= 0) begin
-        hclk_cycles(gap);
-        @(posedge hclk);
-        fabric_hold = 1'b0;
-      end
+      both_resets(gap);
       first_cycle_write(REG_CUTOFF, 32'h0E0 + gap, $sformatf("after both resets, hresetn released %0d hclk cycles after rst_n", gap));
       wait_credits_home();
     end
 
+    // REVISION AND A CLEAR FIRST
+    for (int gap = -2; gap <= 2; gap += 4) begin
+      int read_id;
+      both_resets(gap);
+      read_id = ahb_push(1'b0, REG_REVISION);
+      id = ahb_push(1'b1, REG_ERRORS, 32'h1F);
+      expect_read(read_id, REVISION, $sformatf("REVISION after both resets, hresetn released %0d hclk cycles after rst_n",
+                                               gap));
+      expect_response(id, RESP_OKAY, $sformatf("clear after both resets, hresetn released %0d hclk cycles after rst_n",
+                                               gap));
+      wait_credits_home();
+    end
+
     run_step(0);
   endtask
 
+  task automatic both_resets(int gap);
+    @(posedge hclk);
+    fabric_hold = 1'b1;
+    compute_reset_assert();
+    clk_cycles(4);
+    if (gap < 0) begin
+      hclk_cycles(2);
+      fabric_hold = 1'b0;
+      hclk_cycles(-gap);
+    end
+    compute_reset_release(0);
+    if (gap >= 0) begin
+      hclk_cycles(gap);
+      @(posedge hclk);
+      fabric_hold = 1'b0;
+    end
+  endtask
+
   task automatic test_ahb();
     int ids[$];
     int id;
@@ -1383,7 +1773,7 @@
 
     // UNMAPPED ADDRESSES
     begin
-      logic [11:0] holes[9] = '{12'h01C, 12'h02C, 12'h030, 12'h0FC, 12'h10C, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC};
+      logic [11:0] holes[8] = '{12'h01C, 12'h030, 12'h0FC, 12'h10C, 12'h2FC, 12'h300, 12'h7F0, 12'hFFC};
       foreach (holes[i]) begin
         reg_read(holes[i], value, RESP_ERROR);
         reg_write(holes[i], 32'hFFFF_FFFF, RESP_ERROR);
@@ -1399,15 +1789,37 @@
     reg_write(REG_CUTOFF + 12'h2, 32'h111, RESP_ERROR);
     reg_read(REG_CUTOFF + 12'h3, value, RESP_ERROR);
     reg_check(REG_CUTOFF, 32'h5A5, '1, "CUTOFF after refused writes");
+    begin
+      logic [11:0] both[2] = '{REG_ERRORS, REG_REVISION};
+      foreach (both[i]) begin
+        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd0);
+        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd1);
+        reg_write(both[i], 32'h1F, RESP_ERROR, 3'd3);
+        reg_read(both[i], value, RESP_ERROR, 3'd0);
+        reg_read(both[i], value, RESP_ERROR, 3'd1);
+        for (int offset = 1; offset < 4; offset++) begin
+          reg_write(both[i] + 12'(offset), 32'h1F, RESP_ERROR);
+          reg_read(both[i] + 12'(offset), value, RESP_ERROR);
+        end
+      end
+    end
+    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after refused accesses");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION after refused accesses");
+
+    // ERRORS AND REVISION
+    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
+    reg_write(REG_ERRORS, 32'h0);
+    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after word writes");
 
     // READ-ONLY REGISTERS
     begin
-      logic [11:0] fixed[8] = '{REG_ID, REG_STATUS, REG_ERRORS, REG_TESTS_ISSUED, REG_SWEEP_CYCLES,
+      logic [11:0] fixed[8] = '{REG_ID, REG_STATUS, REG_REVISION, REG_TESTS_ISSUED, REG_SWEEP_CYCLES,
                                 REG_PAIRS_OUT, REG_BOX_FILL + 12'h030, REG_BOX_KEYS + 12'h030};
       foreach (fixed[i])
         reg_write(fixed[i], 32'h0000_0001, RESP_ERROR);
     end
     reg_check(REG_ID, {ID_TAG, 8'(rows)}, '1, "ID after a refused write");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION after a refused write");
     reg_check(REG_STATUS, 32'h0, 32'h07FF_001F, "STATUS after a refused write");
     reg_check(REG_BOX_FILL + 12'h030, 32'h0, '1, "BOX_FILL[3] after a refused write");
 
@@ -1462,6 +1874,8 @@
     reg_write(REG_BOX_CFG, 32'h8000_0100, RESP_ERROR);
     reg_write(REG_CTRL, 32'h1, RESP_ERROR);
     reg_write(REG_CTRL, 32'h0, RESP_OKAY);
+    reg_write(REG_ERRORS, 32'h1F, RESP_OKAY);
+    reg_check(REG_REVISION, REVISION, '1, "REVISION in the load phase");
     reg_check(REG_STATUS, 32'h1, 32'h0000_0073, "STATUS in the load phase");
     foreach (case_beats[i])
       beat_queue.push_back(case_beats[i]);
@@ -1485,6 +1899,358 @@
     reg_check(REG_CUTOFF, 32'h042, '1, "CUTOFF written after the timestep");
   endtask
 
+  // The bench's flags and fill fields of each case must equal the vectors'.
+  // The import then stops after each of the first four beats that set a
+  // flag, and ERRORS is read and the value read written back, so the same
+  // cause must set the flag again at its next beat. With equal node IDs a
+  // clear follows START at once and removes NODE_EQUAL for the timestep.
+  task automatic run_step_with_clears(int index);
+    logic [4:0] flags[$];
+    logic [4:0] total;
+    int pauses[$];
+    int from = 0;
+    int start_id;
+    int clear_id;
+    load_case(index);
+    configure();
+
+    // FLAGS OF EACH BEAT
+    total = flags_at_start();
+    errors_held = total;
+    foreach (case_beats[i]) begin
+      flags.push_back(flags_of_beat(case_beats[i]));
+      total |= flags[i];
+    end
+    foreach (case_checks[i]) begin
+      logic [11:0] addr = case_checks[i].addr;
+      logic [31:0] expected;
+      if (addr == REG_ERRORS)
+        expected = 32'(total);
+      else if (addr >= REG_BOX_CFG && addr[3:0] == 4'h4)
+        expected = fill_word((addr - REG_BOX_CFG) >> 4);
+      else if (addr >= REG_BOX_CFG && addr[3:0] == 4'h8)
+        expected = keys_word((addr - REG_BOX_CFG) >> 4);
+      else
+        continue;
+      if (expected !== case_checks[i].value)
+        fail($sformatf("case %s: the bench's ingest gives 0x%08h for register 0x%03h, the vectors 0x%08h",
+                       step_name, expected, addr, case_checks[i].value));
+    end
+    check_visits("of the vectors' beats");
+    for (int i = 0; i + 1 < flags.size() && pauses.size() < 4; i++)
+      if (flags[i] != '0)
+        pauses.push_back(i);
+    note($sformatf("case %s: ERRORS 0x%02h, %0d clears in the import", step_name, total, pauses.size()));
+
+    // START, AND A CLEAR OF NODE_EQUAL
+    open_step();
+    start_cycle = cycle;
+    if (errors_held[ERR_NODE_EQUAL]) begin
+      start_id = ahb_push(1'b1, REG_CTRL, 32'h1);
+      clear_id = ahb_push(1'b1, REG_ERRORS, 32'h1 << ERR_NODE_EQUAL);
+      expect_response(start_id, RESP_OKAY, {"case ", step_name, ": START"});
+      expect_response(clear_id, RESP_OKAY, {"case ", step_name, ": clear of NODE_EQUAL right behind START"});
+      errors_held = '0;
+    end else begin
+      reg_write(REG_CTRL, 32'h1);
+    end
+    reg_check(REG_ERRORS, 32'(errors_held), '1, {"case ", step_name, " after START"});
+    foreach (case_homes[i])
+      home_queue.push_back(case_homes[i]);
+
+    // IMPORT WITH CLEARS
+    foreach (pauses[p]) begin
+      for (int i = from; i <= pauses[p]; i++) begin
+        errors_held |= flags[i];
+        beat_queue.push_back(case_beats[i]);
+      end
+      from = pauses[p] + 1;
+      wait_import_idle();
+      reg_check(REG_ERRORS, 32'(errors_held), '1, $sformatf("case %s: ERRORS after beat %0d", step_name, pauses[p]));
+      reg_write(REG_ERRORS, 32'(errors_held));
+      errors_held = '0;
+      reg_check(REG_ERRORS, 32'h0, '1, $sformatf("case %s: ERRORS after the clear at beat %0d", step_name, pauses[p]));
+    end
+    for (int i = from; i < case_beats.size(); i++) begin
+      errors_held |= flags[i];
+      beat_queue.push_back(case_beats[i]);
+    end
+    set_case_check(REG_ERRORS, 32'(errors_held));
+    wait_last_word();
+    check_step();
+  endtask
+
+  // A case with equal node IDs also runs once without clears, so that its
+  // NODE_EQUAL is seen.
+  task automatic test_errors();
+    power_up();
+    for (int i = 0; i < case_start.size(); i++) begin
+      load_case(i);
+      foreach (case_checks[k])
+        if (case_checks[k].addr == REG_ERRORS && case_checks[k].value[ERR_NODE_EQUAL])
+          run_step(i);
+      run_step_with_clears(i);
+    end
+  endtask
+
+  // Accesses in the load phase that must leave ERRORS as it is.
+  task automatic refused_accesses(string what);
+    logic [31:0] value;
+    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd0);
+    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd1);
+    reg_write(REG_ERRORS, 32'h1F, RESP_ERROR, 3'd3);
+    reg_write(REG_ERRORS + 12'h1, 32'h1F, RESP_ERROR);
+    reg_write(REG_ERRORS + 12'h2, 32'h1F, RESP_ERROR);
+    reg_write(REG_ERRORS + 12'h3, 32'h1F, RESP_ERROR);
+    reg_read(REG_ERRORS, value, RESP_ERROR, 3'd0);
+    reg_read(REG_ERRORS + 12'h2, value, RESP_ERROR);
+    reg_write(REG_REVISION, 32'h1F, RESP_ERROR);
+    reg_write(REG_REVISION, 32'h1F, RESP_ERROR, 3'd0);
+    reg_write(REG_REVISION + 12'h1, 32'h1F, RESP_ERROR);
+    reg_write(REG_CUTOFF, 32'h1F, RESP_ERROR);
+    reg_write(REG_CTRL, 32'h0);
+    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS after refused accesses ", what});
+    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS read twice ", what});
+    reg_write(REG_ERRORS, 32'h0);
+    reg_write(REG_ERRORS, 32'hFFFF_FFE0);
+    reg_check(REG_ERRORS, 32'(errors_held), '1, {"ERRORS after writes with bits 4:0 clear ", what});
+  endtask
+
+  // A timestep of bench-made beats meets a clear of each flag with a beat that
+  // sets it one edge early, on time and one edge late, and clears in every
+  // phase. Boxes 12 (west, node ID equal to NODE_ID) and 10 (south) are
+  // enabled, box 9 is disabled. CUTOFF 0 leaves no hit. Then the vectors'
+  // small timestep runs with beats of a disabled box between its own, and
+  // clears in its import.
+  task automatic test_errors_clear();
+    localparam int WEST_BOX = 12;
+    localparam int SOUTH_BOX = 10;
+    localparam int DISABLED_BOX = 9;
+    logic [31:0] value;
+    beat_t disabled;
+    beat_t west;
+    beat_t south;
+    int ids[$];
+    int resp;
+    credit_budget = 0;
+    power_up();
+
+    // REVISION
+    reg_check(REG_REVISION, REVISION, '1, "REVISION after an OKAY read of ID");
+    reg_read(REG_REVISION, value, RESP_ERROR, 3'd0);
+    reg_read(REG_REVISION, value, RESP_ERROR, 3'd1);
+    reg_read(REG_REVISION + 12'h2, value, RESP_ERROR);
+    reg_write(REG_REVISION, 32'h0, RESP_ERROR);
+    reg_write(REG_REVISION, 32'h1, RESP_ERROR);
+    reg_check(REG_REVISION, REVISION, '1, "REVISION after refused writes");
+
+    // IN IDLE WITH NO FLAG SET
+    reg_write(REG_ERRORS, 32'hFFFF_FFFF);
+    reg_write(REG_ERRORS, 32'h0);
+    reg_check(REG_ERRORS, 32'h0, '1, "ERRORS after clears in idle");
+
+    // TIMESTEP OF BENCH-MADE BEATS
+    step_name = "meet";
+    config_write(REG_CUTOFF, 32'h0);
+    config_write(REG_NODE_ID, 32'd50);
+    config_write(REG_HOME_COUNT, 32'(3 * rows));
+    config_write(REG_BOX_CFG + 12'(16 * WEST_BOX), 32'h8000_3203);
+    config_write(REG_BOX_CFG + 12'(16 * SOUTH_BOX), 32'h8000_3D0C);
+    config_write(REG_BOX_CFG + 12'(16 * DISABLED_BOX), 32'h0000_4A0F);
+    case_home_count = 3 * rows;
+    case_homes.delete();
+    for (int i = 0; i < case_home_count; i++)
+      case_homes.push_back({13'd1000, 13'd1500, 13'(100 + i)});
+    case_words.delete();
+    case_words.push_back(64'h8000_0000_0000_0000);
+    case_visits.delete();
+    case_checks.delete();
+    disabled = make_beat(DISABLED_BOX, 300, 301);
+    west = make_beat(WEST_BOX, 200, 100);
+    errors_held = flags_at_start();
+    timed_start();
+    reg_check(REG_ERRORS, 32'(errors_held), '1, "ERRORS after START, with NODE_ID on an enabled entry");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION in the load phase");
+
+    // BOX_DISABLED
+    send_beat(disabled, "ERRORS after a beat of a disabled box");
+    meet(32'h10, disabled, 1, "BOX_DISABLED early");
+    meet(32'hFFFF_FFF0, disabled, 2, "BOX_DISABLED on time");
+    meet(32'h10, disabled, 3, "BOX_DISABLED late");
+
+    // KEY_ORDER
+    send_beat(west, "ERRORS after a key lower than its predecessor");
+    meet(32'h02, west, 1, "KEY_ORDER early");
+    meet(32'h02, west, 2, "KEY_ORDER on time");
+    meet(32'hFFFF_FFE2, west, 3, "KEY_ORDER late");
+
+    // ONE FLAG CLEARED AS ANOTHER IS SET
+    clear_errors(32'h02, "ERRORS after a clear of KEY_ORDER");
+    meet(32'h10, west, 2, "KEY_ORDER set as BOX_DISABLED is cleared");
+    meet(32'h02, disabled, 2, "BOX_DISABLED set as KEY_ORDER is cleared");
+
+    // BOX_REPEAT
+    south = make_beat(SOUTH_BOX, 10, 20);
+    send_beat(south, "ERRORS after the first beat of the south box");
+    send_beat(west, "ERRORS after the west box came back");
+    meet(32'h01, west, 1, "BOX_REPEAT early");
+    meet(32'h01, west, 2, "BOX_REPEAT on time");
+    meet(32'h01, west, 3, "BOX_REPEAT late");
+
+    // REFUSED ACCESSES, THEN EACH FLAG ALONE
+    send_beat(make_beat(SOUTH_BOX, 30, 25), "ERRORS after a key order error in the south box");
+    refused_accesses("with every flag but SHELL_OVERFLOW set");
+    for (int bit_index = 0; bit_index < 5; bit_index++)
+      clear_errors(32'h1 << bit_index, $sformatf("ERRORS after a clear of bit %0d alone", bit_index));
+
+    // SETS THAT NO READ SHOWED
+    reg_read(REG_ERRORS, value);
+    queue_beat(disabled);
+    wait_import_idle();
+    clear_errors(value, "ERRORS after the value read before a set was written back");
+    queue_beat(disabled);
+    wait_import_idle();
+    clear_errors(32'h1F, "ERRORS after a clear of a set that no read showed");
+
+    // FULL SHELL
+    for (int key = 30; slots_used < 1024; key += 2)
+      queue_beat(make_beat(SOUTH_BOX, key, key + 1));
+    wait_import_idle();
+    reg_check(REG_STATUS, 32'h0400_0001, 32'h07FF_0073, "STATUS with the shell full");
+    south = make_beat(SOUTH_BOX, 2000, 2001);
+    send_beat(south, "ERRORS after a beat at the full shell");
+    meet(32'h04, south, 1, "SHELL_OVERFLOW early");
+    meet(32'h04, south, 2, "SHELL_OVERFLOW on time");
+    meet(32'h04, south, 3, "SHELL_OVERFLOW late");
+    clear_errors(32'h04, "ERRORS after a clear of SHELL_OVERFLOW");
+    send_beat(make_beat(SOUTH_BOX, 5, 1), "ERRORS after lower keys past the full shell");
+    send_beat(disabled, "ERRORS after a beat of the disabled box");
+    send_beat(west, "ERRORS after a beat of the repeated box");
+    refused_accesses("with SHELL_OVERFLOW set");
+
+    // A SET LONG AFTER A CLEAR
+    clear_errors(32'h10, "ERRORS after a clear of BOX_DISABLED");
+    clk_cycles(100);
+    send_beat(disabled, "ERRORS after a beat of the disabled box, 100 cycles after a clear");
+
+    // FABRIC RESET
+    // The flags stay, and a beat in the reset sets its flag.
+    clear_errors(32'h10, "ERRORS after a clear of BOX_DISABLED");
+    @(posedge hclk);
+    fabric_hold = 1'b1;
+    queue_beat(disabled);
+    hclk_cycles(4);
+    fabric_hold = 1'b0;
+    expect_read(ahb_push(1'b0, REG_ERRORS), 32'(errors_held), "ERRORS in the first cycle after a fabric reset");
+
+    // SWEEP
+    // The shell reads follow the visits of the fill that the beats left.
+    queue_beat(make_beat(SOUTH_BOX, 0, 0, 2'b00, 1'b1));
+    find_visits();
+    step_visits = fill_visits;
+    foreach (case_homes[i])
+      home_queue.push_back(case_homes[i]);
+    for (int polls = 0; polls < 500; polls++) begin
+      reg_read(REG_STATUS, value);
+      if (value[1:0] != 2'd1)
+        break;
+    end
+    if (value[1:0] != 2'd2)
+      fail($sformatf("STATUS 0x%08h after the load, not in the sweep", value));
+    clear_errors(32'h04, "ERRORS after a clear in the sweep");
+    check_phase(2'd2, "STATUS after a clear in the sweep");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION in the sweep");
+
+    // DRAIN
+    wait_drain();
+    clear_errors(32'h01, "ERRORS after a clear in the drain");
+    check_phase(2'd3, "STATUS after a clear in the drain");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION in the drain");
+    credit_budget = 1;
+    wait_last_word();
+
+    // CHECKS OF THE TIMESTEP
+    case_checks.push_back('{REG_ERRORS, '1, 32'(errors_held)});
+    case_checks.push_back('{REG_STATUS, 32'h07FF_0013, 32'h0400_0010});
+    case_checks.push_back('{REG_PAIRS_OUT, '1, 32'h0});
+    foreach (fill[box]) begin
+      case_checks.push_back('{REG_BOX_FILL + 12'(16 * box), '1, fill_word(box)});
+      case_checks.push_back('{REG_BOX_KEYS + 12'(16 * box), '1, keys_word(box)});
+    end
+    check_step();
+
+    // IDLE
+    clear_errors(32'h10, "ERRORS after a clear in idle");
+    reg_check(REG_REVISION, REVISION, '1, "REVISION in idle");
+
+    // HITS, WITH CLEARS IN THE IMPORT
+    // Box 0 is enabled with NODE_ID, without beats, so NODE_EQUAL is set and
+    // the pairs stay those of the vectors. Box 1 is disabled.
+    credit_budget = -1;
+    load_case(0);
+    configure();
+    value = shadow_value(REG_NODE_ID);
+    config_write(REG_BOX_CFG, {1'b1, 15'h0, value[7:0], 8'h00});
+    set_case_check(REG_BOX_CFG, shadow_value(REG_BOX_CFG));
+    disabled = make_beat(1, 40, 41, 2'b01);
+    errors_held = flags_at_start();
+    open_step();
+    start_cycle = cycle;
+    ids.push_back(ahb_push(1'b1, REG_CTRL, 32'h1));
+    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h17));
+    expect_response(ids[0], RESP_OKAY, "START");
+    expect_response(ids[1], RESP_OKAY, "clear of every flag but NODE_EQUAL right behind START");
+    ids.delete();
+    errors_held &= ~5'h17;
+    reg_check(REG_ERRORS, 32'(errors_held), '1, "ERRORS after START and a clear of the other flags");
+    foreach (case_homes[i])
+      home_queue.push_back(case_homes[i]);
+    for (int i = 0; i < case_beats.size(); i++) begin
+      if (i == case_beats.size() / 2) begin
+        queue_beat(disabled);
+        wait_import_idle();
+        reg_read(REG_ERRORS, value);
+        if (value !== 32'(errors_held))
+          fail($sformatf("ERRORS 0x%08h in the import, expected 0x%08h", value, errors_held));
+        ids.push_back(ahb_push(1'b1, REG_ERRORS, value));
+        ids.push_back(ahb_push(1'b0, REG_ERRORS));
+        expect_response(ids[0], RESP_OKAY, "clear of the value read");
+        expect_read(ids[1], 32'h0, "ERRORS read right behind a clear of the value read");
+        ids.delete();
+        errors_held = '0;
+      end
+      if (i == case_beats.size() - 1)
+        queue_beat(disabled);
+      queue_beat(case_beats[i]);
+    end
+    check_visits("with the beats of the disabled box");
+    set_case_check(REG_ERRORS, 32'(errors_held));
+    wait_last_word();
+    check_step();
+
+    // COMPUTE RESET WITH A CLEAR WAITING
+    // Either the reset or the clear removes the flag, and the first accesses
+    // after the release are performed once.
+    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h10));
+    wait_data_phase(ids[0]);
+    compute_reset_assert();
+    ahb_wait(ids[0], resp, value);
+    note($sformatf("clear waiting at a compute reset ended %s", resp_name(resp)));
+    if (resp == RESP_ABANDONED)
+      fail("clear waiting at the compute reset never ended");
+    ids.delete();
+    clk_cycles(12);
+    compute_reset_release(0);
+    @(posedge hclk);
+    ids.push_back(ahb_push(1'b0, REG_REVISION));
+    ids.push_back(ahb_push(1'b1, REG_ERRORS, 32'h1F));
+    ids.push_back(ahb_push(1'b0, REG_ERRORS));
+    expect_read(ids[0], REVISION, "REVISION in the first cycle after a compute reset");
+    expect_response(ids[1], RESP_OKAY, "clear after a compute reset");
+    expect_read(ids[2], 32'h0, "ERRORS after a compute reset");
+    wait_credits_home();
+  endtask
+
   // Case 1 follows case 0 with a box that sent atoms only in case 0.
   task automatic test_two_steps();
     int early;
@@ -1514,13 +2280,14 @@
   endtask
 
   // RUN
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
+  task automatic run_test();
     load_vectors();
     case (test_name)
       "workload": test_throughput(1'b1);
       "spatial": test_throughput(1'b0);
-      "directed", "full_shell", "errors", "limits": test_steps();
+      "directed", "full_shell", "limits": test_steps();
+      "errors": test_errors();
+      "errors_clear": test_errors_clear();
       "credits": test_credits();
       "reset_compute": test_reset_compute();
       "reset_fabric": test_reset_fabric();
@@ -1529,6 +2296,19 @@
       "two_steps": test_two_steps();
       default: fail($sformatf("no test named %s", test_name));
     endcase
+  endtask
+
+  // A run may do a second test after the first, from its own power-up, to
+  // keep the run count within the sign-off's limit.
+  initial begin
+    string second_test = "";
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", second_test));
+    run_test();
+    if (second_test != "") begin
+      test_name = second_test;
+      run_test();
+    end
     clk_cycles(20);
     if (failures == 0 && monitor_violations == 0) begin
       note($sformatf("%0d AHB accesses, %0d of them ERROR", monitor_accesses, monitor_errors));
