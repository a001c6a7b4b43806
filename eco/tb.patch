diff -ruN a/tb/attn_top_tb.sv b/tb/attn_top_tb.sv
--- a/tb/attn_top_tb.sv	2026-12-23 23:05:25.805546190 +0000
+++ b/tb/attn_top_tb.sv	2026-12-23 23:51:36.727116585 +0000
@@ -234,11 +234,24 @@
     int           swaps;
 
     // sticky flags and status bits as the compute side holds them
-    bit  status_value [4];
-    real status_changed [4];
-    bit  status_unknown [4];
+    bit  status_value [5];
+    real status_changed [5];
+    bit  status_unknown [5];
     real clear_busy_until [2];
 
+    // CLEAR bit 2: the last accepted write, and the edges of both clocks and of the last compute release
+    bit     seen_busy;
+    real    seen_write_ns;
+    int     seen_requests;
+    int     seen_ignored;
+    real    ring_edge_ns;
+    real    clk_edge_ns;
+    real    release_ns;
+
+    // STATUS reads in order, with the edge that sampled each data flit
+    real         poll_ns [$];
+    logic [15:0] poll_word [$];
+
     // changes of the synchronized compute reset, for the lag of STATUS.COMPUTE_RESET
     real    reset_change_ns [$];
     bit     reset_change_level [$];
@@ -453,6 +466,7 @@
         read_buffer = 0;
         read_index = 0;
         release_edge = cycle;
+        release_ns = $realtime;
         release_count++;
         initial_credits = 0;
         if (trace)
@@ -717,6 +731,7 @@
     always @(posedge clk) begin
         bit was_applied;
         cycle++;
+        clk_edge_ns = $realtime;
 
         was_applied = reset_applied;
         reset_applied = !sync_second;
@@ -726,6 +741,10 @@
         sync_second = sync_first;
         sync_first = rst_n;
         set_status(2, !sync_second, $realtime);
