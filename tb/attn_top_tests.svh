    task automatic wait_keys(longint count, int limit);
        int waited;
        waited = 0;
        while (keys_accepted < count && waited < limit) begin
            step();
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("only %0d of %0d keys accepted after %0d cycles", keys_accepted, count, limit));
    endtask

    // rate over a window of the stream, in keys per 1000 cycles
    task automatic measure_rate(int from_key, int to_key, output real rate);
        longint start_cycle, start_keys;
        wait_keys(from_key, 50000);
        start_cycle = cycle;
        start_keys = keys_accepted;
        wait_keys(to_key, 50000);
        rate = 1000.0 * real'(keys_accepted - start_keys) / real'(cycle - start_cycle);
    endtask

    task automatic add_random_rows(int keys_wanted, int shortest, int longest, int mode);
        int first;
        first = stream_len;
        while (stream_len < first + keys_wanted)
            add_row(rand_range(shortest, longest), mode);
    endtask

    function automatic logic [511:0] same_values(int value);
        logic [511:0] word;
        for (int column = 0; column < COLUMNS; column++)
            word[8 * column +: 8] = 8'(value);
        return word;
    endfunction

    function automatic logic [511:0] edge_values();
        logic [511:0] word;
        for (int column = 0; column < COLUMNS; column++) begin
            case (rand_range(0, 3))
                0: word[8 * column +: 8] = 8'h80;
                1: word[8 * column +: 8] = 8'h7F;
                2: word[8 * column +: 8] = 8'(rand64());
                default: word[8 * column +: 8] = (column % 2) ? 8'h80 : 8'h7F;
            endcase
        end
        return word;
    endfunction

    // one row group from four rows of (exponent, fraction) pairs
    task automatic push_exponent_row(int exponents [ROWS][$], int fractions [ROWS][$], int value_mode);
        int keys;
        keys = exponents[0].size();
        for (int key = 0; key < keys; key++) begin
            logic [63:0] scores;
            logic [511:0] values;
            for (int row = 0; row < ROWS; row++)
                scores[16 * row +: 16] = make_score(exponents[row][key], fractions[row][key]);
            case (value_mode)
                0: values = same_values(-128);
                1: values = same_values(127);
                2: values = edge_values();
                default: values = rand512();
            endcase
            push_key(scores, values, key == keys - 1);
        end
    endtask

    task automatic test_workload();
        real rate;
        int first;
        act_percent = 90;
        add_random_rows(12000, 64, 512, SCORES_NORMAL);
        measure_rate(1024, stream_len - 600, rate);
        $display("FIGURE keys_per_kcycle %0d", int'($floor(rate)));
        if (rate < 980.0)
            fail($sformatf("sustained rate %0.1f keys per 1000 cycles, goal 980", rate));
        wait_drained(5000);

        // a slower fabric: two buffers share one round trip of the response + 2 cycles per 512 keys
        response_min = 6;
        response_max = 6;
        first = stream_len;
        add_random_rows(2400, 64, 512, SCORES_NORMAL);
        measure_rate(first + 300, stream_len - 300, rate);
        $display("slow fabric (6-cycle response): %0.1f keys per 1000 cycles", rate);
        if (rate < 512000.0 / 520.0 - 2.0 || rate > 512000.0 / 520.0 + 2.0)
            fail($sformatf("rate %0.1f with a 6-cycle fabric, expected %0.1f", rate, 512000.0 / 520.0));
        response_min = 2;
        response_max = 2;
    endtask

    task automatic ring_background(int packets);
        for (int packet = 0; packet < packets; packet++) begin
            logic [15:0] word;
            case (rand_range(0, 3))
                0: ring_write(2, 16'(rand64()));
                1: ring_read(2, word);
                2: ring_read(3, word);
                default: ring_packet(2'(rand_range(0, 3)), rand_range(1, 63), rand_range(0, 15), 16'(rand64()));
            endcase
            repeat (rand_range(0, 6)) @(negedge ring_clk);
        end
        ring_settle();
    endtask

    task automatic test_random();
        response_min = 1;
        response_max = 2;
        load_min = 1;
        load_max = 256;
        load_gap_percent = 10;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        score_valid_percent = 85;
        act_percent = 50;
        for (int row = 0; row < 70; row++) begin
            int keys;
            case (rand_range(0, 5))
                0: keys = rand_range(1, 8);
                1: keys = rand_range(9, 40);
                2: keys = rand_range(41, 300);
                3: keys = rand_range(300, 600);
                default: keys = rand_range(30, 120);
            endcase
            add_row(keys, chance(20) ? SCORES_WIDE : (chance(30) ? SCORES_CLIMB : SCORES_NORMAL));
        end
        fork
            wait_drained(100000);
            ring_background(60);
        join
    endtask

    task automatic test_extremes();
        int exponents [ROWS][$];
        int fractions [ROWS][$];
        logic [63:0] scores;

        // one-key rows at the score and value limits
        push_key({16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF}, same_values(-128), 1'b1);
        push_key({16'h7FFF, 16'h8000, 16'h00FF, 16'h0000}, same_values(127), 1'b1);
        push_key({16'hFFFF, 16'h0001, 16'h7F00, 16'h80FF}, edge_values(), 1'b1);
        for (int key = 0; key < 6; key++) begin
            scores = rand64();
            push_key(scores, edge_values(), 1'b1);
        end

        // rises of 12, 13, 31, 32 and 200, weights at w = 12, 13 and 14, fractions 0 and 255
        for (int row = 0; row < ROWS; row++) begin
            exponents[row] = {};
            fractions[row] = {};
        end
        exponents[0] = {-100, -88, -75, -44, -12, -24, -25, -26, -12, 20, 8, 7};
        exponents[1] = {-100, 100, 88, 87, 86, 100, -128, 127, 115, 114, 113, 127};
        exponents[2] = {-128, 127, -128, 127, 115, 114, 127, -128, 0, 127, 127, 126};
        exponents[3] = {0, 12, 25, 56, 88, 76, 75, 74, 120, 107, 108, 121};
        for (int row = 0; row < ROWS; row++)
            for (int key = 0; key < 12; key++)
                fractions[row].push_back((key % 3 == 0) ? 0 : ((key % 3 == 1) ? 255 : rand_range(0, 255)));
        push_exponent_row(exponents, fractions, 2);
        push_exponent_row(exponents, fractions, 0);
        push_exponent_row(exponents, fractions, 1);

        // a row past the overflow bound, where the sums wrap, at the largest weight and values
        for (int row = 0; row < ROWS; row++) begin
            exponents[row] = {};
            fractions[row] = {};
        end
        for (int key = 0; key < (1 << (ACC_WIDTH - 21)); key++)
            for (int row = 0; row < ROWS; row++) begin
                exponents[row].push_back(row == 3 ? -3 : 5);
                fractions[row].push_back((row == 2) ? 255 : rand_range(240, 255));
            end
        for (int key = 0; key < 500; key++)
            for (int row = 0; row < ROWS; row++) begin
                exponents[row].push_back(row == 3 ? -3 : 5);
                fractions[row].push_back(255);
            end
        push_exponent_row(exponents, fractions, 0);

        // one-key rows back to back after the long rows
        for (int key = 0; key < 4; key++)
            push_key(rand64(), edge_values(), 1'b1);
        wait_drained(80000);
    endtask

    task automatic test_backpressure();
        load_min = 128;
        load_max = 256;
        response_min = 1;
        response_max = 2;
        ready_mode = READY_STRETCH;
        for (int row = 0; row < 40; row++)
            add_row(chance(50) ? rand_range(1, 30) : rand_range(31, 200), SCORES_NORMAL);
        wait_drained(60000);

        // a half-full result buffer held with res_ready low, a row group in flight
        ready_mode = READY_FORCED;
        ready_forced = 1'b1;
        add_row(50, SCORES_NORMAL);
        add_row(3, SCORES_NORMAL);
        add_row(60, SCORES_NORMAL);
        wait_trigger(TRIGGER_HALF_RESULT, 2000);
        ready_forced = 1'b0;
        repeat (300) step();
        expect_status(4'b1000, "result buffer held half full");
        step();
        ready_forced = 1'b1;
        wait_drained(5000);
        ready_mode = READY_RANDOM;
        ready_percent = 20;
        add_random_rows(600, 1, 90, SCORES_NORMAL);
        wait_drained(60000);
    endtask

    task automatic test_ring();
        logic [15:0] word;
        logic [15:0] patterns [$];
        int reset_lengths [$];

        // registers
        ring_read(3, word);
        ring_read(0, word);
        ring_read(1, word);
        patterns = {16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
        for (int bit_index = 0; bit_index < 16; bit_index++)
            patterns.push_back(16'h0001 << bit_index);
        foreach (patterns[index]) begin
            ring_write(2, patterns[index]);
            ring_read(2, word);
        end
        for (int address = 4; address < 16; address++) begin
            ring_write(address, 16'(rand64()));
            ring_read(address, word);
        end
        ring_write(0, 16'hFFFF);
        ring_write(3, 16'h0000);
        ring_write(1, 16'hFFFC);
        ring_read(3, word);
        ring_read(0, word);
        ring_read(1, word);

        // hop counts, responses and reserved kinds pass with their data
        for (int hops = 1; hops < 64; hops++)
            ring_packet(hops % 2 ? 2'b01 : 2'b10, hops, 2, 16'(rand64()));
        ring_packet(2'b11, 0, 2, 16'h1234);
        ring_packet(2'b11, 5, 0, 16'h4321);
        ring_packet(2'b00, 0, 2, 16'hBEEF);
        ring_packet(2'b00, 63, 3, 16'hCAFE);
        ring_settle();
        ring_read(2, word);

        // packets back to back, then orphan headers
        for (int packet = 0; packet < 8; packet++)
            ring_packet(packet % 2 ? 2'b01 : 2'b10, 0, 2, 16'(packet * 16'h1111));
        ring_settle();
        ring_push(1'b1, {2'b10, 6'd0, 4'h0, 4'h2});
        ring_push(1'b0, 16'h0000);
        ring_push(1'b1, {2'b01, 6'd0, 4'h0, 4'h2});
        ring_push(1'b1, 16'h0000);
        ring_push(1'b1, {2'b01, 6'd0, 4'h0, 4'h3});
        ring_push(1'b0, 16'h0000);
        ring_push(1'b0, 16'h0000);
        ring_push(1'b1, {2'b10, 6'd3, 4'h0, 4'h2});
        ring_push(1'b0, 16'h0000);
        ring_settle();
        ring_read(2, word);

        // flags: a load before the initial credits, an overlength load, and their clears
        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 10));
        step();
        compute_reset(8);
        add_random_rows(600, 64, 200, SCORES_NORMAL);
        wait_drained(5000);
        expect_status(4'b0001, "load before the initial credits");
        ring_write(1, 16'h0002);
        expect_status(4'b0001, "clear of the other flag");
        ring_write(1, 16'h0001);
        expect_status(4'b0000, "FILL_DROPPED cleared");
        load_plan.push_back(plan_load(257, 256, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(700, 64, 200, SCORES_NORMAL);
        wait_drained(5000);
        expect_status(4'b0010, "load of 257 beats");
        ring_write(1, 16'h0001);
        expect_status(4'b0010, "clear of the other flag");
        ring_write(1, 16'h0003);
        expect_status(4'b0000, "FILL_OVERLENGTH cleared");

        // ROW_IN_FLIGHT while the receiver holds the results
        ready_mode = READY_FORCED;
        ready_forced = 1'b0;
        add_row(40, SCORES_NORMAL);
        wait (row_in_flight);
        expect_status(4'b1000, "row group in flight");
        ready_forced = 1'b1;
        wait_drained(5000);
        expect_status(4'b0000, "row group delivered");

        // COMPUTE_RESET while the compute domain is held in reset
        step();
        #(period_ns * 0.1);
        rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_read(0, word);
        if (word[2] !== 1'b1)
            fail($sformatf("STATUS %h during a compute reset", word));
        step();
        #(period_ns * 0.1);
        rst_n = 1'b1;
        wait (model_valid);
        expect_status(4'b0000, "after the compute reset");

        // COMPUTE_RESET from resets of 20 clk cycles up, each read checked for its lag
        reset_lengths = {20, 20, 21, 24, 30, 64};
        foreach (reset_lengths[index])
            polled_compute_reset(reset_lengths[index], 1'b1);
        reset_lengths = {20, 26, 33, 35, 48};
        foreach (reset_lengths[index])
            polled_compute_reset(reset_lengths[index], 1'b0);
        ready_mode = READY_ALWAYS;
        add_random_rows(300, 64, 200, SCORES_NORMAL);
        ring_background(40);
        wait_drained(5000);
    endtask

    // rst_n is held low while STATUS is read back to back. When aligned, the synchronized reset falls just
    // ahead of the window that a later read samples, so that read must show it.
    task automatic polled_compute_reset(int cycles, bit aligned);
        longint high_before;
        real queued_ns, target_ns;
        high_before = reset_reads_high;
        queued_ns = $realtime;
        for (int packet = 0; packet < 30; packet++)
            ring_packet(2'b01, 0, 0, 16'(rand64()));
        wait (last_status_read_ns > queued_ns);
        if (aligned) begin
            target_ns = last_status_read_ns + 6.0 * ring_period_ns;
            while ($realtime < target_ns - 3.0 * ring_period_ns - 4.5 * period_ns)
                @(negedge clk);
        end else begin
            repeat (rand_range(0, 40)) @(negedge clk);
        end
        #(period_ns * 0.1);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
        wait (model_valid);
        ring_settle();
        $display("compute reset of %0d cycles (aligned %0d): %0d STATUS reads had to show COMPUTE_RESET and did", cycles,
                 aligned, reset_reads_high - high_before);
        if ((aligned || real'(cycles) * period_ns > 3.0 * ring_period_ns + 2.0 * period_ns)
            && reset_reads_high == high_before)
            fail($sformatf("no STATUS read showed COMPUTE_RESET during a compute reset of %0d cycles", cycles));
        expect_status(4'b0000, $sformatf("after a compute reset of %0d cycles", cycles));
    endtask

    task automatic traffic_reset(int kind, int keys);
        fabric_delay = rand_range(0, 2);
        add_random_rows(keys, 20, 300, SCORES_NORMAL);
        wait_trigger(kind, 3000);
        compute_reset(8);
        wait_drained(8000);
        expect_status(4'b0000, "no flag from the fill beats driven during the reset");
    endtask

    // sets FILL_DROPPED with a one-beat load before the initial credits
    task automatic reset_with_dropped_load();
        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 10));
        step();
        compute_reset(8);
        repeat (40) step();
    endtask

    task automatic clear_dropped();
        ring_write(1, 16'h0001);
        expect_status(4'b0000, "clear after a reset in the crossing");
    endtask

    // the port reset falls between the edges offset and offset + 1 after the row end's acceptance
    task automatic reset_after_row_end(int offset);
        int issued, waited;
        wait_drained(6000);
        issued = groups_issued;
        add_row(rand_range(40, 60), SCORES_NORMAL);
        add_random_rows(120, 39, 80, SCORES_NORMAL);
        waited = 0;
        while (groups_issued == issued && waited < 3000) begin
            step();
            waited++;
        end
        if (groups_issued == issued)
            fail("row end not accepted ahead of a reset in its results");
        while (cycle < last_row_end_edge + offset)
            step();
        compute_reset(8);
        wait_drained(6000);
    endtask

    task automatic test_resets();
        logic [15:0] word;
        response_min = 1;
        response_max = 2;

        // compute reset alone at points of a load, each at its minimum length
        traffic_reset(TRIGGER_MID_LOAD, 700);
        traffic_reset(TRIGGER_FILL_LAST, 700);
        traffic_reset(TRIGGER_CREDIT, 700);
        traffic_reset(TRIGGER_SWAP, 900);
        load_min = 1;
        load_max = 40;
        traffic_reset(TRIGGER_FILL_LAST, 200);
        traffic_reset(TRIGGER_SWAP, 200);
        load_min = 256;
        load_max = 256;

        // compute reset with a half-full result buffer and res_ready low
        ready_mode = READY_FORCED;
        ready_forced = 1'b1;
        add_row(45, SCORES_NORMAL);
        add_row(45, SCORES_NORMAL);
        wait_trigger(TRIGGER_HALF_RESULT, 3000);
        ready_forced = 1'b0;
        repeat (20) step();
        compute_reset(8);
        ready_forced = 1'b1;
        add_random_rows(300, 40, 120, SCORES_NORMAL);
        wait_drained(5000);
        ready_mode = READY_ALWAYS;

        // ring reset alone in ring traffic, with a flag set that must survive it
        reset_with_dropped_load();
        fork
            begin
                add_random_rows(400, 40, 200, SCORES_NORMAL);
                wait_drained(6000);
            end
            begin
                ring_write(2, 16'h1357);
                for (int packet = 0; packet < 6; packet++)
                    ring_packet(2'b01, 0, 2, 16'h0000);
                ring_reset(4);
                ring_read(2, word);
                expect_status(4'b0001, "flag kept across the ring reset");
                ring_write(2, 16'h2468);
            end
        join
        clear_dropped();

        // both together at their minimum lengths, with traffic
        add_random_rows(600, 40, 200, SCORES_NORMAL);
        wait_keys(keys_accepted + 200, 3000);
        step();
        both_reset(8, 4);
        ring_read(2, word);
        wait_drained(6000);
        expect_status(4'b0000, "after both resets");

        // compute reset in each clk cycle of a clear crossing
        for (int offset = 0; offset < 60; offset += 1) begin
            reset_with_dropped_load();
            expect_status(4'b0001, "flag before the crossing");
            clear_written = 1'b0;
            ring_packet(2'b10, 0, 1, 16'h0001);
            wait (clear_written);
            step();
            repeat (offset) step();
            load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 10));
            compute_reset(8);
            repeat (100) step();
            expect_status(4'b0001, "flag set after a reset in the crossing");
            clear_dropped();
        end

        // ring reset in each ring cycle of a clear crossing
        for (int offset = 0; offset < 9; offset++) begin
            reset_with_dropped_load();
            expect_status(4'b0001, "flag before the crossing");
            clear_written = 1'b0;
            ring_packet(2'b10, 0, 1, 16'h0001);
            wait (clear_written);
            repeat (offset) @(negedge ring_clk);
            ring_reset(4);
            ring_read(2, word);
            reset_with_dropped_load();
            clear_dropped();
        end

        // compute reset in each cycle from the reciprocal to the last result of a row group
        begin
            int lost_before, checked_before;
            lost_before = groups_lost;
            checked_before = groups_checked;
            for (int offset = 11; offset <= 36; offset++)
                reset_after_row_end(offset);
            $display("resets 11 to 36 cycles after a row end: %0d row groups cut, %0d checked after them",
                     groups_lost - lost_before, groups_checked - checked_before);
            if (groups_lost - lost_before != 26)
                fail($sformatf("%0d of 26 row groups cut by a reset in their results", groups_lost - lost_before));
        end

        add_random_rows(500, 20, 200, SCORES_NORMAL);
        wait_drained(6000);
    endtask

    task automatic test_short_rows();
        int lengths [$];
        lengths = {1, 2, 15, 16, 36, 37, 38, 39, 64};
        for (int round = 0; round < 3; round++) begin
            foreach (lengths[index])
                add_row(lengths[index], SCORES_NORMAL);
            for (int index = 0; index < lengths.size(); index++)
                add_row(lengths[rand_range(0, lengths.size() - 1)], SCORES_NORMAL);
        end
        for (int index = 0; index < 12; index++)
            add_row(39, SCORES_NORMAL);
        for (int index = 0; index < 12; index++)
            add_row(1, SCORES_NORMAL);
        wait_drained(20000);
        if (rows_long_checked < 20)
            fail($sformatf("only %0d rows of 39 keys or more checked for one key per cycle", rows_long_checked));
    endtask

    task automatic test_fill_errors();
        // loads before the initial credits, one of them across the credits
        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 1));
        load_plan.push_back(plan_load(20, 0, 1'b1, 1'b0, START_AT_CYCLE, 8));
        step();
        compute_reset(8);
        add_random_rows(700, 40, 200, SCORES_NORMAL);
        wait_drained(6000);
        expect_status(4'b0001, "loads before the initial credits");
        ring_write(1, 16'h0001);
        expect_status(4'b0000, "FILL_DROPPED cleared");

        // loads of 257 and 300 beats
        load_plan.push_back(plan_load(257, 256, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(800, 40, 200, SCORES_NORMAL);
        wait_drained(6000);
        expect_status(4'b0010, "load of 257 beats");
        ring_write(1, 16'h0002);
        load_plan.push_back(plan_load(300, 256, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(800, 40, 200, SCORES_NORMAL);
        wait_drained(6000);
        expect_status(4'b0010, "load of 300 beats");
        ring_write(1, 16'h0002);
        expect_status(4'b0000, "FILL_OVERLENGTH cleared");

        // a load without credit while both buffers are closed
        score_valid_percent = 40;
        load_plan.push_back(plan_load(256, 0, 1'b1, 1'b0, START_BOTH_CLOSED, 0));
        add_random_rows(1500, 40, 200, SCORES_NORMAL);
        wait_drained(12000);
        if (load_plan.size() != 0)
            fail("the load without credit was never sent");
        score_valid_percent = 100;
        expect_status(4'b0001, "load without credit");
        ring_write(1, 16'h0001);
        expect_status(4'b0000, "FILL_DROPPED cleared");

        // a 256-beat load without fill_last costs the next load and its credit
        load_plan.push_back(plan_load(256, 256, 1'b0, 1'b1, START_CREDIT, 0));
        load_plan.push_back(plan_load(100, 0, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(1200, 40, 200, SCORES_NORMAL);
        wait_drained(12000);
        expect_status(4'b0010, "256-beat load without fill_last");
        ring_write(1, 16'h0002);
        expect_status(4'b0000, "FILL_OVERLENGTH cleared");
        add_random_rows(600, 40, 200, SCORES_NORMAL);
        wait_drained(6000);

        // the reset restores both buffers
        step();
        compute_reset(8);
        add_random_rows(1200, 40, 200, SCORES_NORMAL);
        wait_drained(6000);
    endtask

    task automatic test_fill_timing();
        int fabric_delays [$];
        longint first;
        int keys;
        real rate;

        // scores waiting before the first load, a one-key row first
        fabric_delay = 1;
        step();
        compute_reset(8);
        load_plan.push_back(plan_load(1, 1, 1'b1, 1'b1, START_CREDIT, 0));
        push_key(rand64(), rand512(), 1'b1);
        wait_drained(2000);

        // one-beat and two-beat loads with scores waiting
        load_min = 1;
        load_max = 2;
        add_random_rows(150, 1, 40, SCORES_NORMAL);
        wait_drained(6000);
        load_min = 1;
        load_max = 3;
        response_min = 1;
        response_max = 1;
        add_random_rows(100, 20, 60, SCORES_NORMAL);
        wait_drained(6000);

        // loads delayed mid-stream and slow responses
        load_min = 32;
        load_max = 256;
        load_gap_percent = 60;
        response_min = 1;
        response_max = 9;
        add_random_rows(1500, 20, 200, SCORES_NORMAL);
        wait_drained(10000);

        // a fabric that leaves reset two cycles after the block
        fabric_delay = 2;
        load_gap_percent = 0;
        response_min = 2;
        response_max = 2;
        load_min = 1;
        load_max = 256;
        step();
        compute_reset(8);
        push_key(rand64(), rand512(), 1'b1);
        add_random_rows(800, 20, 200, SCORES_NORMAL);
        wait_drained(6000);

        // fabric releases up to the 16 cycles that the integration rule allows, then full loads at full rate
        load_min = 256;
        load_max = 256;
        fabric_delays = {3, 8, 15, 16};
        foreach (fabric_delays[index]) begin
            fabric_delay = fabric_delays[index];
            step();
            compute_reset(8);
            first = keys_accepted;
            keys = stream_len;
            add_random_rows(1800, 64, 512, SCORES_NORMAL);
            keys = stream_len - keys;
            repeat (CREDIT_FIRST + 4) step();
            if (initial_credits != 2)
                fail($sformatf("fabric released %0d cycles after the block counted %0d initial credits", fabric_delay,
                               initial_credits));
            measure_rate(first + 500, first + keys - 300, rate);
            $display("fabric released %0d cycles late: %0d initial credits, %0.1f keys per 1000 cycles", fabric_delay,
                     initial_credits, rate);
            if (rate < 980.0)
                fail($sformatf("rate %0.1f keys per 1000 cycles with the fabric released %0d cycles late, goal 980", rate,
                               fabric_delay));
            wait_drained(6000);
        end
        fabric_delay = 0;

        // the first word of one-beat and two-beat loads read in the cycle after the buffer closes
        $display("first words read right after closure: %0d of one-beat loads, %0d of two-beat loads",
                 first_reads_at_close[1], first_reads_at_close[2]);
        if (first_reads_at_close[1] < 10 || first_reads_at_close[2] < 10)
            fail("too few one-beat or two-beat loads read in the cycle after they closed");
    endtask

    // A fill beat in cycle 0 after a compute reset starts a load that is dropped, because buffer 0 is still
    // UNCREDITED. Its later beats in cycles 20 and 21 go with it, although buffer 0 is FREE by then.
    task automatic test_fill_after_reset();
        load_t dropped;
        int credit_cycles [$];
        longint keys_before, dropped_before, accepted_before;
        logic [15:0] word;

        // beats in cycles 0, 20 and 21, the last with fill_last
        dropped = plan_load(3, 0, 1'b1, 1'b0, START_AT_CYCLE, 1);
        dropped.gap_at = 1;
        dropped.gap_len = 19;
        load_plan.push_back(dropped);
        score_enable = 1'b0;
        dropped_before = loads_dropped;
        accepted_before = loads_accepted;
        step();
        compute_reset(8);
        add_row(1, SCORES_NORMAL);
        add_random_rows(600, 40, 200, SCORES_NORMAL);

        for (int offset = 0; offset < 24; offset++) begin
            step();
            if (cycle - release_edge != offset)
                fail($sformatf("test out of step: cycle %0d after the reset, expected %0d", cycle - release_edge,
                               offset));
            if (offset < 22 && (fill_valid !== (offset == 0 || offset >= 20)
                                || (fill_valid && fill_last !== (offset == 21))))
                fail($sformatf("fill_valid %b fill_last %b in cycle %0d after the reset", fill_valid, fill_last,
                               offset));
            if (fill_credit)
                credit_cycles.push_back(offset);
            if (offset == 1 && (loads_dropped != dropped_before + 1 || !fill_dropping))
                fail("the beat of cycle 0 did not start a dropped load");
        end
        if (credit_cycles.size() != 2 || credit_cycles[0] != 16 || credit_cycles[1] != 17)
            fail($sformatf("initial credits in cycles %p after the reset, expected 16 and 17", credit_cycles));
        if (fill_dropping || loads_dropped != dropped_before + 1 || loads_accepted != accepted_before)
            fail("the beats of cycles 20 and 21 were not dropped with their load");

        // the one-key row waits from cycle 24 for the fabric's load on the credit of cycle 16
        keys_before = keys_accepted;
        score_enable = 1'b1;
        repeat (3) @(negedge ring_clk);
        ring_read(0, word);
        if (word !== 16'h0011)
            fail($sformatf("STATUS %h after a load dropped from cycle 0, expected 0011", word));
        wait_keys(keys_before + 1, 2000);
        $display("load from cycle 0 dropped: STATUS %h, one-key row accepted at edge %0d, buffer 0 closed at edge %0d",
                 word, last_row_end_edge - release_edge, buffer_closed_at[0] - release_edge);
        wait_drained(8000);
        ring_write(1, 16'h0001);
        expect_status(4'b0000, "FILL_DROPPED cleared");

        // a one-beat load in cycle 0, with scores waiting
        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 1));
        dropped_before = loads_dropped;
        step();
        compute_reset(8);
        add_random_rows(300, 1, 60, SCORES_NORMAL);
        repeat (2) step();
        if (loads_dropped != dropped_before + 1 || fill_dropping)
            fail("the one-beat load of cycle 0 was not dropped");
        wait_drained(8000);
        expect_status(4'b0001, "one-beat load in cycle 0");
    endtask

    // directed cases written by the reference model
    localparam int CASE_CAP = 33000;

    logic [579:0] case_in [CASE_CAP];
    logic [255:0] case_out [CASE_CAP];

    task automatic replay_case(string name);
        int keys, groups, results;
        for (int index = 0; index < CASE_CAP; index++) begin
            case_in[index] = '0;
            case_out[index] = '0;
        end
        $readmemh({"tests/cases/", name, "_in.hex"}, case_in);
        $readmemh({"tests/cases/", name, "_out.hex"}, case_out);
        keys = 0;
        groups = 0;
        while (keys < CASE_CAP && case_in[keys][577]) begin
            if (case_in[keys][576])
                groups++;
            keys++;
        end
        results = groups * BEATS;
        if (keys == 0 || groups == 0) begin
            fail($sformatf("case %s: no beats read", name));
            return;
        end
        wait_drained(20000);
        for (int index = 0; index < results; index++)
            reference_beats.push_back(case_out[index]);
        for (int index = 0; index < keys; index++)
            push_key(case_in[index][575:512], case_in[index][511:0], case_in[index][576]);
        wait_drained(20000);
        if (reference_beats.size() != 0)
            fail($sformatf("case %s: %0d reference beats left over", name, reference_beats.size()));
        $display("case %s: %0d keys, %0d row groups", name, keys, groups);
    endtask

    task automatic test_vectors();
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        load_min = 1;
        load_max = 256;
        replay_case("rises");
        replay_case("extremes");
        replay_case("one_key");
        replay_case("random");
        replay_case("bound");
        if (vector_groups_compared == 0)
            fail("no row group compared with the reference model");
    endtask

    // register checks for release 1.1
    task automatic expect_word(int address, logic [15:0] expected, string what);
        logic [15:0] word;
        ring_read(address, word);
        if (word !== expected)
            fail($sformatf("%s: register %0d reads %h, expected %h", what, address, word, expected));
    endtask

    // A read that must show the last change of a compute-side flag waits 3 ring cycles and one clk cycle from
    // it, because the flag reaches STATUS 2 to 3 ring cycles late. The read's own flits come on top.
    task automatic wait_status_crossed();
        real changed_ns;
        changed_ns = 0.0;
        for (int index = 0; index < 5; index++)
            if (status_changed[index] > changed_ns)
                changed_ns = status_changed[index];
        while ($realtime < changed_ns + 3.0 * ring_period_ns + period_ns)
            @(negedge ring_clk);
    endtask

    task automatic expect_identity(string what);
        expect_word(4, 16'h0001, {"REVISION ", what});
        expect_word(3, 16'hA771, {"ID ", what});
    endtask

    task automatic expect_seen(bit expected, string what);
        logic [15:0] word;
        ring_read(0, word);
        if (word[4] !== expected)
            fail($sformatf("%s: STATUS %h, expected COMPUTE_RESET_SEEN %b", what, word, expected));
    endtask

    // until a bit-2 write is accepted again
    task automatic wait_seen_idle();
        while ($realtime < seen_write_ns + 7.0 * ring_period_ns)
            @(negedge ring_clk);
    endtask

    task automatic wait_ring_edge(real edge_ns);
        while (ring_edge_ns < edge_ns - 0.01) begin
            @(posedge ring_clk);
            #(period_ns * 0.1);
        end
    endtask

    // starts a packet just after a ring_clk edge and gives the edge that samples its data flit
    task automatic timed_packet(logic [1:0] kind, int address, logic [15:0] data, output real data_ns);
        wait (ring_queue.size() == 0);
        @(posedge ring_clk);
        #(period_ns * 0.1);
        data_ns = ring_edge_ns + 2.0 * ring_period_ns;
        ring_packet(kind, 0, address, data);
    endtask

    function automatic int ring_offset(real edge_ns, real from_ns);
        return int'($floor((edge_ns - from_ns) / ring_period_ns + 0.5));
    endfunction

    task automatic check_write_edge(real write_ns, string what);
        if (seen_write_ns < write_ns - 0.01 || seen_write_ns > write_ns + 0.01)
            fail($sformatf("%s: the CLEAR write was accepted at %0.3f ns, planned for %0.3f ns", what, seen_write_ns,
                           write_ns));
    endtask

    task automatic clear_seen(string what);
        real write_ns;
        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        ring_settle();
        check_write_edge(write_ns, what);
        wait_ring_edge(write_ns + 4.0 * ring_period_ns);
        expect_seen(1'b0, what);
    endtask

    // The synchronized reset lies between the ring edge at edge_ns and the next one, so no ring edge samples it.
    task automatic reset_between_ring_edges(real edge_ns);
        real first_ns;
        first_ns = next_clk_edge(edge_ns);
        if (first_ns + 8.0 * period_ns >= edge_ns + ring_period_ns)
            fail("an 8-cycle reset does not fit between two ring_clk edges");
        timed_compute_reset(first_ns - period_ns, 8);
        wait (model_valid);
    endtask

    // an 8-cycle compute reset in traffic, between two ring edges, while STATUS is read back to back
    task automatic unseen_reset(int phase);
        real reset_edge_ns, write_ns;
        int reads_before, reads_after;
        clear_seen("clear ahead of an unseen reset");
        add_random_rows(500, 20, 120, SCORES_NORMAL);
        wait_keys(keys_accepted + 150, 4000);
        wait (ring_queue.size() == 0);
        @(posedge ring_clk);
        #(period_ns * 0.1);
        poll_ns.delete();
        poll_word.delete();
        repeat (phase) ring_push(1'b0, 16'h0000);
        for (int packet = 0; packet < 16; packet++)
            ring_packet(2'b01, 0, 0, 16'(rand64()));
        reset_edge_ns = ring_edge_ns + 14.0 * ring_period_ns;
        reset_between_ring_edges(reset_edge_ns);
        ring_settle();
        reads_before = 0;
        reads_after = 0;
        foreach (poll_ns[index]) begin
            int offset;
            offset = ring_offset(poll_ns[index], reset_edge_ns);
            if (poll_word[index][2] !== 1'b0)
                fail($sformatf("STATUS %h at ring edge %0d from a reset between two ring edges", poll_word[index],
                               offset));
            if (offset <= 2 && poll_word[index][4] !== 1'b0)
                fail($sformatf("STATUS %h at ring edge %0d, before the reset", poll_word[index], offset));
            if (offset >= 3 && poll_word[index][4] !== 1'b1)
                fail($sformatf("STATUS %h at ring edge %0d, after the reset", poll_word[index], offset));
            if (offset <= 2)
                reads_before++;
            else
                reads_after++;
        end
        if (reads_before < 4 || reads_after < 4)
            fail($sformatf("unseen reset: %0d STATUS reads before it and %0d after it", reads_before, reads_after));

        // the clear, with STATUS read back to back from its data flit on
        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        poll_ns.delete();
        poll_word.delete();
        repeat (phase) ring_push(1'b0, 16'h0000);
        for (int packet = 0; packet < 4; packet++)
            ring_packet(2'b01, 0, 0, 16'(rand64()));
        ring_settle();
        check_write_edge(write_ns, "clear after an unseen reset");
        if (poll_ns.size() != 4)
            fail($sformatf("%0d STATUS reads after the clear, 4 sent", poll_ns.size()));
        foreach (poll_ns[index]) begin
            int offset;
            offset = ring_offset(poll_ns[index], write_ns);
            if (offset <= 2 && poll_word[index][4] !== 1'b1)
                fail($sformatf("STATUS %h at W + %0d, before the clear can be seen", poll_word[index], offset));
            if (offset >= 4 && poll_word[index][4] !== 1'b0)
                fail($sformatf("STATUS %h at W + %0d after a clear of COMPUTE_RESET_SEEN", poll_word[index], offset));
        end
        $display("reset between ring edges (read phase %0d): %0d STATUS reads before, %0d after, none with COMPUTE_RESET",
                 phase, reads_before, reads_after);
    endtask

    // a second bit-2 write delta ring cycles after an accepted one is dropped, so a reset placed between two ring
    // edges before or after it still reads as seen
    task automatic second_clear(int delta, bit reset_first);
        real write_ns, reset_edge_ns;
        int ignored;
        string what;
        string order;
        order = "after";
        if (reset_first)
            order = "before";
        what = $sformatf("second clear at W + %0d with the reset %s it", delta, order);
        wait_seen_idle();
        ignored = seen_ignored;
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        repeat (delta - 2) ring_push(1'b0, 16'h0000);
        ring_packet(2'b10, 0, 1, 16'h0004);
        reset_edge_ns = write_ns + real'(reset_first ? delta - 2 : delta) * ring_period_ns;
        reset_between_ring_edges(reset_edge_ns);
        ring_settle();
        check_write_edge(write_ns, what);
        if (seen_ignored != ignored + 1)
            fail($sformatf("%s: the second write did not fall in the busy handshake", what));
        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
        expect_seen(1'b1, what);
        clear_seen({"clear after a ", what});
    endtask

    // req[2] rises in the given cycle after an 8-cycle compute reset, cycle 0 beginning at the first edge at which
    // the synchronized reset is deasserted
    task automatic clear_near_reset(int cycle_index);
        real write_ns;
        int placed;
        logic [15:0] word;
        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        timed_compute_reset(next_clk_edge(write_ns) - real'(10 + cycle_index) * period_ns, 8);
        wait (model_valid);
        ring_settle();
        check_write_edge(write_ns, "clear near a reset");
        placed = int'($floor((write_ns - release_ns) / period_ns));
        if (placed != cycle_index)
            fail($sformatf("clear planned in cycle %0d after the reset rose in cycle %0d", cycle_index, placed));
        wait_ring_edge(write_ns + 8.0 * ring_period_ns);
        ring_read(0, word);
        $display("req[2] rising in cycle %0d after a compute reset: COMPUTE_RESET_SEEN reads %b", placed, word[4]);
        if (cycle_index <= 1 && word[4] !== 1'b1)
            fail($sformatf("STATUS %h after a clear whose req[2] rose in cycle %0d after the reset", word, placed));
        if (cycle_index >= 2 && word[4] !== 1'b0)
            fail($sformatf("STATUS %h after a clear whose req[2] rose in cycle %0d after the reset", word, placed));
        if (word[4] === 1'b1)
            clear_seen($sformatf("clear after one in cycle %0d after the reset", placed));
    endtask

    task automatic ring_reset_keeps_flag();
        step();
        compute_reset(8);
        repeat (40) step();
        expect_seen(1'b1, "ahead of a ring reset");
        ring_reset(4);
        expect_identity("after a ring reset alone");
        expect_seen(1'b1, "ring reset alone with the flag at 1");
        clear_seen("clear ahead of a ring reset");
        ring_reset(4);
        expect_seen(1'b0, "ring reset alone with the flag at 0");
    endtask

    // A ring reset cuts a bit-2 handshake, and a compute reset sets the flag again meanwhile. The CLEAR write in
    // the first packet after the ring reset is accepted.
    task automatic ring_reset_in_clear(int offset);
        real write_ns;
        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        fork
            reset_between_ring_edges(write_ns + ring_period_ns);
            begin
                wait_ring_edge(write_ns + real'(offset - 1) * ring_period_ns);
                ring_reset(4);
            end
        join
        check_write_edge(write_ns, "clear cut by a ring reset");
        ring_write(1, 16'h0004);
        expect_seen(1'b0, $sformatf("clear in the first packet after a ring reset at W + %0d", offset));
    endtask

    // FILL_DROPPED, FILL_OVERLENGTH and COMPUTE_RESET_SEEN cleared by one write, each once
    task automatic clear_three_flags();
        real write_ns;
        reset_with_dropped_load();
        load_plan.push_back(plan_load(257, 256, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(700, 40, 200, SCORES_NORMAL);
        wait_drained(6000);
        wait_status_crossed();
        expect_word(0, 16'h0013, "STATUS with three flags set");
        ring_write(1, 16'hFFF8);
        expect_word(0, 16'h0013, "STATUS after CLEAR bits 3 to 15");

        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0007, write_ns);
        poll_ns.delete();
        poll_word.delete();
        ring_packet(2'b01, 0, 0, 16'(rand64()));
        ring_packet(2'b01, 0, 0, 16'(rand64()));
        reset_between_ring_edges(write_ns + 4.0 * ring_period_ns);
        ring_settle();
        check_write_edge(write_ns, "clear of three flags");
        if (poll_ns.size() != 2 || poll_word[0] !== 16'h0013 || poll_word[1] !== 16'h0000)
            fail($sformatf("STATUS reads at W + 2 and W + 4 of a clear of three flags: %p", poll_word));
        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
        expect_word(0, 16'h0010, "STATUS after a reset that follows a clear of three flags");
    endtask

    // A bit-0 write that comes while the previous clear's ack is still high is held, and clears FILL_DROPPED set
    // again after the first clear. The flag is set by a load in cycle 10 after a reset that spans the first clear.
    task automatic held_clear_dropped();
        real write_ns;
        logic [15:0] word;
        wait (ring_queue.size() == 0);
        repeat (8) @(negedge ring_clk);
        timed_packet(2'b10, 1, 16'h0001, write_ns);
        repeat (2) ring_push(1'b0, 16'h0000);
        ring_packet(2'b10, 0, 1, 16'h0001);
        poll_ns.delete();
        poll_word.delete();
        ring_packet(2'b01, 0, 0, 16'(rand64()));
        load_plan.push_back(plan_load(1, 0, 1'b1, 1'b0, START_AT_CYCLE, 10));
        timed_compute_reset(next_clk_edge(write_ns) - 4.0 * period_ns, 8);
        wait (model_valid);
        ring_settle();
        if (poll_ns.size() != 1 || poll_word[0][0] !== 1'b1)
            fail($sformatf("FILL_DROPPED not set again between two clears: STATUS %p", poll_word));
        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
        ring_read(0, word);
        if (word[0] !== 1'b0)
            fail($sformatf("STATUS %h after a bit-0 clear held from W + 4", word));
    endtask

    // the same for bit 1, with FILL_OVERLENGTH set again by beat 256 of a load without fill_last
    task automatic held_clear_overlength();
        real write_ns, set_ns;
        logic [15:0] word;
        wait_drained(6000);
        load_plan.push_back(plan_load(256, 256, 1'b0, 1'b1, START_CREDIT, 0));
        load_plan.push_back(plan_load(100, 0, 1'b1, 1'b1, START_CREDIT, 0));
        add_random_rows(1200, 40, 200, SCORES_NORMAL);
        wait_trigger(TRIGGER_MID_LOAD, 4000);
        set_ns = $realtime + 156.0 * period_ns;
        while ($realtime < set_ns - 5.0 * ring_period_ns)
            step();
        timed_packet(2'b10, 1, 16'h0002, write_ns);
        repeat (2) ring_push(1'b0, 16'h0000);
        ring_packet(2'b10, 0, 1, 16'h0002);
        poll_ns.delete();
        poll_word.delete();
        ring_packet(2'b01, 0, 0, 16'(rand64()));
        ring_settle();
        if (set_ns < write_ns + 1.0 * ring_period_ns || set_ns > write_ns + 3.5 * ring_period_ns)
            fail($sformatf("beat 256 planned %0.1f ring cycles after the first clear", (set_ns - write_ns) / ring_period_ns));
        if (poll_ns.size() != 1 || poll_word[0][1] !== 1'b1)
            fail($sformatf("FILL_OVERLENGTH not set again between two clears: STATUS %p", poll_word));
        wait_ring_edge(write_ns + 12.0 * ring_period_ns);
        ring_read(0, word);
        if (word[1] !== 1'b0)
            fail($sformatf("STATUS %h after a bit-1 clear held from W + 4", word));
        wait_drained(12000);
        step();
        compute_reset(8);
    endtask

    // joint reset at its minimum from a varied state, ring_rst_n first sampled low offset ring cycles after the
    // edge that samples a bit-2 write's data flit
    task automatic joint_reset_in_clear(int offset);
        real write_ns;
        if (chance(50))
            reset_with_dropped_load();
        ring_write(2, 16'(rand64()));
        add_random_rows(300, 20, 120, SCORES_NORMAL);
        wait_keys(keys_accepted + rand_range(20, 120), 3000);
        wait_seen_idle();
        timed_packet(2'b10, 1, 16'h0004, write_ns);
        wait_ring_edge(write_ns + real'(offset - 1) * ring_period_ns);
        score_enable = 1'b0;
        both_reset(8, 4);
        repeat (3) @(negedge ring_clk);
        expect_word(0, 16'h0010, $sformatf("STATUS after a joint reset at W + %0d", offset));
        expect_identity("after a joint reset");
        expect_word(2, 16'h0000, "SCRATCH after a joint reset");
        score_enable = 1'b1;
    endtask

    task automatic test_reset_seen();
        // power-up in the specified order, from a random start state
        repeat (3) @(negedge ring_clk);
        expect_word(0, 16'h0010, "STATUS after power-up");
        expect_identity("after power-up");
        step();
        compute_reset(8);
        expect_identity("after a compute reset alone");
        add_random_rows(300, 20, 120, SCORES_NORMAL);
        wait_drained(4000);

        unseen_reset(0);
        unseen_reset(1);
        wait_drained(6000);
        for (int delta = 2; delta <= 5; delta++) begin
            second_clear(delta, 1'b1);
            second_clear(delta, 1'b0);
        end
        for (int cycle_index = -6; cycle_index <= 3; cycle_index++)
            clear_near_reset(cycle_index);
        ring_reset_keeps_flag();
        for (int offset = 0; offset < 4; offset++)
            ring_reset_in_clear(offset);
        clear_three_flags();
        held_clear_dropped();
        held_clear_overlength();
        for (int offset = 0; offset <= 6; offset++)
            joint_reset_in_clear(offset);
        add_random_rows(300, 20, 120, SCORES_NORMAL);
        wait_drained(6000);
        $display("CLEAR bit 2: %0d writes, %0d dropped by a busy handshake", seen_requests, seen_ignored);
    endtask

    task automatic run_test();
        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "extremes": test_extremes();
            "backpressure": test_backpressure();
            "ring": test_ring();
            "resets": test_resets();
            "short_rows": test_short_rows();
            "fill_errors": test_fill_errors();
            "fill_timing": test_fill_timing();
            "vectors": test_vectors();
            "reset_seen": test_reset_seen();
            "fill_after_reset": test_fill_after_reset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
    endtask
