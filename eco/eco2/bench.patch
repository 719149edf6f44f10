--- a/tb/gyor_ipu_tb_pkg.sv
+++ b/tb/gyor_ipu_tb_pkg.sv
@@ -19,7 +19,8 @@
   localparam logic [11:0] REG_BOX_KEYS = 12'h108;
 
   localparam logic [23:0] ID_TAG = 24'h495055;
-  localparam logic [31:0] REVISION = 32'h1;
+  localparam logic [31:0] REVISION = 32'h2;
+  localparam logic [31:0] PAIR_WAITED = 32'h80;      // STATUS bit
 
   // ERROR FLAGS
   localparam int ERR_BOX_REPEAT = 0;
--- a/tb/gyor_ipu_tb.sv
+++ b/tb/gyor_ipu_tb.sv
@@ -439,14 +439,29 @@
   logic [63:0] held_word = '0;
   logic pair_checks = 1'b0;             // pair_data is defined once reset has acted
 
+  // The lowest count of credits given and not yet answered by a word, while a
+  // timestep is open. The block's counter can be lower only by the words that
+  // it has taken from the queue and not yet sent.
+  int credit_margin_low = 0;
+
+  // A timed credit is sampled by the block at the given rising edge after the
+  // edge that performs a timed START, and the edge of each word is kept.
+  longint start_rise_ps = 0;
+  int credit_edge = -1;
+  int credits_after = 0;                // then given one per cycle
+  int word_edges[$];
+
   always @(negedge clk) begin
     logic give;