+        if (!sync_second) begin
+            set_status(4, 1'b1, $realtime);
+            status_unknown[4] = 1'b0;
+        end
 
         if (reset_applied && cycle > 2)
             check_gating();
@@ -887,7 +906,7 @@
         logic [15:0] word;
         word = 16'h0000;
         mask = 16'h0000;
-        for (int index = 0; index < 4; index++) begin
+        for (int index = 0; index < 5; index++) begin
             word[index] = status_value[index];
             if (status_unknown[index] || $realtime - status_changed[index] < 3.0 * ring_period_ns + 2.0
                 || $realtime - ring_release_ns < 3.0 * ring_period_ns)
@@ -921,11 +940,33 @@
             end
             clear_busy_until[index] = $realtime + 8.0 * ring_period_ns;
         end
+        if (data[2])
+            request_seen_clear();
+    endfunction
+
+    // A bit-2 write is dropped while its handshake is busy, which is 1 to 5 ring cycles after an accepted one.
+    // Its clear loses to the reset's set if req[2] rises before the end of cycle 1 after a compute reset. The
+    // interface allows either outcome in cycle 1, but in simulation the synchronizer takes req[2] at the first
+    // edge, so the clear falls on the third edge, which begins cycle 4 at the latest, and the set wins.
+    function automatic void request_seen_clear();
+        seen_requests++;
+        if (seen_busy && $realtime < seen_write_ns + 5.5 * ring_period_ns) begin
+            seen_ignored++;
+            return;
+        end
+        seen_busy = 1'b1;
+        seen_write_ns = $realtime;
+        if (!rst_n || !sync_first || !sync_second || $realtime < release_ns + 2.0 * period_ns)
+            return;
+        status_unknown[4] = 1'b0;
+        status_value[4] = 1'b0;
+        status_changed[4] = $realtime + 4.0 * period_ns;
     endfunction
 
     function automatic void node_reset();
         node_expect_data = 1'b0;
         scratch = 16'h0000;
+        seen_busy = 1'b0;
         for (int index = 0; index < 2; index++)
             if ($realtime < clear_busy_until[index]) begin
                 status_unknown[index] = 1'b1;
@@ -936,6 +977,7 @@
     always @(posedge ring_clk) begin
         bit applied;
         ring_cycle++;
+        ring_edge_ns = $realtime;
 
         applied = !ring_sync_second;
         if (!ring_rst_n && ring_rst_seen) begin
@@ -960,6 +1002,14 @@
                     ring_flits_checked++;
                 if (ring_out_valid && ring_expect_reset && ring_out_data[2] === 1'b1)
                     reset_reads_high++;
+                if (ring_out_valid && ring_expect_read && ring_last_address == 0) begin
+                    poll_ns.push_back(last_status_read_ns);
+                    poll_word.push_back(ring_out_data);
+                    if (poll_ns.size() > 256) begin
+                        void'(poll_ns.pop_front());
+                        void'(poll_word.pop_front());
+                    end
+                end
                 if (ring_out_valid && ring_expect_read) begin
                     ring_last_read = ring_out_data;
                     ring_reads_done++;
@@ -1008,6 +1058,7 @@
                     end
                     4'h2: ring_expect_data = scratch;
                     4'h3: ring_expect_data = 16'hA771;
+                    4'h4: ring_expect_data = 16'h0001;
                     default: ring_expect_data = 16'h0000;
                 endcase
             end else if (node_execute && node_kind == 2'b10) begin
@@ -1108,26 +1159,52 @@
         wait (!ring_master_reset);
     endtask
 
+    // joint reset in the power-up order: rst_n is low for cycles clk edges and rises just after the
+    // ring_cycles-th ring_clk edge that samples ring_rst_n low, and ring_rst_n rises half a ring cycle later
     task automatic both_reset(int cycles, int ring_cycles);
-        #(period_ns * 0.1);
-        rst_n = 1'b0;
+        real last_ring_ns, rise_ns, fall_ns;
+        @(negedge ring_clk);
+        #(period_ns * 0.3);
         ring_rst_n = 1'b0;
-        fork
-            begin
-                repeat (cycles) @(negedge clk);
-                #(period_ns * 0.1);
-                rst_n = 1'b1;
-            end
-            begin
-                repeat (ring_cycles) @(posedge ring_clk);
-                @(negedge ring_clk);
-                #(period_ns * 0.3);
-                ring_rst_n = 1'b1;
-            end
-        join
+        last_ring_ns = ring_edge_ns + real'(ring_cycles) * ring_period_ns;
+        rise_ns = next_clk_edge(last_ring_ns) - 0.4 * period_ns;
+        if (rise_ns < last_ring_ns)
+            rise_ns += period_ns;
+        fall_ns = rise_ns - real'(cycles) * period_ns;
+        if (fall_ns <= $realtime)
+            fail($sformatf("joint reset: rst_n cannot be low for only %0d cycles", cycles));
+        else
+            #(fall_ns - $realtime);
+        rst_n = 1'b0;
+        #(rise_ns - $realtime);
+        rst_n = 1'b1;
+        @(negedge ring_clk);
+        #(period_ns * 0.3);
+        ring_rst_n = 1'b1;
         wait (model_valid && !ring_master_reset);
     endtask
 
+    // first rising edge of clk after a time, from the last edge seen
+    function automatic real next_clk_edge(real after_ns);
+        real edge_ns;
+        edge_ns = clk_edge_ns;
+        while (edge_ns <= after_ns)
+            edge_ns += period_ns;
+        return edge_ns;
+    endfunction
+
+    // rst_n is sampled low at exactly cycles clk edges, the first of them at first_edge_ns
+    task automatic timed_compute_reset(real first_edge_ns, int cycles);
+        if (first_edge_ns - 0.4 * period_ns <= $realtime) begin
+            fail($sformatf("compute reset placed %0.3f ns in the past", $realtime - first_edge_ns));
+            return;
+        end
+        #(first_edge_ns - 0.4 * period_ns - $realtime);
+        rst_n = 1'b0;
+        #(real'(cycles) * period_ns);
+        rst_n = 1'b1;
+    endtask
+
     // the test program acts just after the falling edge, once the drivers have run
     task automatic step();
         @(negedge clk);
@@ -1269,12 +1346,20 @@
         loads_dropped = 0;
         overlength_loads = 0;
         swaps = 0;
-        for (int index = 0; index < 4; index++) begin
+        for (int index = 0; index < 5; index++) begin
             status_value[index] = 1'b0;
             status_changed[index] = 0.0;
             status_unknown[index] = 1'b0;
         end
         status_value[2] = 1'b1;
+        status_value[4] = 1'b1;
+        seen_busy = 1'b0;
+        seen_write_ns = 0.0;
+        seen_requests = 0;
+        seen_ignored = 0;
+        ring_edge_ns = 0.0;
+        clk_edge_ns = 0.0;
+        release_ns = 0.0;
         next_first = 1'b1;
         result_beat = 0;
         groups_issued = 0;
@@ -1336,8 +1421,9 @@
         watchdog_ns = 200000.0 * period_ns;
         setup_done = 1'b1;
 
-        // power-up reset of both domains
-        repeat (12) @(negedge clk);
+        // power-up reset of both domains, rst_n released once ring_rst_n has been low for 4 ring_clk edges
+        repeat (4) @(posedge ring_clk);
+        @(negedge clk);
         #(period_ns * 0.1);
         rst_n = 1'b1;
         repeat (2) @(negedge ring_clk);
diff -ruN a/tb/attn_top_tests.svh b/tb/attn_top_tests.svh
--- a/tb/attn_top_tests.svh	2026-12-23 23:05:25.805672316 +0000
+++ b/tb/attn_top_tests.svh	2026-12-24 00:18:33.783078691 +0000
@@ -707,6 +707,361 @@
             fail("no row group compared with the reference model");
     endtask
 
+    // register checks for release 1.1
+    task automatic expect_word(int address, logic [15:0] expected, string what);
+        logic [15:0] word;
+        ring_read(address, word);
+        if (word !== expected)
+            fail($sformatf("%s: register %0d reads %h, expected %h", what, address, word, expected));
+    endtask
+
+    task automatic expect_identity(string what);
+        expect_word(4, 16'h0001, {"REVISION ", what});
+        expect_word(3, 16'hA771, {"ID ", what});
+    endtask
+
+    task automatic expect_seen(bit expected, string what);
+        logic [15:0] word;
+        ring_read(0, word);
+        if (word[4] !== expected)
+            fail($sformatf("%s: STATUS %h, expected COMPUTE_RESET_SEEN %b", what, word, expected));
+    endtask
+
+    // until a bit-2 write is accepted again
+    task automatic wait_seen_idle();
+        while ($realtime < seen_write_ns + 7.0 * ring_period_ns)
+            @(negedge ring_clk);
+    endtask
+
+    task automatic wait_ring_edge(real edge_ns);
+        while (ring_edge_ns < edge_ns - 0.01) begin
+            @(posedge ring_clk);
+            #(period_ns * 0.1);
+        end
+    endtask
+
+    // starts a packet just after a ring_clk edge and gives the edge that samples its data flit
+    task automatic timed_packet(logic [1:0] kind, int address, logic [15:0] data, output real data_ns);
+        wait (ring_queue.size() == 0);
+        @(posedge ring_clk);
+        #(period_ns * 0.1);
+        data_ns = ring_edge_ns + 2.0 * ring_period_ns;
+        ring_packet(kind, 0, address, data);
+    endtask
+
+    function automatic int ring_offset(real edge_ns, real from_ns);
+        return int'($floor((edge_ns - from_ns) / ring_period_ns + 0.5));
+    endfunction
+
+    task automatic check_write_edge(real write_ns, string what);
+        if (seen_write_ns < write_ns - 0.01 || seen_write_ns > write_ns + 0.01)
+            fail($sformatf("%s: the CLEAR write was accepted at %0.3f ns, planned for %0.3f ns", what, seen_write_ns,
+                           write_ns));
+    endtask
+
+    task automatic clear_seen(string what);
+        real write_ns;
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        ring_settle();
+        check_write_edge(write_ns, what);
+        wait_ring_edge(write_ns + 4.0 * ring_period_ns);
+        expect_seen(1'b0, what);
+    endtask
+
+    // The synchronized reset lies between the ring edge at edge_ns and the next one, so no ring edge samples it.
+    task automatic reset_between_ring_edges(real edge_ns);
+        real first_ns;
+        first_ns = next_clk_edge(edge_ns);
+        if (first_ns + 8.0 * period_ns >= edge_ns + ring_period_ns)
+            fail("an 8-cycle reset does not fit between two ring_clk edges");
+        timed_compute_reset(first_ns - period_ns, 8);
+        wait (model_valid);
+    endtask
+
+    // an 8-cycle compute reset in traffic, between two ring edges, while STATUS is read back to back
+    task automatic unseen_reset(int phase);
+        real reset_edge_ns, write_ns;
+        int reads_before, reads_after;
+        clear_seen("clear ahead of an unseen reset");
+        add_random_rows(500, 20, 120, SCORES_NORMAL);
+        wait_keys(keys_accepted + 150, 4000);
+        wait (ring_queue.size() == 0);
+        @(posedge ring_clk);
+        #(period_ns * 0.1);
+        poll_ns.delete();
+        poll_word.delete();
+        repeat (phase) ring_push(1'b0, 16'h0000);
+        for (int packet = 0; packet < 16; packet++)
+            ring_packet(2'b01, 0, 0, 16'(rand64()));
+        reset_edge_ns = ring_edge_ns + 14.0 * ring_period_ns;
+        reset_between_ring_edges(reset_edge_ns);
+        ring_settle();
+        reads_before = 0;
+        reads_after = 0;
+        foreach (poll_ns[index]) begin
+            int offset;
+            offset = ring_offset(poll_ns[index], reset_edge_ns);
+            if (poll_word[index][2] !== 1'b0)
+                fail($sformatf("STATUS %h at ring edge %0d from a reset between two ring edges", poll_word[index],
+                               offset));
+            if (offset <= 2 && poll_word[index][4] !== 1'b0)
+                fail($sformatf("STATUS %h at ring edge %0d, before the reset", poll_word[index], offset));
+            if (offset >= 3 && poll_word[index][4] !== 1'b1)
+                fail($sformatf("STATUS %h at ring edge %0d, after the reset", poll_word[index], offset));
+            if (offset <= 2)
+                reads_before++;
+            else
+                reads_after++;
+        end
+        if (reads_before < 4 || reads_after < 4)
+            fail($sformatf("unseen reset: %0d STATUS reads before it and %0d after it", reads_before, reads_after));
+
+        // the clear, with STATUS read back to back from its data flit on
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        poll_ns.delete();
+        poll_word.delete();
+        repeat (phase) ring_push(1'b0, 16'h0000);
+        for (int packet = 0; packet < 4; packet++)
+            ring_packet(2'b01, 0, 0, 16'(rand64()));
+        ring_settle();
+        check_write_edge(write_ns, "clear after an unseen reset");
+        if (poll_ns.size() != 4)
+            fail($sformatf("%0d STATUS reads after the clear, 4 sent", poll_ns.size()));
+        foreach (poll_ns[index]) begin
+            int offset;
+            offset = ring_offset(poll_ns[index], write_ns);
+            if (offset <= 2 && poll_word[index][4] !== 1'b1)
+                fail($sformatf("STATUS %h at W + %0d, before the clear can be seen", poll_word[index], offset));
+            if (offset >= 4 && poll_word[index][4] !== 1'b0)
+                fail($sformatf("STATUS %h at W + %0d after a clear of COMPUTE_RESET_SEEN", poll_word[index], offset));
+        end
+        $display("reset between ring edges (read phase %0d): %0d STATUS reads before, %0d after, none with COMPUTE_RESET",
+                 phase, reads_before, reads_after);
+    endtask
+
+    // a second bit-2 write delta ring cycles after an accepted one is dropped, so a reset placed between two ring
+    // edges before or after it still reads as seen
+    task automatic second_clear(int delta, bit reset_first);
+        real write_ns, reset_edge_ns;
+        int ignored;
+        string what;
+        string order;
+        order = "after";
+        if (reset_first)
+            order = "before";
+        what = $sformatf("second clear at W + %0d with the reset %s it", delta, order);
+        wait_seen_idle();
+        ignored = seen_ignored;
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        repeat (delta - 2) ring_push(1'b0, 16'h0000);
+        ring_packet(2'b10, 0, 1, 16'h0004);
+        reset_edge_ns = write_ns + real'(reset_first ? delta - 2 : delta) * ring_period_ns;
+        reset_between_ring_edges(reset_edge_ns);
+        ring_settle();
+        check_write_edge(write_ns, what);
+        if (seen_ignored != ignored + 1)
+            fail($sformatf("%s: the second write did not fall in the busy handshake", what));
+        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
+        expect_seen(1'b1, what);
+        clear_seen({"clear after a ", what});
+    endtask
+
+    // req[2] rises in the given cycle after an 8-cycle compute reset, cycle 0 beginning at the first edge at which
+    // the synchronized reset is deasserted
+    task automatic clear_near_reset(int cycle_index);
+        real write_ns;
+        int placed;
+        logic [15:0] word;
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        timed_compute_reset(next_clk_edge(write_ns) - real'(10 + cycle_index) * period_ns, 8);
+        wait (model_valid);
+        ring_settle();
+        check_write_edge(write_ns, "clear near a reset");
+        placed = int'($floor((write_ns - release_ns) / period_ns));
+        if (placed != cycle_index)
+            fail($sformatf("clear planned in cycle %0d after the reset rose in cycle %0d", cycle_index, placed));
+        wait_ring_edge(write_ns + 8.0 * ring_period_ns);
+        ring_read(0, word);
+        $display("req[2] rising in cycle %0d after a compute reset: COMPUTE_RESET_SEEN reads %b", placed, word[4]);
+        if (cycle_index <= 1 && word[4] !== 1'b1)
+            fail($sformatf("STATUS %h after a clear whose req[2] rose in cycle %0d after the reset", word, placed));
+        if (cycle_index >= 2 && word[4] !== 1'b0)
+            fail($sformatf("STATUS %h after a clear whose req[2] rose in cycle %0d after the reset", word, placed));
+        if (word[4] === 1'b1)
+            clear_seen($sformatf("clear after one in cycle %0d after the reset", placed));
+    endtask
+
+    task automatic ring_reset_keeps_flag();
+        step();
+        compute_reset(8);
+        repeat (40) step();
+        expect_seen(1'b1, "ahead of a ring reset");
+        ring_reset(4);
+        expect_identity("after a ring reset alone");
+        expect_seen(1'b1, "ring reset alone with the flag at 1");
+        clear_seen("clear ahead of a ring reset");
+        ring_reset(4);
+        expect_seen(1'b0, "ring reset alone with the flag at 0");
+    endtask
+
+    // A ring reset cuts a bit-2 handshake, and a compute reset sets the flag again meanwhile. The CLEAR write in
+    // the first packet after the ring reset is accepted.
+    task automatic ring_reset_in_clear(int offset);
+        real write_ns;
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        fork
+            reset_between_ring_edges(write_ns + ring_period_ns);
+            begin
+                wait_ring_edge(write_ns + real'(offset - 1) * ring_period_ns);
+                ring_reset(4);
+            end
+        join
+        check_write_edge(write_ns, "clear cut by a ring reset");
+        ring_write(1, 16'h0004);
+        expect_seen(1'b0, $sformatf("clear in the first packet after a ring reset at W + %0d", offset));
+    endtask
+
+    // FILL_DROPPED, FILL_OVERLENGTH and COMPUTE_RESET_SEEN cleared by one write, each once
+    task automatic clear_three_flags();
+        real write_ns;
+        reset_with_dropped_load();
+        load_plan.push_back(plan_load(257, 256, 1'b1, 1'b1, START_CREDIT, 0));
+        add_random_rows(700, 40, 200, SCORES_NORMAL);
+        wait_drained(6000);
+        expect_word(0, 16'h0013, "STATUS with three flags set");
+        ring_write(1, 16'hFFF8);
+        expect_word(0, 16'h0013, "STATUS after CLEAR bits 3 to 15");
+
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0007, write_ns);
+        poll_ns.delete();
+        poll_word.delete();
+        ring_packet(2'b01, 0, 0, 16'(rand64()));
+        ring_packet(2'b01, 0, 0, 16'(rand64()));
+        reset_between_ring_edges(write_ns + 4.0 * ring_period_ns);
+        ring_settle();
+        check_write_edge(write_ns, "clear of three flags");
+        if (poll_ns.size() != 2 || poll_word[0] !== 16'h0013 || poll_word[1] !== 16'h0000)
+            fail($sformatf("STATUS reads at W + 2 and W + 4 of a clear of three flags: %p", poll_word));
+        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
+        expect_word(0, 16'h0010, "STATUS after a reset that follows a clear of three flags");
+    endtask
+
+    // A bit-0 write that comes while the previous clear's ack is still high is held, and clears FILL_DROPPED set
+    // again after the first clear. The flag is set by a load in cycle 10 after a reset that spans the first clear.
+    task automatic held_clear_dropped();
+        real write_ns;
+        logic [15:0] word;
+        wait (ring_queue.size() == 0);
+        repeat (8) @(negedge ring_clk);
+        timed_packet(2'b10, 1, 16'h0001, write_ns);
+        repeat (2) ring_push(1'b0, 16'h0000);
+        ring_packet(2'b10, 0, 1, 16'h0001);
+        poll_ns.delete();
+        poll_word.delete();
+        ring_packet(2'b01, 0, 0, 16'(rand64()));
+        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 10));
+        timed_compute_reset(next_clk_edge(write_ns) - 4.0 * period_ns, 8);
+        wait (model_valid);
+        ring_settle();
+        if (poll_ns.size() != 1 || poll_word[0][0] !== 1'b1)
+            fail($sformatf("FILL_DROPPED not set again between two clears: STATUS %p", poll_word));
+        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
+        ring_read(0, word);
+        if (word[0] !== 1'b0)
+            fail($sformatf("STATUS %h after a bit-0 clear held from W + 4", word));
+    endtask
+
+    // the same for bit 1, with FILL_OVERLENGTH set again by beat 256 of a load without fill_last
+    task automatic held_clear_overlength();
+        real write_ns, set_ns;
+        logic [15:0] word;
+        wait_drained(6000);
+        load_plan.push_back(plan_load(256, 256, 1'b0, 1'b1, START_CREDIT, 0));
+        load_plan.push_back(plan_load(100, 0, 1'b1, 1'b1, START_CREDIT, 0));
+        add_random_rows(1200, 40, 200, SCORES_NORMAL);
+        wait_trigger(TRIGGER_MID_LOAD, 4000);
+        set_ns = $realtime + 156.0 * period_ns;
+        while ($realtime < set_ns - 5.0 * ring_period_ns)
+            step();
+        timed_packet(2'b10, 1, 16'h0002, write_ns);
+        repeat (2) ring_push(1'b0, 16'h0000);
+        ring_packet(2'b10, 0, 1, 16'h0002);
+        poll_ns.delete();
+        poll_word.delete();
+        ring_packet(2'b01, 0, 0, 16'(rand64()));
+        ring_settle();
+        if (set_ns < write_ns + 1.0 * ring_period_ns || set_ns > write_ns + 3.5 * ring_period_ns)
+            fail($sformatf("beat 256 planned %0.1f ring cycles after the first clear", (set_ns - write_ns) / ring_period_ns));
+        if (poll_ns.size() != 1 || poll_word[0][1] !== 1'b1)
+            fail($sformatf("FILL_OVERLENGTH not set again between two clears: STATUS %p", poll_word));
+        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
+        ring_read(0, word);
+        if (word[1] !== 1'b0)
+            fail($sformatf("STATUS %h after a bit-1 clear held from W + 4", word));
+        wait_drained(12000);
+        step();
+        compute_reset(8);
+    endtask
+
+    // joint reset at its minimum from a varied state, ring_rst_n first sampled low offset ring cycles after the
+    // edge that samples a bit-2 write's data flit
+    task automatic joint_reset_in_clear(int offset);
+        real write_ns;
+        if (chance(50))
+            reset_with_dropped_load();
+        ring_write(2, 16'(rand64()));
+        add_random_rows(300, 20, 120, SCORES_NORMAL);
+        wait_keys(keys_accepted + rand_range(20, 120), 3000);
+        wait_seen_idle();
+        timed_packet(2'b10, 1, 16'h0004, write_ns);
+        wait_ring_edge(write_ns + real'(offset - 1) * ring_period_ns);
+        score_enable = 1'b0;
+        both_reset(8, 4);
+        repeat (3) @(negedge ring_clk);
+        expect_word(0, 16'h0010, $sformatf("STATUS after a joint reset at W + %0d", offset));
+        expect_identity("after a joint reset");
+        expect_word(2, 16'h0000, "SCRATCH after a joint reset");
+        score_enable = 1'b1;
+    endtask
+
+    task automatic test_reset_seen();
+        // power-up in the specified order, from a random start state
+        repeat (3) @(negedge ring_clk);
+        expect_word(0, 16'h0010, "STATUS after power-up");
+        expect_identity("after power-up");
+        step();
+        compute_reset(8);
+        expect_identity("after a compute reset alone");
+        add_random_rows(300, 20, 120, SCORES_NORMAL);
+        wait_drained(4000);
+
+        unseen_reset(0);
+        unseen_reset(1);
+        wait_drained(6000);
+        for (int delta = 2; delta <= 5; delta++) begin
+            second_clear(delta, 1'b1);
+            second_clear(delta, 1'b0);
+        end
+        for (int cycle_index = -6; cycle_index <= 3; cycle_index++)
+            clear_near_reset(cycle_index);
+        ring_reset_keeps_flag();
+        for (int offset = 0; offset < 4; offset++)
+            ring_reset_in_clear(offset);
+        clear_three_flags();
+        held_clear_dropped();
+        held_clear_overlength();
+        for (int offset = 0; offset <= 6; offset++)
+            joint_reset_in_clear(offset);
+        add_random_rows(300, 20, 120, SCORES_NORMAL);
+        wait_drained(6000);
+        $display("CLEAR bit 2: %0d writes, %0d dropped by a busy handshake", seen_requests, seen_ignored);
+    endtask
+
     task automatic run_test();
         case (test_name)
             "workload": test_workload();
@@ -719,6 +1074,7 @@
             "fill_errors": test_fill_errors();
             "fill_timing": test_fill_timing();
             "vectors": test_vectors();
+            "reset_seen": test_reset_seen();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
     endtask
