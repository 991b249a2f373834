--- a/tb/publisher_tb.sv
+++ b/tb/publisher_tb.sv
@@ -24,6 +24,7 @@
     localparam int SETUP_TRANSFERS = 8;
     localparam int SLOT_CYCLES = 4;
     localparam int GROUP_SEARCH_CYCLES = 2;
+    localparam int REPLAY_HOLD_CYCLES = 600;
 
     // Minimum reset length in ns
     localparam real RESET_NS = 60.0;
@@ -52,6 +53,7 @@
     localparam logic [15:0] REG_BEATS = 16'h0004;
     localparam logic [15:0] REG_GAP_REQUESTS = 16'h0005;
     localparam logic [15:0] REG_REPLAY_MISSES = 16'h0006;
+    localparam logic [15:0] REG_REPLAY_ENABLE = 16'h0007;
     localparam logic [15:0] REG_INSTRUMENT = 16'h0010;
     localparam logic [11:0] REG_BAND_BASE = 12'h000;
     localparam logic [11:0] REG_WALKER_ENABLE = 12'h001;
@@ -410,6 +412,24 @@
     bit ring_ready_seen = 1'b0;
     bit ring_release_check = 1'b0;
 
+    // REPLAY_ENABLE as the ports show it. A write counts from the first clk edge after its response;
+    // between its acceptance and then the bit may hold either value.
+    bit replay_enabled = 1'b1;
+    bit replay_known = 1'b1;
+    bit replay_write_open = 1'b0;
+    bit replay_write_value = 1'b0;
+    longint replay_write_cycle = 0;
+    longint replay_settled_cycle = 0;
+    bit replay_settled_busy = 1'b0;
+
+    // The bench's own gap request, held on the port until an edge takes it
+    bit offer_open = 1'b0;
+    longint offer_cycle = 0;
+    longint offer_taken_cycle = -1;
+
+    // REPLAY_ENABLE run in progress: 1 replay_enable, 2 replay_reset
+    int replay_run = 0;
+
     // Reporting
 
     function automatic void report_error(input string text);
@@ -437,6 +457,17 @@
         $finish;
     endtask
 
+    // Stop the run at a broken REPLAY_ENABLE rule
+    function automatic void replay_fail(input string text);
+        if (finished)
+            return;
+        report_error(text);
+        $display("BENCH FAIL");
+        finished = 1'b1;
+        $error("REPLAY_ENABLE: %s", text);
+        $finish;
+    endfunction
+
     function automatic string side_level(input int key);
         return $sformatf("%s level %0d", key >= 256 ? "ask" : "bid", key % 256);
     endfunction
@@ -464,6 +495,9 @@
         gap_missing = 0;
         egress_held = 1'b0;
         egress_started = 1'b0;
+        replay_enabled = 1'b1;
+        replay_known = 1'b1;
+        replay_write_open = 1'b0;
         for (int s = 0; s < 4; s++) begin
             accepted_for_shard[s] = 0;
             expected_count[s] = 0;
@@ -1971,6 +2005,27 @@
             if (!egress_ready)
                 egress_stall_cycle = cycle;
 
