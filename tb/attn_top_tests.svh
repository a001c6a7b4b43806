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
            default: fail($sformatf("unknown test %s", test_name));
        endcase
    endtask