+    logic timed;
+    timed = 1'b0;
     if (!partner_run) begin
       credits_given = 0;
       words_received = 0;
       give = 1'b0;
     end else begin
       if (pair_valid === 1'b1) begin
+        word_edges.push_back(int'((clk_rise_ps - start_rise_ps) / period_ps));
         if (words_received >= credits_given)
           fail($sformatf("pair word at cycle %0d without a credit (%0d credits given, %0d words taken)",
                          cycle, credits_given, words_received));
@@ -467,8 +482,17 @@
         fail($sformatf("pair_data changed to 0x%016h at cycle %0d while pair_valid was low",
                        pair_data, cycle));
       end
+      if (home_window && !last_word_seen && credits_given - words_received < credit_margin_low)
+        credit_margin_low = credits_given - words_received;
       give = credit_allow && credit_budget != 0 && rise_edges >= 8 &&
              credits_given - words_received < credit_limit;
+      if (credit_edge >= 0 && now_ps() + low_ps == start_rise_ps + longint'(credit_edge) * period_ps) begin
+        give = 1'b1;
+        credit_edge = -1;
+        timed = 1'b1;
+      end else if (credit_edge >= 0 && now_ps() + low_ps > start_rise_ps + longint'(credit_edge) * period_ps) begin
+        fail($sformatf("timed credit missed edge %0d after START", credit_edge));
+      end
     end
     pair_credit <= give;
     if (give) begin
@@ -476,6 +500,8 @@
       if (credit_budget > 0)
         credit_budget--;
     end
+    if (timed)
+      credit_budget = credits_after;
   end
 
   // RESET RULES
@@ -513,11 +539,14 @@
     return text;
   endfunction
 
-  // The clear run takes its small timestep from the bus run's vectors.
+  // The clear run takes its small timestep from the bus run's vectors, the
+  // wait flag run its timesteps from the credit run's.
   task automatic load_vectors();
     string path;
+    string file;
     logic [7:0] tag;
-    path = {"tests/cases/", test_name == "errors_clear" ? "ahb" : test_name, ".hex"};
+    file = test_name == "errors_clear" ? "ahb" : test_name == "pair_waited" ? "credits" : test_name;
+    path = {"tests/cases/", file, ".hex"};
     case_start.delete();
     case_name.delete();
     for (int i = 0; i < VECTOR_LINES; i++)
@@ -871,6 +900,8 @@
     shell_reads = 0;
     squashed_reads = 0;
     read_checks = 1'b1;
+    credit_margin_low = 32'h7FFF_FFFF;
+    word_edges.delete();
   endtask
 
   longint start_cycle = 0;
@@ -900,8 +931,7 @@
     end
   endtask
 
-  task automatic wait_idle();
-    logic [31:0] status;
+  task automatic wait_idle(output logic [31:0] status);
     for (int polls = 0; polls < 200; polls++) begin
       reg_read(REG_STATUS, status);
       if (status[1:0] == 2'd0 && status[4])
@@ -910,10 +940,22 @@
     fail($sformatf("case %s: STATUS 0x%08h, never back to idle with DONE", step_name, status));
   endtask
 
+  // Fewer words than this are taken from the pair queue and not yet sent, as
+  // the pair_waited run measures.
+  localparam int CREDITS_AHEAD = 16;
+
   task automatic check_step();
-    wait_idle();
+    logic [31:0] status;
+    wait_idle(status);
     if (expected_words.size() != 0)
       fail($sformatf("case %s: %0d pair words missing", step_name, expected_words.size()));
+
+    // NO WORD WAITED
+    // With this many credits ahead of the words the block's counter never
+    // reached zero, so PAIR_WAITED must be clear.
+    if (credit_margin_low >= CREDITS_AHEAD && (status & PAIR_WAITED) != 0)
+      fail($sformatf("case %s: STATUS 0x%08h has PAIR_WAITED set, with at least %0d credits ahead of the words",
+                     step_name, status, credit_margin_low));
     foreach (case_checks[i])
       reg_check(case_checks[i].addr, case_checks[i].value, case_checks[i].mask, {"case ", step_name});
     begin
@@ -1106,7 +1148,7 @@
   endtask
 
   task automatic check_cleared(string what);
-    reg_check(REG_STATUS, 32'h0, 32'h07FF_001F, what);
+    reg_check(REG_STATUS, 32'h0, 32'h07FF_009F, what);
     reg_check(REG_ERRORS, 32'h0, '1, what);
     reg_check(REG_NODE_ID, 32'h0, '1, what);
     reg_check(REG_HOME_COUNT, 32'h0, '1, what);
@@ -1207,11 +1249,13 @@
   // START issued as a timed access, which also checks the edge from which the
   // other timed accesses are counted: home_ready rises one edge after START is
   // performed.
-  task automatic timed_start();
+  task automatic timed_start(int credit_at = -1);
     int id;
     open_step();
     start_cycle = cycle;
     timed_push(1'b1, REG_CTRL, 32'h1, id);
+    start_rise_ps = edge_after_data(PERFORM_EDGE);
+    credit_edge = credit_at;
     check_data_edge(id);
     expect_response(id, RESP_OKAY, "timed START");
     clk_cycles(4);
@@ -1291,6 +1335,50 @@
     reg_check(REG_STATUS, 32'(phase), 32'h0000_0013, what);
   endtask
 
+  task automatic expect_status(int id, logic [31:0] expected, logic [31:0] mask, string what);
+    int resp;
+    logic [31:0] rdata;
+    ahb_wait(id, resp, rdata);
+    if (resp != RESP_OKAY || (rdata & mask) !== (expected & mask))
+      fail($sformatf("%s: expected OKAY with STATUS 0x%08h (mask 0x%08h), got %s 0x%08h", what, expected & mask, mask,
+                     resp_name(resp), rdata));
+  endtask
+
+  task automatic expect_credits_ahead(string what);
+    if (credit_margin_low < CREDITS_AHEAD)
+      fail($sformatf("%s: only %0d pair credits ahead of the words", what, credit_margin_low));
+  endtask
+
+  // WORDS WAITING
+  // The receiver holds exactly 64 credits fewer than the case has words and
+  // then gives none, so the sweep ends with the last 64 words in the pair
+  // queue and the credit counter at zero: they wait, and PAIR_WAITED is set.
+  // The receiver's limit must be set so before the credits are given.
+  task automatic set_waiting_limit(int index);
+    load_case(index);
+    credit_limit = case_words.size() - 64;
+  endtask
+
+  task automatic start_with_words_waiting(int index, string what);
+    int cycles = 0;
+    load_case(index);
+    configure();
+    if (credit_limit != case_words.size() - 64)
+      fail($sformatf("case %s has %0d words, the receiver's limit is %0d", step_name, case_words.size(), credit_limit));
+    while (credits_given - words_received != credit_limit) begin
+      @(posedge clk);
+      cycles++;
+      if (cycles > 1000)
+        fail($sformatf("%s: %0d credits outstanding, not %0d", what, credits_given - words_received, credit_limit));
+    end
+    credit_allow = 1'b0;
+    clk_cycles(2);
+    start_step();
+    send_step_traffic();
+    wait_drain();
+    reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3, what);
+  endtask
+
   task automatic report_throughput(bit figures);
     logic [31:0] tests;
     logic [31:0] sweep_cycles;
@@ -1321,6 +1409,10 @@
     send_step_traffic();
     wait_last_word();
     check_step();
+    if (credit_margin_low < CREDITS_AHEAD)
+      fail($sformatf("case %s: only %0d credits ahead of the words, the output was back-pressured", step_name,
+                     credit_margin_low));
+    reg_check(REG_STATUS, 32'h10, 32'h93, {"case ", step_name, ": STATUS with credits always ahead"});
     report_throughput(figures);
   endtask
 
@@ -1334,8 +1426,9 @@
   task automatic test_credits();
     // DRAIN
     // No credit is given from the reset on until the sweep has queued every
-    // word. The words are then let out one at a time, and the drain must last,
-    // without DONE, until the last word has left.
+    // word, so the words wait and PAIR_WAITED is set. The words are then let
+    // out one at a time, and the drain must last, without DONE, until the
+    // last word has left.
     credit_budget = 0;
     power_up();
     load_case(2);
@@ -1343,7 +1436,7 @@
     start_step();
     send_step_traffic();
     wait_drain();
-    reg_check(REG_STATUS, 32'h0000_0063, 32'h0000_0073, "STATUS at the start of the drain");
+    reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3, "STATUS at the start of the drain");
     while (expected_words.size() > 1) begin
       int taken = words_received;
       int cycles = 0;
@@ -1354,12 +1447,12 @@
         if (cycles > 200)
           fail($sformatf("case %s: no word within 200 cycles of a credit", step_name));
       end
-      reg_check(REG_STATUS, 32'h0000_0063, 32'h0000_0073,
+      reg_check(REG_STATUS, 32'h0000_00E3, 32'h0000_00F3,
                 $sformatf("STATUS in the drain with %0d words queued", expected_words.size()));
     end
     credit_budget = 1;
     wait_last_word();
-    reg_check(REG_STATUS, 32'h0000_0010, 32'h0000_0013, "STATUS after the last word");
+    reg_check(REG_STATUS, 32'h0000_0090, 32'h0000_0093, "STATUS after the last word");
     credit_budget = -1;
     check_step();
 
@@ -1370,6 +1463,7 @@
     home_gap_pct = 35;
     credit_allow = 1'b0;
     start_step();
+    reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0093, "STATUS after START, with PAIR_WAITED set before it");
     send_step_traffic();
     fork
       begin
@@ -1446,6 +1540,7 @@
     // IN A STALLED SWEEP, THEN OTHER BOXES
     // With the pair credits held back the queue and the hit FIFO fill up, so
     // the reset finds every stage of the sweep holding a word.
+    set_waiting_limit(0);
     load_case(1);
     configure();
     credit_allow = 1'b0;
@@ -1454,11 +1549,46 @@
     wait_sweep();
     clk_cycles(600);
     compute_reset(5, 0);
+    expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
+                  "STATUS in the first cycle after a compute reset in a stalled sweep");
     credit_allow = 1'b1;
     wait_credits_home();
     run_step(2);
     run_step(0);
 
+    // IN THE DRAIN, WITH PAIR_WAITED SET
+    // The reset falls while the waiting words leave one credit at a time.
+    // The flag then stays clear through timesteps with credits ahead, until
+    // words wait again.
+    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
+    credit_limit = 1;
+    credit_allow = 1'b1;
+    begin
+      int taken_before = words_received;
+      while (words_received < taken_before + 10)
+        @(posedge clk);
+    end
+    compute_reset_assert();
+    clk_cycles(6);
+    set_waiting_limit(0);
+    compute_reset_release(0);
+    expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
+                  "STATUS in the first cycle after a compute reset in the drain with PAIR_WAITED set");
+    wait_credits_home();
+    clk_cycles(100);
+    reg_check(REG_STATUS, 32'h0, 32'h07FF_00FF, "STATUS 100 cycles after a compute reset with PAIR_WAITED set");
+    run_step(2);
+    expect_credits_ahead("case other_boxes after a compute reset with PAIR_WAITED set");
+    run_step(0);
+    expect_credits_ahead("case small after a compute reset with PAIR_WAITED set");
+    reg_check(REG_STATUS, 32'h10, 32'h93, "STATUS after timesteps with credits ahead, following the reset");
+    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting, after the reset");
+    credit_limit = 255;
+    credit_allow = 1'b1;
+    wait_last_word();
+    check_step();
+    reg_check(REG_STATUS, 32'h90, 32'h93, "STATUS after the waiting words left");
+
     // SHORTEST RESETS
     // rst_n is low for four to six cycles, at shifting phases of hclk, and a
     // write follows in the first hclk cycle after each release.
@@ -1502,7 +1632,7 @@
       reg_write(REG_CTRL, 32'h1);
       compute_reset(12, 0);
       clk_cycles(100);
-      reg_check(REG_STATUS, 32'h0, 32'h0000_001F, $sformatf("STATUS after START then a compute reset, parity %0d", parity));
+      reg_check(REG_STATUS, 32'h0, 32'h0000_009F, $sformatf("STATUS after START then a compute reset, parity %0d", parity));
     end
 
     // WITH AN ACCESS WAITING
@@ -1538,6 +1668,7 @@
     int id;
     int resp;
     logic [31:0] data;
+    set_waiting_limit(0);
     power_up();
 
     // IN THE SWEEP
@@ -1569,7 +1700,7 @@
       fabric_reset(2 + parity);
       first_cycle_write(REG_CUTOFF, 32'h0AB + parity, "after a fabric reset");
       clk_cycles(200);
-      reg_check(REG_STATUS, 32'h10, 32'h0000_001F, $sformatf("STATUS after a fabric reset, parity %0d", parity));
+      reg_check(REG_STATUS, 32'h10, 32'h0000_009F, $sformatf("STATUS after a fabric reset, parity %0d", parity));
       check_shadow($sformatf("after a fabric reset in idle, parity %0d", parity));
       home_window = 1'b0;
     end
@@ -1588,14 +1719,14 @@
     clk_cycles(300);
     if (!last_word_seen) begin
       note("the waiting START was not performed");
-      reg_check(REG_STATUS, 32'h10, 32'h0000_001F, "STATUS after a waiting START was abandoned");
+      reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS after a waiting START was abandoned");
       reg_write(REG_CTRL, 32'h1);
       wait_last_word();
     end else begin
       note("the waiting START was performed");
     end
     clk_cycles(200);
-    reg_check(REG_STATUS, 32'h10, 32'h0000_001F, "STATUS after a waiting START");
+    reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS after a waiting START");
     home_window = 1'b0;
 
     // A CLEAR WAITING
@@ -1632,16 +1763,30 @@
       beat_queue.push_back(case_beats[0]);
       wait_last_word();
       clk_cycles(50);
-      reg_check(REG_STATUS, 32'h10, 32'h0000_001F,
+      reg_check(REG_STATUS, 32'h10, 32'h0000_009F,
                 $sformatf("STATUS after a clear waiting at a fabric reset, parity %0d", parity));
       home_window = 1'b0;
     end
 
+    // WITH PAIR_WAITED SET
+    // A fabric reset leaves the flag, so a read in the first cycle after it
+    // finds the words still waiting.
+    start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
+    fabric_reset(3);
+    expect_status(ahb_push(1'b0, REG_STATUS), 32'hE3, 32'hF3,
+                  "STATUS in the first cycle after a fabric reset, with words waiting");
+    credit_allow = 1'b1;
+    wait_last_word();
+    check_step();
+    reg_check(REG_STATUS, 32'h90, 32'h93, "STATUS after the waiting words left");
+    credit_limit = 255;
+
     run_step(0);
   endtask
 
   task automatic test_reset_both();
     int id;
+    set_waiting_limit(0);
     power_up();
 
     // FABRIC RELEASED FIRST
@@ -1701,6 +1846,18 @@
       wait_credits_home();
     end
 
+    // WITH PAIR_WAITED SET
+    for (int gap = -2; gap <= 2; gap += 4) begin
+      start_with_words_waiting(0, "STATUS in the drain with 64 words waiting");
+      both_resets(gap);
+      expect_status(ahb_push(1'b0, REG_STATUS), 32'h0, 32'h07FF_00FF,
+                    $sformatf("STATUS in the first cycle after both resets with PAIR_WAITED set, hresetn released %0d hclk cycles after rst_n",
+                              gap));
+      credit_allow = 1'b1;
+      wait_credits_home();
+    end
+    credit_limit = 255;
+
     run_step(0);
   endtask
 
@@ -1769,7 +1926,7 @@
     shadow[REG_BOX_CFG + 12'h070] = 32'h8000_2A15;
     shadow[REG_BOX_CFG + 12'h1F0] = 32'h0000_FF3F;
     reg_write(REG_CTRL, 32'h0);
-    reg_check(REG_STATUS, 32'h0, 32'h0000_001F, "STATUS after a CTRL write of zero");
+    reg_check(REG_STATUS, 32'h0, 32'h0000_009F, "STATUS after a CTRL write of zero");
 
     // UNMAPPED ADDRESSES
     begin
@@ -1820,7 +1977,7 @@
     end
     reg_check(REG_ID, {ID_TAG, 8'(rows)}, '1, "ID after a refused write");
     reg_check(REG_REVISION, REVISION, '1, "REVISION after a refused write");
-    reg_check(REG_STATUS, 32'h0, 32'h07FF_001F, "STATUS after a refused write");
+    reg_check(REG_STATUS, 32'h0, 32'h07FF_009F, "STATUS after a refused write");
     reg_check(REG_BOX_FILL + 12'h030, 32'h0, '1, "BOX_FILL[3] after a refused write");
 
     // VALUE LIMITS
@@ -1876,12 +2033,12 @@
     reg_write(REG_CTRL, 32'h0, RESP_OKAY);
     reg_write(REG_ERRORS, 32'h1F, RESP_OKAY);
     reg_check(REG_REVISION, REVISION, '1, "REVISION in the load phase");
-    reg_check(REG_STATUS, 32'h1, 32'h0000_0073, "STATUS in the load phase");
+    reg_check(REG_STATUS, 32'h1, 32'h0000_00F3, "STATUS in the load phase");
     foreach (case_beats[i])
       beat_queue.push_back(case_beats[i]);
     while (beat_queue.size() != 0 || import_credits != 4)
       @(posedge clk);
-    reg_check(REG_STATUS, 32'h21, 32'h0000_0073, "STATUS with the import done");
+    reg_check(REG_STATUS, 32'h21, 32'h0000_00F3, "STATUS with the import done");
     foreach (case_homes[i])
       home_queue.push_back(case_homes[i]);
     while (homes_taken < case_home_count)
@@ -2116,7 +2273,7 @@
     for (int key = 30; slots_used < 1024; key += 2)
       queue_beat(make_beat(SOUTH_BOX, key, key + 1));
     wait_import_idle();
-    reg_check(REG_STATUS, 32'h0400_0001, 32'h07FF_0073, "STATUS with the shell full");
+    reg_check(REG_STATUS, 32'h0400_0001, 32'h07FF_00F3, "STATUS with the shell full");
     south = make_beat(SOUTH_BOX, 2000, 2001);
     send_beat(south, "ERRORS after a beat at the full shell");
     meet(32'h04, south, 1, "SHELL_OVERFLOW early");
@@ -2165,13 +2322,14 @@
     wait_drain();
     clear_errors(32'h01, "ERRORS after a clear in the drain");
     check_phase(2'd3, "STATUS after a clear in the drain");
+    reg_check(REG_STATUS, 32'h83, 32'h93, "STATUS in the drain, with no pair credit given since the reset");
     reg_check(REG_REVISION, REVISION, '1, "REVISION in the drain");
     credit_budget = 1;
     wait_last_word();
 
     // CHECKS OF THE TIMESTEP
     case_checks.push_back('{REG_ERRORS, '1, 32'(errors_held)});
-    case_checks.push_back('{REG_STATUS, 32'h07FF_0013, 32'h0400_0010});
+    case_checks.push_back('{REG_STATUS, 32'h07FF_0093, 32'h0400_0090});
     case_checks.push_back('{REG_PAIRS_OUT, '1, 32'h0});
     foreach (fill[box]) begin
       case_checks.push_back('{REG_BOX_FILL + 12'(16 * box), '1, fill_word(box)});
@@ -2269,7 +2427,7 @@
       fail($sformatf("sender holds %0d credits with %0d beats waiting before START", import_credits, early));
     if (home_queue.size() != case_homes.size())
       fail("home atoms taken before START");
-    reg_check(REG_STATUS, 32'h10, 32'h0000_001F, "STATUS before the second START");
+    reg_check(REG_STATUS, 32'h10, 32'h0000_009F, "STATUS before the second START");
     start_step();
     for (int i = early; i < case_beats.size(); i++)
       beat_queue.push_back(case_beats[i]);
@@ -2279,6 +2437,137 @@
     run_step(0);
   endtask
 
+  // PAIR_WAITED AT ITS EDGES
+  // In each timestep the first words get their credits before START, the
+  // next word its credit at a given edge after the edge that performs START,
+  // and the words after it theirs one per cycle from the edge after. Only
+  // that word can then wait. The counter starts each timestep at zero. A word
+  // that waits leaves one cycle later for each edge by which its credit is
+  // late, and with no wait every word leaves at its edge with the credits
+  // ahead, so the flag must be set exactly when a word left late.
+  int reference[$];                     // word edges with the credits ahead
+
+  function automatic int words_of_step();
+    return case_words.size();
+  endfunction
+
+  // With the credits ahead the first 200 words get theirs before START and
+  // the others one per cycle from the first edge after it.
+  task automatic reference_step();
+    int early;
+    early = case_words.size() - 1 < 200 ? case_words.size() - 1 : 200;
+    reference.delete();
+    timed_credit_step(early, 1, case_words.size() - early - 1, "every credit ahead");
+  endtask
+
+  task automatic timed_credit_step(int early, int credit_at, int after, string what);
+    logic [31:0] status;
+    logic late;
+    credit_budget = early;
+    while (credit_budget != 0)
+      @(posedge clk);
+    clk_cycles(2);
+    credits_after = after;
+    foreach (case_beats[i])
+      beat_queue.push_back(case_beats[i]);
+    foreach (case_homes[i])
+      home_queue.push_back(case_homes[i]);
+    timed_start(credit_at);
+    wait_last_word();
+    wait_idle(status);
+    if (expected_words.size() != 0 || word_edges.size() != case_words.size())
+      fail($sformatf("%s: %0d words sent, %0d expected", what, word_edges.size(), case_words.size()));
+    if (credit_edge >= 0 || credit_budget != 0)
+      fail($sformatf("%s: the last word left before its credit", what));
+    home_window = 1'b0;
+    read_checks = 1'b0;
+    note($sformatf("%s: STATUS 0x%08h, word %0d at edge %0d after START", what, status, early,
+                   word_edges[early < words_of_step() ? early : words_of_step() - 1]));
+    if (reference.size() == 0)
+      reference = word_edges;
+    late = 1'b0;
+    foreach (word_edges[w])
+      if (word_edges[w] != reference[w])
+        late = 1'b1;
+    if ((status & PAIR_WAITED) != (late ? PAIR_WAITED : 32'h0))
+      fail($sformatf("case %s, %s: STATUS 0x%08h, while the words left %0s", step_name, what, status,
+                     late ? "late" : "as with the credits ahead"));
+    wait_credits_home();
+  endtask
+
+  // The words before the timed one leave on time, the timed one at the
+  // given edge, and none after it early.
+  task automatic check_late_word(int index, int expected, string what);
+    foreach (word_edges[w])
+      if (w < index ? word_edges[w] != reference[w] : w == index ? word_edges[w] != expected :
+          word_edges[w] < reference[w])
+        fail($sformatf("%s: word %0d at edge %0d after START, expected %0d", what, w, word_edges[w],
+                       w == index ? expected : reference[w]));
+  endtask
+
+  // Case drain ends with its last word alone, case many_hits sends words in
+  // back-to-back cycles.
+  task automatic test_pair_waited();
+    int words;
+    int delay;
+    int boundary;
+    int index;
+    int edges[$];
+    string what;
+    credit_budget = 0;
+    power_up();
+
+    // LAST WORD ALONE
+    load_case(2);
+    configure();
+    words = case_words.size();
+    reference_step();
+
+    // The delay from the edge that samples a credit to the edge of the word
+    // that it lets out is measured with the last credit 20 edges late.
+    timed_credit_step(words - 1, reference[words - 1] + 20, 0, "last credit 20 edges late");
+    delay = word_edges[words - 1] - (reference[words - 1] + 20);
+    if (delay < 1 || delay >= CREDITS_AHEAD)
+      fail($sformatf("a credit sampled at one edge lets its word out %0d edges later", delay));
+
+    // A credit sampled at the edge at which the queue captures the word lets
+    // it out on time. One edge later the credit arrives in the cycle in which
+    // the word waits, which still counts as a wait. The runs that leave the
+    // flag clear follow runs that set it, so START must clear it.
+    boundary = reference[words - 1] - delay + 1;
+    note($sformatf("credit to word %0d edges, the last word waits from a credit at edge %0d", delay, boundary));
+    edges = '{boundary + 1, boundary - 1, boundary, boundary - 2};
+    foreach (edges[i]) begin
+      what = $sformatf("last credit at edge %0d", edges[i]);
+      timed_credit_step(words - 1, edges[i], 0, what);
+      check_late_word(words - 1, edges[i] >= boundary ? edges[i] + delay : reference[words - 1], what);
+    end
+
+    // BACK-TO-BACK WORDS
+    // A credit received in the cycle that sends a word with the counter at
+    // one keeps the counter at one, so the word queued right behind does not
+    // wait. One edge later it waits.
+    load_case(0);
+    configure();
+    words = case_words.size();
+    reference_step();
+    index = 0;
+    for (int w = 20; w < words && index == 0; w++)
+      if (reference[w] == reference[w - 1] + 1)
+        index = w;
+    if (index == 0)
+      fail($sformatf("case %s sends no words in back-to-back cycles", step_name));
+    boundary = reference[index] - delay + 1;
+    note($sformatf("words %0d and %0d at edges %0d and %0d, the credit of word %0d comes in the cycle that sends word %0d at edge %0d",
+                   index - 1, index, reference[index - 1], reference[index], index, index - 1, boundary - 1));
+    for (int late = 1; late >= 0; late--) begin
+      what = $sformatf("credit of word %0d at edge %0d", index, boundary - 1 + late);
+      timed_credit_step(index, boundary - 1 + late, words - index - 1, what);
+      check_late_word(index, late ? boundary + delay : reference[index], what);
+    end
+    credit_budget = -1;
+  endtask
+
   // RUN
   task automatic run_test();
     load_vectors();
@@ -2294,6 +2583,7 @@
       "reset_both": test_reset_both();
       "ahb": test_ahb();
       "two_steps": test_two_steps();
+      "pair_waited": test_pair_waited();
       default: fail($sformatf("no test named %s", test_name));
     endcase
   endtask
