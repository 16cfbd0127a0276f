--- a/tb/cell_searcher_tb.sv
+++ b/tb/cell_searcher_tb.sv
@@ -26,9 +26,11 @@
   localparam logic [11:0] ADDR_BIN_DATA_HI = 12'h038;
   localparam logic [11:0] ADDR_RESULT      = 12'h040;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4353_0100;
+  localparam logic [31:0] ID_VALUE    = 32'h4353_0101;
   localparam logic [31:0] CTRL_START  = 32'h1;
   localparam logic [31:0] CTRL_ABORT  = 32'h2;
+  localparam logic [31:0] IRQ_DONE    = 32'h1;
+  localparam logic [31:0] IRQ_ABORTED = 32'h2;
 
   localparam logic [31:0] STATUS_BUSY       = 32'h01;
   localparam logic [31:0] STATUS_DONE       = 32'h02;
@@ -504,7 +506,8 @@
   // to place it in the first cycle after a reset. Outputs are sampled on
   // rising edges. A master on the same presetn is reset with the block, so a
   // transfer still open when presetn falls is dropped and reported as lost.
-  bit reply_lost = 1'b0;
+  bit      reply_lost    = 1'b0;
+  realtime setup_edge_at = 0.0;
 
   initial begin : apb_master
     realtime free_at;
@@ -521,6 +524,7 @@
       apb_paddr   = request_address;
       apb_pwdata  = request_write ? request_wdata : 32'h0;
       @(posedge pclk);
+      setup_edge_at = $realtime;
       lost = presetn !== 1'b1;
       if (!lost) begin
         @(negedge pclk);
@@ -602,6 +606,29 @@
     phase_seen = 0;
   endfunction
 
+  // ==========================================================================
+  // Interrupt edges
+  // ==========================================================================
+
+  int      irq_rises   = 0;
+  realtime irq_rise_at = 0.0;
+  realtime irq_fall_at = 0.0;
+
+  always @(posedge irq) begin : irq_rise_monitor
+    if (checks_armed) begin
+      irq_rises++;
+      irq_rise_at = $realtime;
+    end
+  end
+
+  always @(negedge irq) begin : irq_fall_monitor
+    if (checks_armed) irq_fall_at = $realtime;
+  end
+
+  function automatic int pclk_cycles_between(realtime from, realtime to);
+    return int'((to - from) / pclk_period);
+  endfunction
+
   task automatic apb_request(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input int check, input logic [31:0] expected, input logic [31:0] mask,
                              input bit immediate, input string note);
@@ -1031,6 +1058,199 @@
   endtask
 
   // ==========================================================================