+            // REPLAY_ENABLE: after a write of 1, gap_ready is high unless an answer is under way
+            if (replay_write_open && ring_rsp_valid === 1'b1) begin
+                replay_write_open = 1'b0;
+                replay_settled_cycle = cycle;
+                replay_settled_busy = gap_pending;
+                assert (ring_rsp_error === 1'b0)
+                else replay_fail($sformatf("write of %0d answered with ring_rsp_error", replay_write_value));
+                replay_enabled = replay_write_value;
+                replay_known = 1'b1;
+                if (replay_write_value)
+                    assert (gap_pending || gap_ready === 1'b1)
+                    else replay_fail($sformatf("gap_ready %b at the first clk edge after the response of a write of 1, with no answer under way",
+                                               gap_ready));
+            end
+
+            // While the bit is 0, no request is taken
+            if (replay_known && !replay_enabled && !replay_write_open)
+                assert (gap_ready === 1'b0)
+                else replay_fail($sformatf("gap_ready %b %0d cycles after the response of a write of 0%s", gap_ready,
+                                           cycle - replay_settled_cycle, gap_valid ? ", and the offered request was taken" : ""));
+
             // Gap handshake
             if (gap_pending && gap_ready === 1'b1)
                 report_error("gap_ready high while an answer is under way");
@@ -2045,6 +2100,10 @@
             ring_high_edges = 0;
             if (ring_low_edges > 3) begin
                 ring_outstanding = 0;
+                if (replay_write_open) begin
+                    replay_write_open = 1'b0;
+                    replay_known = 1'b0;
+                end
                 if (ring_req_ready !== 1'b0 || ring_rsp_valid !== 1'b0)
                     report_error($sformatf("ring reset: ring_req_ready %b ring_rsp_valid %b", ring_req_ready, ring_rsp_valid));
             end
@@ -2074,6 +2133,11 @@
                     report_error("ring request accepted while another is outstanding");
                 ring_outstanding = 1;
                 ring_requests++;
+                if (ring_req_write && ring_req_addr == REG_REPLAY_ENABLE && rst_n) begin
+                    replay_write_open = 1'b1;
+                    replay_write_value = ring_req_wdata[0];
+                    replay_write_cycle = cycle;
+                end
             end
             if (ring_rsp_valid === 1'b1 && ring_rsp_ready) begin
                 if (ring_outstanding == 0 && ring_low_edges == 0)
@@ -2084,6 +2148,28 @@
         end
     end
 
+    // Withdraw the bench's own gap request after the edge that takes it
+    always @(posedge clk) begin
+        if (offer_open && gap_ready === 1'b1) begin
+            offer_taken_cycle = cycle;
+            #(drive_delay);
+            gap_valid = 1'b0;
+            offer_open = 1'b0;
+        end
+    end
+
+    // Run the REPLAY_ENABLE runs in a process of their own. The bench's build expands every task in the
+    // process that calls it, and the compiler's time grows faster than the size of one process.
+    initial
+        forever begin
+            wait (replay_run != 0);
+            if (replay_run == 1)
+                run_replay_enable();
+            else
+                run_replay_reset();
+            replay_run = 0;
+        end
+
     // Drivers
 
     function automatic logic [255:0] ingest_word(input int index);
@@ -2867,7 +2953,7 @@
         ring_expect_error(1'b1, REG_ID);
         ring_expect_error(1'b1, REG_STAMP_LO);
         ring_expect_error(1'b1, REG_BEATS);
-        ring_expect_error(1'b0, 16'h0007);
+        ring_expect_error(1'b0, 16'h0008);
         ring_expect_error(1'b1, 16'h0020);
         ring_expect_error(1'b0, 16'h0FFF);
         ring_expect_error(1'b1, shard_address(2, REG_EVENTS_APPLIED));
@@ -3302,6 +3388,296 @@
             report_error("stamp_placement: the case put no STAMP behind a lone-message beat of a backed-up delta queue, or none in the image stream");
     endtask
 
+    // REPLAY_ENABLE access
+
+    task automatic replay_write(input logic [31:0] data);
+        logic [31:0] rdata;
+        bit error;
+        ring_access(1'b1, REG_REPLAY_ENABLE, data, rdata, error);
+        assert (error === 1'b0 && rdata === 32'd0)
+        else replay_fail($sformatf("write of %h answered with data %h and ring_rsp_error %b", data, rdata, error));
+    endtask
+
+    task automatic replay_expect(input bit value, input string when);
+        logic [31:0] rdata;
+        bit error;
+        ring_access(1'b0, REG_REPLAY_ENABLE, '0, rdata, error);
+        assert (error === 1'b0 && rdata === {31'd0, value})
+        else replay_fail($sformatf("read %s gives %h with ring_rsp_error %b, expected %0d", when, rdata, error, value));
+    endtask
+
+    // A counter read while a request waits
+    task automatic replay_counter(input logic [15:0] address, input longint value, input string name);
+        logic [31:0] rdata;
+        bit error;
+        ring_access(1'b0, address, '0, rdata, error);
+        assert (error === 1'b0 && rdata === 32'(value))
+        else replay_fail($sformatf("%s reads %0d with ring_rsp_error %b while a request waits, expected %0d", name, rdata, error, value));
+    endtask
+
+    // An access that must be refused
+    task automatic replay_refused(input bit write, input logic [15:0] address, input logic [31:0] data);
+        logic [31:0] rdata;
+        bit error;
+        ring_access(write, address, data, rdata, error);
+        assert (error === 1'b1)
+        else replay_fail($sformatf("%s of %h answered without ring_rsp_error", write ? "write" : "read", address));
+    endtask
+
+    // Offer a gap request relative to the next beat number just after a clk edge; it stays until an edge takes it
+    task automatic gap_offer(input longint first, input int count);
+        clk_step();
+        first += beat_number;
+        gap_data = {6'h00, 10'(count), 48'(first < 0 ? 0 : first)};
+        gap_valid = 1'b1;
+        offer_open = 1'b1;
+        offer_cycle = cycle;
+        offer_taken_cycle = -1;
+    endtask
+
+    // Wait until the offer is taken and its answer has gone out
+    task automatic gap_wait_answer(input string what);
+        longint started;
+        started = cycle;
+        while ((offer_open || gap_pending) && cycle - started < 20000)
+            clk_step();
+        assert (!offer_open && !gap_pending)
+        else replay_fail($sformatf("%s: request %s", what, offer_open ? "never taken" : "not answered in full"));
+    endtask
+
+    // After a write of 1, a request that was waiting on the port is taken by the first clk edge after the response
+    task automatic replay_taken_by_response(input string what);
+        assert (!offer_open && offer_taken_cycle >= 0 && offer_taken_cycle <= replay_settled_cycle)
+        else replay_fail($sformatf("%s: request offered at cycle %0d %s, the write of 1 was answered by cycle %0d", what, offer_cycle,
+                                   offer_open ? "still waits" : $sformatf("taken at cycle %0d", offer_taken_cycle), replay_settled_cycle));
+    endtask
+
+    // Hold a request while the bit is 0, then set the bit
+    task automatic replay_held_then_set(input int hold, input string what, input bit counters = 1'b1);
+        if (!offer_open)
+            gap_offer(-8, 8);
+        repeat (hold)
+            clk_step();
+        if (counters) begin
+            replay_counter(REG_GAP_REQUESTS, gap_accepted, "GAP_REQUESTS");
+            replay_counter(REG_REPLAY_MISSES, gap_missing, "REPLAY_MISSES");
+        end
+        assert (offer_open)
+        else replay_fail($sformatf("%s: request taken at cycle %0d while the bit was 0", what, offer_taken_cycle));
+        replay_write(32'd1);
+        replay_taken_by_response(what);
+        gap_wait_answer(what);
+    endtask
+
+    // One ring write of the replay case, with the error bit of writes.hex
+    task automatic replay_case_write(input logic [87:0] word);
+        logic [15:0] address;
+        logic [31:0] data;
+        logic [31:0] rdata;
+        bit error;
+        address = word[47:32];
+        data = word[31:0];
+        ring_access(1'b1, address, data, rdata, error);
+        assert (error === word[48])
+        else replay_fail($sformatf("case write of %h to %h: ring_rsp_error %b, writes.hex expects %b", data, address, error, word[48]));
+        $display("replay case: write of %h to %h %s at event %0d, REPLAY_ENABLE %0d", data, address, error ? "refused" : "taken",
+                 events_sent, replay_enabled);
+        if (address == REG_REPLAY_ENABLE && data[0] && offer_open)
+            replay_taken_by_response("case write of 1");
+        if (address == REG_REPLAY_ENABLE && !data[0] && !offer_open)
+            gap_offer(-GAP_WINDOW, GAP_WINDOW);
+        replay_expect(replay_enabled, $sformatf("after the case write to %h", address));
+    endtask
+
+    // Register behaviour before any traffic
+    task automatic replay_register_checks();
+        logic [31:0] values [6] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h8000_0001, 32'h0000_0002, 32'h0000_0003};
+        logic [15:0] refused [5] = '{16'h0000, 16'h0006, 16'h0017, 16'h0107, 16'h1007};
+        replay_expect(1'b1, "at reset");
+        replay_expect(1'b1, "after a read");
+        foreach (values[i]) begin
+            replay_write(values[i]);
+            replay_expect(values[i][0], $sformatf("after a write of %h", values[i]));
+        end
+
+        // Neighbours are still refused, and writes elsewhere leave the bit
+        for (int bit_value = 0; bit_value < 2; bit_value++) begin
+            replay_write(32'(1 - bit_value));
+            for (logic [15:0] address = 16'h0008; address <= 16'h000F; address++) begin
+                replay_refused(1'b0, address, '0);
+                replay_refused(1'b1, address, 32'(bit_value));
+            end
+            foreach (refused[i])
+                replay_refused(1'b1, refused[i], 32'(bit_value));
+            ring_write(REG_INSTRUMENT + 16'(bit_value), 32'(bit_value));
+            replay_expect(1'(1 - bit_value), $sformatf("after writes of %0d to other registers", bit_value));
+        end
+        replay_write(32'd1);
+        ring_expect(REG_GAP_REQUESTS, 32'd0, "GAP_REQUESTS");
+        ring_expect(REG_REPLAY_MISSES, 32'd0, "REPLAY_MISSES");
+        $display("replay register: reset value, bit 0 alone written, 0x008 to 0x00F and other registers refused");
+    endtask
+
+    // Write 0 at several points of an answer; every beat of it goes out and no request is taken after it
+    task automatic replay_answer_rounds();
+        longint firsts [3] = '{-GAP_WINDOW, -700, -GAP_WINDOW};
+        int counts [3] = '{GAP_WINDOW, 600, GAP_WINDOW};
+        int delays [3] = '{20, 150, 280};
+        foreach (delays[round]) begin
+            int answered;
+            gap_offer(firsts[round], counts[round]);
+            while (offer_open)
+                clk_step();
+            answered = replay_beats;
+            repeat (delays[round])
+                clk_step();
+            replay_write(32'd0);
+            assert (replay_settled_busy)
+            else replay_fail($sformatf("answer round %0d: the answer ended before the write's response", round));
+            $display("replay answer round %0d: write of 0 answered %0d cycles after the acceptance, %0d beats of the answer out when the write returned",
+                     round, replay_settled_cycle - gap_accept_cycle, replay_beats - answered);
+            gap_wait_answer($sformatf("answer round %0d", round));
+            gap_offer(-8, 8);
+            replay_held_then_set(REPLAY_HOLD_CYCLES, $sformatf("answer round %0d", round));
+        end
+    endtask
+
+    // Offer a request after each count of clk edges from a write of 0's acceptance at the ring port to just
+    // past its response. The clocks keep their phase from round to round, so the write takes effect at the same
+    // edge each time, and the last request taken meets that edge or the one before it.
+    task automatic replay_race();
+        int span;
+        int taken;
+        int held;
+        int last_taken;
+        int first_held;
+        replay_write(32'd1);
+        span = int'(replay_settled_cycle - replay_write_cycle) + 3;
+        taken = 0;
+        held = 0;
+        last_taken = -1;
+        first_held = -1;
+        for (int edges = 1; edges <= span; edges++) begin
+            fork
+                replay_write(32'd0);
+                begin
+                    wait (replay_write_open);
+                    repeat (edges - 1)
+                        clk_step();
+                    gap_offer(-4, 4);
+                end
+            join
+            if (!offer_open) begin
+                assert (offer_taken_cycle < replay_settled_cycle)
+                else replay_fail($sformatf("race after %0d edges: request taken at cycle %0d, after the response of the write of 0 (cycle %0d)",
+                                           edges, offer_taken_cycle, replay_settled_cycle));
+                taken++;
+                last_taken = edges;
+                gap_wait_answer($sformatf("race after %0d edges", edges));
+                gap_offer(-4, 4);
+            end else begin
+                held++;
+                if (first_held < 0)
+                    first_held = edges;
+            end
+            replay_held_then_set(20, $sformatf("race after %0d edges", edges), 1'b0);
+        end
+        $display("replay race: requests offered after 1 to %0d clk edges from the acceptance of a write of 0, answered %0d edges after it; %0d taken (the last after %0d edges), %0d waited for the bit (the first after %0d edges)",
+                 span, span - 3, taken, last_taken, held, first_held);
+        assert (taken > 0 && held > 0)
+        else replay_fail("the race never saw both outcomes");
+    endtask
+
+    // REPLAY_ENABLE cleared and set between events, during answers and against offered requests
+    task automatic run_replay_enable();
+        int first;
+        watchdog_cycles = 300000;
+        load_case(case_name);
+        if (write_total == 0) begin
+            report_error("the replay_enable case has no ring writes between events");
+            finish_run();
+        end
+        power_on(100.0);
+        replay_register_checks();
+        apply_config();
+        start_checking();
+
+        // Case traffic with the case's writes; a request waits while the bit is 0
+        driver_done = 1'b0;
+        first = 0;
+        for (int w = 0; w < write_total; w++) begin
+            int index;
+            index = int'(write_word[w][87:56]);
+            if (index > first) begin
+                drive_events(first, index);
+                first = index;
+            end
+            wait_applied();
+            replay_case_write(write_word[w]);
+        end
+        drive_events(first, event_total);
+        driver_done = 1'b1;
+        wait_for_deltas(case_name);
+        gap_wait_answer("case traffic");
+        progress("replay case done");
+
+        replay_answer_rounds();
+        replay_race();
+        finish_case();
+        replay_expect(1'b1, "at the end");
+    endtask
+
+    // Core and ring resets while the bit is 0
+    task automatic run_replay_reset();
+        longint release_cycle;
+        watchdog_cycles = 100000;
+        event_total = 0;
+        delta_total = 0;
+        power_on(100.0);
+        checking = 1'b1;
+
+        // A core reset sets the bit, and the request that waits through it is taken once gap_ready rises
+        for (int kind = 1; kind <= 3; kind += 2) begin
+            replay_write(32'd0);
+            gap_offer(-8, 8);
+            repeat (300)
+                clk_step();
+            #(0.29);
+            progress(kind == 1 ? "core reset" : "core and ring reset");
+            reset_pulse(kind);
+            @(posedge clk);
+            release_cycle = cycle;
+            gap_wait_answer("after the core reset");
+            assert (offer_taken_cycle - release_cycle <= 4)
+            else replay_fail($sformatf("request waiting through the core reset taken %0d cycles after the release", offer_taken_cycle - release_cycle));
+            $display("replay reset: the request that waited through the reset was taken at clk edge %0d after the release",
+                     offer_taken_cycle - release_cycle + 1);
+            replay_expect(1'b1, "after the core reset");
+            gap_offer(-4, 4);
+            gap_wait_answer("second request after the core reset");
+        end
+
+        // A ring reset leaves the bit, whichever value it holds
+        for (int value = 1; value >= 0; value--) begin
+            replay_write(32'(value));
+            if (value == 0)
+                gap_offer(-8, 8);
+            repeat (200)
+                clk_step();
+            #(0.43);
+            progress($sformatf("ring reset with the bit %0d", value));
+            reset_pulse(2);
+            replay_expect(1'(value), "after the ring reset");
+        end
+        replay_held_then_set(REPLAY_HOLD_CYCLES, "after the ring reset");
+        $display("replay reset: core resets set the bit, a ring reset leaves it");
+
+        // Events after the resets
+        sweep_events(0);
+        wait_for_deltas("replay reset");
+        finish_case_sweep();
+    endtask
+
     // One test from power-on, with its case
     task automatic run_test(input string name, input bit single);
         case (name)
@@ -3331,6 +3707,10 @@
             "stamp_placement": run_stamp_placement();
             "dirty_race": run_dirty_race();
             "band_base": run_band_base();
+            "replay_enable", "replay_reset": begin
+                replay_run = name == "replay_enable" ? 1 : 2;
+                wait (replay_run == 0);
+            end
             default: report_error($sformatf("unknown test %s", name));
         endcase
     endtask
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -159,6 +159,39 @@
 readies and ``egress_valid`` must rise within 4 cycles of their clock, and no
 control output may be unknown from then on.
 
+REPLAY_ENABLE
+-------------
+
+The bench follows ``REPLAY_ENABLE`` from the ring port alone. A write of the
+register counts from the first rising edge of ``clk`` at which the
+``ring_rsp_valid`` of its response is high. Between its acceptance at the
+ring port and that edge the bit may hold either value. From the edge that
+counts a write of 0 until a write of 1 is accepted, ``gap_ready`` must be low
+at every edge, so no request can be taken. At the edge that counts a write of
+1, ``gap_ready`` must be high unless an answer is under way. A write of the
+register answered with ``ring_rsp_error`` is an error. A core reset sets the
+bit. A ring reset that discards the response of a write of the register
+leaves the bit unknown until the next write of it is answered. Each of these
+checks, and each check of the two ``REPLAY_ENABLE`` runs below, stops the run
+with ``$error`` at once.
+
+A write of 0 and an acceptance in the same cycle cannot be aimed from the
+ports, because the write takes effect at some edge between its acceptance at
+the ring port and its response. ``replay_enable`` reaches the case with a
+race of one round for every ``clk`` edge of that span. Each round writes 0
+and puts a four-beat request on the port just after the Nth ``clk`` edge that
+follows the write's acceptance, N from 1 to 3 past the edge of the response.
+Since ``ring_clk`` is exactly ten ``clk`` periods, the two clocks keep their
+phase from round to round and the write takes effect at the same edge in
+every round. The last round whose request is taken therefore meets that edge
+or the edge before it, and the bench cannot tell which. A request that is
+taken must be answered bit for bit with every beat, and ``gap_ready`` must
+then stay low. A request that is not taken must wait on the port until a
+write of 1, and be taken by the first edge after that write's response. The
+run fails unless both outcomes occur. On the patched RTL the response of a
+write is seen 50 edges after its acceptance, requests put on the port after
+up to 6 edges are taken and the rest wait.
+
 Runs
 ----
 
@@ -167,7 +200,9 @@
 ``tests/cases``). Several runs can be named in one simulation, separated by
 commas (``+test=gap,held_delta``). Each then starts from its own power-on,
 and ``+case`` is not read. Sign-off takes at most twelve runs, so the
-entries in ``design.json`` combine some of them.
+entries in ``design.json`` combine some of them. Sign-off runs the bench from
+the repository's root, so in release 1.2's patched copy the entry with the
+``REPLAY_ENABLE`` runs names the copy's cases with ``+cases``.
 
 .. list-table::
    :header-rows: 1
@@ -272,6 +307,26 @@
      - Every reject reason and dropped events. The case must hold all six
        reasons. The stamp field and bit 31 of each event are filled with
        random bits, which the design must ignore.
+   * - ``replay_enable``
+     - replay_enable
+     - ``REPLAY_ENABLE`` reads 1 after reset and twice in a row, and six
+       writes with bits [31:1] set and clear read back as bit 0. Reads and
+       writes of 0x008 to 0x00F are refused, and refused writes of the other
+       bit value to 0x000, 0x006, 0x017, 0x107 and node 1's 0x007, and a
+       write of ``INSTRUMENT0`` or ``INSTRUMENT1`` at its reset value, leave
+       the bit. The case's writes then clear and set the bit between events
+       while a request for the whole window waits. Three answers of 512 or
+       600 beats each meet a write of 0 20, 150 and 280 cycles after their
+       acceptance, must be answered in full, and are followed by a request
+       that waits 600 cycles while ``GAP_REQUESTS`` and ``REPLAY_MISSES`` are
+       read. The race above ends the run.
+   * - ``replay_reset``
+     - none
+     - A core reset alone and both resets, each while the bit is 0 with a
+       request waiting on the port: the request is taken within 4 cycles of
+       the release and the bit reads 1, and a second request is taken. Ring
+       resets with the bit at 1 and at 0 leave it, and the request offered
+       before the second one waits 600 more cycles, until a write of 1.
    * - ``stamps``
      - stamps
      - ``STAMP`` markers and stamp extension. Every shard's delta stamps must
@@ -300,8 +355,9 @@
        least one in the image stream and one in the delta stream whose lone
        beat followed its predecessor in the next slot of the shard.
 
-All runs together take about 8 s of Verilator run time (the bench build
-takes about two minutes).
+All runs together take about 10 s of Verilator run time, 3 s of them in the
+ring entry with the two ``REPLAY_ENABLE`` runs. The sign-off command builds
+the bench in about eight minutes.
 
 Limits of the delta-wait, placement and pass-time checks
 --------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=reset_ring",
       "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
       "+test=gap,held_delta",
-      "+test=ring,band_base",
+      "+test=ring,band_base,replay_enable,replay_reset +cases=build/eco/src/tests/cases",
       "+test=same_level",
       "+test=busy_level,dirty_race",
       "+test=backpressure",