+  // Interrupts
+  // ==========================================================================
+
+  task automatic expect_irq_quiet(input int cycles, input string when);
+    int rises;
+    rises = irq_rises;
+    pclk_cycles(cycles);
+    if (irq_rises != rises || irq !== 1'b0)
+      fail($sformatf("irq rose %0d times in %0d pclk cycles %s, now %0b", irq_rises - rises, cycles, when, irq));
+  endtask
+
+  // STATUS is read back to back, one read every two pclk cycles, and read
+  // data is loaded at the setup edge. The first read that shows the outcome
+  // therefore has its setup edge one or two edges after the view took it.
+  // irq rises one edge after the view, so at that setup edge or one edge
+  // before it, for DONE and ABORTED alike.
+  localparam int IRQ_LATENCY_MIN = -1;
+  localparam int IRQ_LATENCY_MAX = 0;
+
+  int    latency_measured = 0;
+  int    latency_asserted = 0;
+  string latency_seen     = "";
+
+  // Ends the search by ABORT, or by letting a held last beat go, and starts
+  // the reads `delay` pclk cycles later, which moves them against the loop
+  task automatic measure_irq_latency(input bit aborted, input int delay);
+    logic [31:0] status;
+    logic [31:0] outcome;
+    realtime shown_at;
+    realtime previous_at;
+    string name;
+    int rises;
+    int reads;
+    int latency;
+    name    = aborted ? "ABORTED" : "DONE";
+    outcome = aborted ? STATUS_ABORTED : STATUS_DONE;
+    apb_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    pclk_cycles(2);
+    if (irq !== 1'b0) fail($sformatf("irq high before the %s latency was measured", name));
+    rises = irq_rises;
+    if (aborted) apb_write(ADDR_CTRL, CTRL_ABORT);
+    else hold_at_beat = -1;
+    pclk_cycles(delay);
+
+    reads       = 0;
+    previous_at = 0.0;
+    forever begin
+      apb_read(ADDR_STATUS, status);
+      if ((status & outcome) != 0) break;
+      previous_at = setup_edge_at;
+      reads++;
+      if (reads > 5000) fail_now($sformatf("%s not shown after %0d STATUS reads", name, reads));
+    end
+    shown_at = setup_edge_at;
+    pclk_cycles(4);
+
+    latency = pclk_cycles_between(shown_at, irq_rise_at);
+    if (reads == 0)
+      fail($sformatf("the first STATUS read showed %s, so the irq latency was not measured", name));
+    else if (pclk_cycles_between(previous_at, shown_at) != 2)
+      fail($sformatf("STATUS reads %0d pclk cycles apart while the %s latency was measured",
+                     pclk_cycles_between(previous_at, shown_at), name));
+    else if (irq_rises != rises + 1)
+      fail($sformatf("irq rose %0d times after %s, expected once", irq_rises - rises, name));
+    else begin
+      latency_measured++;
+      latency_seen = {latency_seen, $sformatf(" %s %0d", name, latency)};
+      assert (latency >= IRQ_LATENCY_MIN && latency <= IRQ_LATENCY_MAX) latency_asserted++;
+      else begin
+        latency_asserted++;
+        fail($sformatf("irq rose %0d pclk cycles from the setup edge of the first read showing %s, expected %0d to %0d",
+                       latency, name, IRQ_LATENCY_MIN, IRQ_LATENCY_MAX));
+      end
+    end
+    apb_expect(ADDR_IRQ_STATUS, aborted ? IRQ_ABORTED : IRQ_DONE);
+    apb_write(ADDR_IRQ_ENABLE, irq_enabled);
+  endtask
+
+  // A clearing write of IRQ_STATUS[n] set up `offset` pclk cycles after the
+  // ABORT write or the release of the held last beat, with IRQ_ENABLE[n]
+  // alone. irq shows when the bit was set and when it was cleared. `lead` is
+  // the write's setup edge less the rise of irq, and `pulse` the time irq
+  // was high, 0 if the bit was kept, both in pclk cycles.
+  task automatic clear_meets_set(input bit done, input int offset, output bit seen, output int lead,
+                                 output int pulse);
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] flag;
+    realtime write_at;
+    string trigger;
+    bit error;
+    bit kept;
+    int rises;
+    flag    = done ? IRQ_DONE : IRQ_ABORTED;
+    trigger = done ? "the last beat" : "ABORT";
+    apb_write(ADDR_IRQ_ENABLE, flag);
+    if (done) begin
+      arm_packet();
+      hold_at_beat = BEATS - 1;
+    end
+    start_search();
+    if (done) begin
+      start_feed();
+      wait_offer(BEATS - 1);
+    end
+    pclk_cycles(4);
+
+    rises = irq_rises;
+    if (done) hold_at_beat = -1;
+    else apb_transfer(1'b1, ADDR_CTRL, CTRL_ABORT, data, error, 1'b1);
+    pclk_cycles(offset);
+    apb_transfer(1'b1, ADDR_IRQ_STATUS, flag, data, error, 1'b1);
+    write_at = setup_edge_at;
+
+    wait_search_end(status);
+    feed_mode = FEED_IDLE;
+    if (done) check_packet_complete();
+    pclk_cycles(2);
+    apb_read(ADDR_IRQ_STATUS, data);
+    kept  = (data & flag) != 0;
+    seen  = irq_rises != rises;
+    lead  = pclk_cycles_between(irq_rise_at, write_at);
+    pulse = kept ? 0 : pclk_cycles_between(irq_rise_at, irq_fall_at);
+    if (!seen)
+      fail($sformatf("IRQ_STATUS[%0d] never seen set, with its clearing write %0d pclk cycles after %s",
+                     done ? 0 : 1, offset, trigger));
+    else if (irq_rises != rises + 1 || irq !== kept)
+      fail($sformatf("irq rose %0d times and is %0b with IRQ_STATUS 0x%08h after a clearing write",
+                     irq_rises - rises, irq, data));
+    if (kept) apb_write(ADDR_IRQ_STATUS, flag);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+  endtask
+
+  // Clearing writes aimed at the cycle in which the bit is set. A write that
+  // clears the bit gives the edge at which writes act, and the write that
+  // acts in the cycle of the set must leave the bit set.
+  task automatic clear_set_sweep(input bit done, input int trials);
+    int    offset;
+    int    lead;
+    int    pulse;
+    int    acting;
+    int    target;
+    int    used;
+    bit    seen;
+    bit    met;
+    int    kept_leads [$];
+    string outcomes;
+    offset   = 0;
+    acting   = -1;
+    met      = 1'b0;
+    used     = 0;
+    outcomes = "";
+    while (used < trials && !met) begin
+      used++;
+      clear_meets_set(done, offset, seen, lead, pulse);
+      if (!seen) begin
+        offset++;
+        continue;
+      end
+      if (pulse == 0) outcomes = {outcomes, $sformatf(" %0d kept", lead)};
+      else outcomes = {outcomes, $sformatf(" %0d cleared after %0d", lead, pulse)};
+      if (pulse == 0) begin
+        kept_leads.push_back(lead);
+      end else if (acting >= 0 && pulse - lead - 1 != acting) begin
+        fail($sformatf("clearing writes of IRQ_STATUS act %0d and %0d edges after their setup edge",
+                       acting, pulse - lead - 1));
+      end else begin
+        // irq rose one edge after the set and fell one edge after the clear
+        acting = pulse - lead - 1;
+      end
+      if (acting >= 0)
+        foreach (kept_leads[i])
+          if (kept_leads[i] == -1 - acting) met = 1'b1;
+      target = (acting < 0) ? 0 : -1 - acting;
+      offset = offset + target - lead;
+      if (offset < 0) offset = 0;
+    end
+    if (acting >= 0)
+      foreach (kept_leads[i])
+        if (kept_leads[i] > -1 - acting)
+          fail($sformatf("IRQ_STATUS[%0d] kept although its clearing write acted %0d cycles after the set",
+                         done ? 0 : 1, kept_leads[i] + 1 + acting));
+    if (!met)
+      fail($sformatf("no clearing write of IRQ_STATUS[%0d] met its set in %0d trials (lead and outcome:%s)",
+                     done ? 0 : 1, used, outcomes));
+    else
+      $display("Clearing write against the set of IRQ_STATUS[%0d]: %0d trials (lead and outcome:%s), acting edge %0d",
+               done ? 0 : 1, used, outcomes, acting);
+    apb_write(ADDR_IRQ_ENABLE, irq_enabled);
+  endtask
+
+  // ==========================================================================
   // Sample F against the final list
   // ==========================================================================
 
@@ -1497,6 +1717,7 @@
     apb_write(ADDR_CTRL, CTRL_START | CTRL_ABORT);
     pclk_cycles(20);
     apb_expect(ADDR_STATUS, 32'h4, 32'h7F);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
 
     // START with ABORT in a running search aborts it
     start_search();
@@ -1507,26 +1728,34 @@
     feed_mode = FEED_IDLE;
     if (status[6:0] !== 7'b0000_100)
       fail($sformatf("STATUS 0x%08h after START with ABORT, expected ABORTED alone", status));
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
     core_cycles(2000);
 
-    // START right after ABORT goes out behind it, and either meets the search
-    // still ending (PSLVERR) or starts a new one
+    // START right after ABORT waits until the view has shown ABORTED, and
+    // then starts a new search
     start_search();
     start_feed();
     wait_samples(case_samples_count / 16);
     apb_write(ADDR_CTRL, CTRL_ABORT);
     apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
     apb_read(ADDR_STATUS, status);
-    if (!error) begin
-      if (status[6:0] !== (STATUS_BUSY | (32'(PHASE_ACCUMULATE) << 4)))
-        fail($sformatf("STATUS 0x%08h after START right after ABORT, expected a new search", status));
-      apb_write(ADDR_CTRL, CTRL_ABORT);
-    end
+    if (error)
+      fail("START right after ABORT ended with PSLVERR");
+    else if (status[6:0] !== (STATUS_BUSY | (32'(PHASE_ACCUMULATE) << 4)))
+      fail($sformatf("STATUS 0x%08h after START right after ABORT, expected a new search", status));
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_CTRL, CTRL_ABORT);
     wait_search_end(status);
     feed_mode = FEED_IDLE;
     if (status[6:0] !== 7'b0000_100)
       fail($sformatf("STATUS 0x%08h after START right after ABORT, expected ABORTED alone", status));
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
     core_cycles(200);
+    abort_start_sweep();
+    abort_in_reporting_sweep();
 
     // A whole search after the aborts, with beat 0 held until PHASE shows 5.
     // SSS_SHIFT 6 saturates most metrics of the case and leaves the rest in
@@ -1544,11 +1773,180 @@
     run_step(STEP_FINISH);
     if (phase_seen != 32'b11_1110)
       fail($sformatf("phases seen in the search after the aborts: 0x%02h, expected 1 to 5", phase_seen));
+
+    // irq latency of ABORTED and of DONE
+    for (int delay = 0; delay < 4; delay++) begin
+      start_search();
+      measure_irq_latency(1'b1, delay);
+      wait_search_end(status);
+      apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    end
+    arm_packet();
+    hold_at_beat = BEATS - 1;
+    start_search();
+    start_feed();
+    wait_offer(BEATS - 1);
+    measure_irq_latency(1'b0, 0);
+    run_step(STEP_FINISH);
+
+    clear_set_sweep(1'b1, 6);
+  endtask
+
+  // ABORT written at successive pclk cycles against the status loop, each
+  // followed at once by a START. Every START must wait until the view has
+  // shown ABORTED, and then start a new search. The offsets count from the
+  // completion of the START before, which a snapshot ends. No samples are
+  // fed, so every search waits in accumulation for its ABORT.
+  localparam int SWEEP_LEAD   = 16;
+  localparam int SWEEP_CYCLES = 18;
+
+  task automatic abort_start_sweep();
+    logic [31:0] status;
+    logic [31:0] data;
+    realtime started_at;
+    bit error;
+    int fewest;
+    int most;
+    fewest = APB_TIMEOUT;
+    most   = 0;
+    apb_write(ADDR_IRQ_ENABLE, IRQ_ABORTED);
+    forget_phases();
+    apb_write(ADDR_CTRL, CTRL_START);
+    started_at = $realtime;
+    apb_expect(ADDR_STATUS, STATUS_BUSY | (32'(PHASE_ACCUMULATE) << 4), 32'h7F);
+
+    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
+      if ($realtime > started_at + SWEEP_LEAD * pclk_period) fail_now("checks after START overran the sweep's lead");
+      #(started_at + (SWEEP_LEAD + offset) * pclk_period - $realtime);
+      if (irq !== 1'b0) fail("irq high after IRQ_STATUS[1] was cleared");
+
+      apb_transfer(1'b1, ADDR_CTRL, CTRL_ABORT, data, error, 1'b1);
+      apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
+      started_at = $realtime;
+      if (error) begin
+        fail($sformatf("START right after ABORT %0d pclk cycles into a search ended with PSLVERR",
+                       SWEEP_LEAD + offset));
+        apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
+        started_at = $realtime;
+      end else begin
+        if (apb_wait_states == 0) fail("START right after ABORT completed without wait state");
+        if (apb_wait_states < fewest) fewest = apb_wait_states;
+        if (apb_wait_states > most) most = apb_wait_states;
+      end
+
+      apb_read(ADDR_STATUS, status);
+      if (status[6:0] !== (STATUS_BUSY | (32'(PHASE_ACCUMULATE) << 4)))
+        fail($sformatf("STATUS 0x%08h after START right after ABORT, expected a new search", status));
+      apb_read(ADDR_IRQ_STATUS, data);
+      if (data !== IRQ_ABORTED)
+        fail($sformatf("IRQ_STATUS 0x%08h after ABORT %0d pclk cycles into a search and a START, expected ABORTED",
+                       data, SWEEP_LEAD + offset));
+      if (irq !== 1'b1) fail("irq low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
+      apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    end
+
+    // Other accesses are not held behind an ABORT
+    apb_write(ADDR_CTRL, CTRL_ABORT);
+    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error);
+    if (error || data !== ID_VALUE || apb_wait_states != 0)
+      fail($sformatf("ID read right after ABORT: 0x%08h, PSLVERR %0b, %0d wait states", data, error, apb_wait_states));
+    wait_search_end(status);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_ENABLE, irq_enabled);
+    $display("Sweep of ABORT over %0d pclk cycles, each with a START behind it: %0d to %0d wait states",
+             SWEEP_CYCLES, fewest, most);
+  endtask
+
+  // ABORT during reporting, with the sink taking beats, at successive pclk
+  // cycles after the first beat, each with a START written right behind it.
+  // The zero beats close such a search less than a snapshot period before
+  // the START could reach the core. Each START begins the next search of the
+  // sweep, so that every first beat meets the status loop at one phase. The
+  // START wait ends on a snapshot, so every phase met gives its own wait
+  // state count, and a whole loop period gives at least 8.
+  localparam int REPORT_SWEEP_CYCLES = 12;
+  localparam int REPORT_SWEEP_PHASES = 8;
+
+  task automatic begin_sweep_search();
+    logic [31:0] status;
+    if (sample_tvalid) fail("a sample offered between searches was not accepted");
+    bench_pkg::clear_log();
+    forget_phases();
+    arm_packet();
+    start_feed();
+    apb_read(ADDR_STATUS, status);
+    if (status[6:0] !== (STATUS_BUSY | (32'(PHASE_ACCUMULATE) << 4)))
+      fail($sformatf("STATUS 0x%08h after START in the sweep of ABORT in reporting, expected a new search", status));
+  endtask
+
+  task automatic abort_in_reporting_sweep();
+    logic [31:0] status;
+    logic [31:0] data;
+    bit error;
+    int rises;
+    bit wait_counts [int];
+    string waits;
+    waits = "";
+    apb_write(ADDR_IRQ_ENABLE, IRQ_ABORTED);
+    apb_write(ADDR_CTRL, CTRL_START);
+    begin_sweep_search();
+
+    for (int offset = 0; offset < REPORT_SWEEP_CYCLES; offset++) begin
+      wait_offer(0);
+      abort_index = 0;
+      @(negedge pclk);
+      pclk_cycles(offset);
+      if (irq !== 1'b0) fail("irq high after IRQ_STATUS[1] was cleared");
+      rises = irq_rises;
+
+      apb_transfer(1'b1, ADDR_CTRL, CTRL_ABORT, data, error, 1'b1);
+      if (error || apb_wait_states != 0)
+        fail($sformatf("ABORT during reporting: PSLVERR %0b, %0d wait states", error, apb_wait_states));
+      feed_mode = FEED_IDLE;
+      apb_transfer(1'b1, ADDR_CTRL, CTRL_START, data, error);
+      if (error) begin
+        fail($sformatf("START right after ABORT %0d pclk cycles after the first beat ended with PSLVERR", offset));
+        wait_search_end(status);
+        apb_write(ADDR_CTRL, CTRL_START);
+      end else begin
+        if (apb_wait_states == 0) fail("START right after ABORT completed without wait state");
+        wait_counts[apb_wait_states] = 1'b1;
+        waits = {waits, $sformatf(" %0d", apb_wait_states)};
+      end
+      check_packet_complete();
+      begin_sweep_search();
+
+      apb_read(ADDR_IRQ_STATUS, data);
+      if (data !== IRQ_ABORTED)
+        fail($sformatf("IRQ_STATUS 0x%08h after ABORT %0d pclk cycles after the first beat and a START, expected ABORTED",
+                       data, offset));
+      if (irq_rises != rises + 1 || irq !== 1'b1)
+        fail($sformatf("irq rose %0d times and is %0b after ABORT %0d pclk cycles after the first beat, with IRQ_ENABLE[1] set",
+                       irq_rises - rises, irq, offset));
+      apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    end
+
+    // The last START's search, still in accumulation
+    packet_armed = 1'b0;
+    apb_write(ADDR_CTRL, CTRL_ABORT);
+    wait_search_end(status);
+    feed_mode = FEED_IDLE;
+    if (status[6:0] !== 7'b0000_100)
+      fail($sformatf("STATUS 0x%08h after the sweep of ABORT in reporting, expected ABORTED alone", status));
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_ENABLE, irq_enabled);
+    if (wait_counts.num() < REPORT_SWEEP_PHASES)
+      fail($sformatf("START wait states after ABORT in reporting were%s, only %0d values, so the sweep missed phases of the status loop",
+                     waits, wait_counts.num()));
+    $display("Sweep of ABORT in reporting over %0d pclk cycles, each with a START behind it: wait states%s",
+             REPORT_SWEEP_CYCLES, waits);
   endtask
 
   // ABORT while the sink holds TREADY low on beat `index`: the offered beat
   // stays until accepted, then the packet closes with all-zero beats. The
-  // search ends as ABORTED, without DONE or an interrupt.
+  // search ends as ABORTED, without DONE, and sets IRQ_STATUS[1] alone.
   task automatic abort_with_beat_held(input int index);
     logic [31:0] status;
     logic [31:0] data;
@@ -1566,9 +1964,11 @@
     if (status[6:0] !== 7'b0000_100)
       fail($sformatf("STATUS 0x%08h after ABORT in reporting, expected ABORTED alone", status));
     apb_write(ADDR_IRQ_ENABLE, 32'h1);
-    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
     pclk_cycles(2);
     if (irq !== 1'b0) fail("irq high after a search that ABORT closed");
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
     check_bank_log(1'b1);
   endtask
 
@@ -1592,7 +1992,8 @@
     if (status[6:0] !== 7'b0000_100)
       fail($sformatf("STATUS 0x%08h after ABORT in phase %0d, expected ABORTED alone", status, phase));
     core_cycles(400);
-    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
     check_bank_log(phase >= PHASE_CAPTURE);
     if (phase >= PHASE_CAPTURE) run_step(STEP_BINS, 1'b0, 32'h0, "after ABORT in capture or detection");
   endtask
@@ -1685,8 +2086,11 @@
       $display("Sweep of core_rst_n assertion over a START write: %0d offsets, %0d PSLVERR", offset + 1, errors);
     end
 
-    // core_rst_n alone in mid-traffic, then a bin read in the first cycle
+    // core_rst_n alone in mid-traffic, then a bin read in the first cycle.
+    // Both interrupts are enabled, and the lost search sets neither.
+    irq_enabled = IRQ_DONE | IRQ_ABORTED;
     run_step(STEP_CONFIGURE);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
     start_search();
     start_feed();
     wait_samples(case_samples_count / 8);
@@ -1707,6 +2111,8 @@
     apb_expect(ADDR_ACCUM,     case_accum);
     apb_expect(ADDR_IRQ_ENABLE, irq_enabled);
     check_bank_log(1'b0);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    if (irq !== 1'b0) fail("irq high after core_rst_n ended a search");
     feed_junk(200);
 
     // START in the first cycle after core_rst_n
@@ -1745,6 +2151,7 @@
     wait_core_out_of_reset();
     apb_expect(ADDR_STATUS, 32'h0, 32'h7F);
     apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    if (irq !== 1'b0) fail("irq high after core_rst_n ended a search in reporting");
     check_results_cleared("after core_rst_n in reporting");
     core_cycles(400);
     feed_junk(200);
@@ -1768,6 +2175,7 @@
     end
     if (!completed) fail("no search started in the presetn sweep over a START write");
     starts_after_presetn();
+    presetn_after_search_end();
 
     // Both resets together during back-pressured reporting
     irq_enabled = 1;
@@ -1803,6 +2211,76 @@
     apb_expect(ADDR_STATUS, 32'h0);
   endtask
 
+  // presetn alone after a search that completed, after one that ABORT
+  // ended, and across the end of a search. None sets a bit, and the searches
+  // after them set theirs as usual.
+  task automatic presetn_after_search_end();
+    logic [31:0] status;
+    irq_enabled = IRQ_DONE;
+    apb_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_ABORTED);
+
+    run_step(STEP_CONFIGURE);
+    arm_packet();
+    start_search();
+    start_feed();
+    run_step(STEP_FINISH);
+    presetn_sets_nothing("after a completed search", STATUS_DONE);
+
+    run_step(STEP_CONFIGURE);
+    arm_packet();
+    hold_at_beat = BEATS - 1;
+    start_search();
+    start_feed();
+    wait_offer(BEATS - 1);
+    presetn_sets_nothing("with the search ending in the pulse", STATUS_DONE);
+    check_packet_complete();
+    feed_mode = FEED_IDLE;
+
+    start_search();
+    apb_write(ADDR_CTRL, CTRL_ABORT);
+    wait_search_end(status);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    presetn_sets_nothing("after an aborted search", STATUS_ABORTED);
+
+    // Later searches, with the irq latency measured
+    run_step(STEP_CONFIGURE);
+    arm_packet();
+    hold_at_beat = BEATS - 1;
+    start_search();
+    start_feed();
+    wait_offer(BEATS - 1);
+    measure_irq_latency(1'b0, 1);
+    run_step(STEP_FINISH);
+    start_search();
+    pclk_cycles(5);
+    measure_irq_latency(1'b1, 0);
+    wait_search_end(status);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+  endtask
+
+  // presetn alone, halfway through which a held last beat is let go. The
+  // first access after the release enables both bits, and the first status
+  // snapshot only loads the view, so irq stays low.
+  task automatic presetn_sets_nothing(input string when, input logic [31:0] shown);
+    logic [31:0] data;
+    bit error;
+    int rises;
+    align_off_edges();
+    presetn = 1'b0;
+    #(RESET_LENGTH / 2.0);
+    hold_at_beat = -1;
+    #(RESET_LENGTH / 2.0);
+    presetn = 1'b1;
+    rises = irq_rises;
+    apb_transfer(1'b1, ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_ABORTED, data, error, 1'b1);
+    if (error) fail($sformatf("IRQ_ENABLE write in the first cycle after presetn %s ended with PSLVERR", when));
+    pclk_cycles(40);
+    if (irq_rises != rises || irq !== 1'b0) fail($sformatf("irq rose after presetn %s", when));
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    apb_expect(ADDR_STATUS, shown, 32'h7F);
+  endtask
+
   // presetn asserted `cycles` pclk cycles after the setup phase of a bin or
   // result read. The bench drops the transfer, as a master on the same reset
   // would. The crossing must then serve a read of another word.
@@ -1992,7 +2470,7 @@
     logic [11:0] rw_address [8] = '{ADDR_WIN_START, ADDR_WIN_LEN, ADDR_ACCUM, ADDR_QSHIFT,
                                     ADDR_ESHIFT, ADDR_SSS_SHIFT, ADDR_IRQ_ENABLE, ADDR_BIN_ADDR};
     logic [31:0] rw_reset   [8] = '{32'd0, 32'd64, 32'd1, 32'd0, 32'd16, 32'd16, 32'd0, 32'd0};
-    logic [31:0] rw_field   [8] = '{32'h1FFF, 32'h1FFF, 32'h1F, 32'h7, 32'h1F, 32'h1F, 32'h1, 32'h1FFF};
+    logic [31:0] rw_field   [8] = '{32'h1FFF, 32'h1FFF, 32'h1F, 32'h7, 32'h1F, 32'h1F, 32'h3, 32'h1FFF};
 
     // Reset values
     apb_expect(ADDR_ID, ID_VALUE);
@@ -2015,6 +2493,13 @@
     apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     apb_expect(ADDR_IRQ_STATUS, 32'h0);
 
+    // Each enable alone, then both, with no event
+    for (int enable = 1; enable <= 3; enable++) begin
+      apb_write(ADDR_IRQ_ENABLE, enable);
+      apb_expect(ADDR_IRQ_ENABLE, enable);
+      expect_irq_quiet(20, $sformatf("with IRQ_ENABLE %0d and IRQ_STATUS 0", enable));
+    end
+
     // Read-only registers keep their value. The response to such a write is
     // not specified, so only its lack of effect is checked.
     apb_transfer(1'b1, ADDR_ID, 32'h0, data, error);
@@ -2112,12 +2597,20 @@
     apb_write(ADDR_CTRL, CTRL_ABORT);
     wait_status(STATUS_BUSY | STATUS_ABORTED, STATUS_ABORTED, 2000, "ABORT of an idle-fed search", data);
     apb_expect(ADDR_STATUS, STATUS_ABORTED, 32'h7F);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    pclk_cycles(2);
+    if (irq !== 1'b1) fail("irq low with IRQ_STATUS[1] and IRQ_ENABLE[1] set");
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    pclk_cycles(2);
+    if (irq !== 1'b0) fail("irq high after IRQ_STATUS[1] was cleared");
 
     // ABORT and START with ABORT while idle change nothing
     apb_write(ADDR_CTRL, CTRL_ABORT);
     apb_write(ADDR_CTRL, CTRL_START | CTRL_ABORT);
     pclk_cycles(20);
     apb_expect(ADDR_STATUS, STATUS_ABORTED, 32'h7F);
+    apb_expect(ADDR_IRQ_STATUS, 32'h0);
 
     // START clears ABORTED
     apb_write(ADDR_WIN_START, 32'd0);
@@ -2128,7 +2621,10 @@
     apb_write(ADDR_CTRL, CTRL_START | CTRL_ABORT);
     wait_status(STATUS_BUSY, 32'h0, 2000, "START with ABORT in a search", data);
     apb_expect(ADDR_STATUS, STATUS_ABORTED, 32'h7F);
-    apb_expect(ADDR_IRQ_STATUS, 32'h0);
+    apb_expect(ADDR_IRQ_STATUS, IRQ_ABORTED);
+    apb_write(ADDR_IRQ_STATUS, IRQ_ABORTED);
+
+    clear_set_sweep(1'b0, 12);
     core_cycles(1000);
   endtask
 
@@ -2227,6 +2723,9 @@
                   (test_name == "resets")   ? TEST_RESETS : TEST_REGISTERS;
     wait (test_finished);
 
+    if (latency_asserted != latency_measured)
+      fail($sformatf("%0d irq latencies measured, %0d asserted", latency_measured, latency_asserted));
+    if (latency_measured > 0) $display("irq latency in pclk cycles:%s", latency_seen);
     if (run_latency_max > 0) $display("FIGURE bin_update_cycles %0d", run_latency_max);
     finish_run();
   end
