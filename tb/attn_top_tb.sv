module attn_top_tb;

    import attn_tb_pkg::*;

    localparam int KEY_CAP = 72000;
    localparam int LATENCY_LIMIT = 48;
    localparam int CREDIT_FIRST = 17;
    localparam int ERROR_PRINTS = 40;

    localparam int UNCREDITED = 0;
    localparam int FREE = 1;
    localparam int FILLING = 2;
    localparam int CLOSED = 3;

    localparam int START_CREDIT = 0;
    localparam int START_AT_CYCLE = 1;
    localparam int START_BOTH_CLOSED = 2;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCH = 2;
    localparam int READY_FORCED = 3;

    localparam int SCORES_NORMAL = 0;
    localparam int SCORES_WIDE = 1;
    localparam int SCORES_CLIMB = 2;

    localparam int TRIGGER_NONE = 0;
    localparam int TRIGGER_MID_LOAD = 1;
    localparam int TRIGGER_FILL_LAST = 2;
    localparam int TRIGGER_CREDIT = 3;
    localparam int TRIGGER_SWAP = 4;
    localparam int TRIGGER_HALF_RESULT = 5;

    // ports
    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         score_valid;
    logic         score_ready;
    logic [63:0]  score_data;
    logic         score_row_end;
    logic         fill_valid;
    logic [511:0] fill_data;
    logic         fill_last;
    logic         fill_credit;
    logic         res_valid;
    logic         res_ready;
    logic [255:0] res_data;
    logic         res_last;
    logic         act_in_valid;
    logic [511:0] act_in_data;
    logic         act_out_valid;
    logic [511:0] act_out_data;
    logic         ring_in_valid;
    logic [15:0]  ring_in_data;
    logic         ring_out_valid;
    logic [15:0]  ring_out_data;
    logic         scan_en;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    attn_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .score_valid    (score_valid),
        .score_ready    (score_ready),
        .score_data     (score_data),
        .score_row_end  (score_row_end),
        .fill_valid     (fill_valid),
        .fill_data      (fill_data),
        .fill_last      (fill_last),
        .fill_credit    (fill_credit),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .act_in_valid   (act_in_valid),
        .act_in_data    (act_in_data),
        .act_out_valid  (act_out_valid),
        .act_out_data   (act_out_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // run settings
    string  test_name;
    int     seed;
    real    period_ns;
    real    ring_period_ns;
    real    watchdog_ns;
    bit     setup_done;
    bit     trace;

    // counters and results
    int     errors;
    longint cycle;
    longint ring_cycle;
    longint keys_accepted;
    longint beats_checked;
    longint groups_checked;
    longint ring_flits_checked;
    longint ring_reads_checked;
    longint act_beats_checked;
    int     worst_latency;
    int     best_latency;
    int     latency_rows;
    int     vector_groups_compared;

    longint unsigned rng_state;
    longint unsigned ring_rng_state;

    function automatic longint unsigned xorshift_step(ref longint unsigned state);
        state = state ^ (state >> 12);
        state = state ^ (state << 25);
        state = state ^ (state >> 27);
        return state * 64'h2545F4914F6CDD1D;
    endfunction

    function automatic longint unsigned seeded_state(longint unsigned salt);
        longint unsigned state;
        state = salt ^ longint'(seed) * 64'hBF58476D1CE4E5B9;
        return (state == 0) ? 64'd1 : state;
    endfunction

    function automatic longint unsigned rand64();
        return xorshift_step(rng_state);
    endfunction

    // The ring's idle data draws from its own generator. Drawn from the shared one on every ring_clk edge, it
    // would make the compute stimulus depend on the ratio of the two clocks.
    function automatic longint unsigned ring_rand64();
        return xorshift_step(ring_rng_state);
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand64() % longint'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(rand64() % 100) < percent;
    endfunction

    function automatic logic [511:0] rand512();
        logic [511:0] word;
        for (int part = 0; part < 8; part++)
            word[64 * part +: 64] = rand64();
        return word;
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $error("cycle %0d: %s", cycle, message);
    endfunction

    // key stream shared by the score engine and the fabric
    logic [63:0]  key_score [KEY_CAP];
    logic [511:0] key_value [KEY_CAP];
    bit           key_end [KEY_CAP];
    int           stream_len;

    function automatic void push_key(logic [63:0] scores, logic [511:0] values, bit row_end);
        if (stream_len >= KEY_CAP) begin
            fail("key stream capacity exceeded");
            return;
        end
        key_score[stream_len] = scores;
        key_value[stream_len] = values;
        key_end[stream_len] = row_end;
        stream_len++;
    endfunction

    function automatic logic [15:0] make_score(int exponent, int fraction);
        int value;
        value = exponent * 256 + fraction;
        if (value > 32767)
            value = 32767;
        if (value < -32768)
            value = -32768;
        return value[15:0];
    endfunction

    function automatic void add_row(int keys, int mode);
        int base [ROWS];
        for (int row = 0; row < ROWS; row++)
            base[row] = rand_range(-60, 60);
        for (int key = 0; key < keys; key++) begin
            logic [63:0] scores;
            for (int row = 0; row < ROWS; row++) begin
                case (mode)
                    SCORES_WIDE:
                        scores[16 * row +: 16] = rand64();
                    SCORES_CLIMB:
                        scores[16 * row +: 16] = make_score(base[row] + key / 2 - rand_range(0, 14), rand_range(0, 255));
                    default:
                        scores[16 * row +: 16] = make_score(base[row] - rand_range(0, 9) + (chance(3) ? rand_range(1, 4) : 0),
                                                            rand_range(0, 255));
                endcase
            end
            push_key(scores, rand512(), key == keys - 1);
        end
    endfunction

    // compute reset as the ports see it: a copy of the two-flop synchronizer
    bit     sync_first;
    bit     sync_second;
    bit     reset_applied;
    bit     rst_seen;
    longint release_edge;
    int     release_count;
    bit     model_valid;
    bit     engines_reset;
    int     fabric_delay;
    bit     fabric_active;

    // ring reset, the same way
    bit     ring_sync_first;
    bit     ring_sync_second;
    bit     ring_reset_applied;
    bit     ring_rst_seen;
    bit     ring_master_reset;
    longint ring_release_edge;
    real    ring_release_ns;

    // port-level model of the value buffers
    int           buffer_state [2];
    int           buffer_length [2];
    longint       buffer_closed_at [2];
    longint       buffer_free_at [2];
    logic [511:0] buffer_word [2][256];
    int           fill_order;
    int           fill_buffer;
    int           fill_count;
    bit           fill_loading;
    bit           fill_dropping;
    int           read_buffer;
    int           read_index;
    bit           credit_due [64];
    int           loads_accepted;
    int           loads_dropped;
    int           overlength_loads;
    int           swaps;

    // sticky flags and status bits as the compute side holds them
    bit  status_value [5];
    real status_changed [5];
    bit  status_unknown [5];
    real clear_busy_until [2];

    // CLEAR bit 2: the last accepted write, and the edges of both clocks and of the last compute release
    bit     seen_busy;
    real    seen_write_ns;
    int     seen_requests;
    int     seen_ignored;
    real    ring_edge_ns;
    real    clk_edge_ns;
    real    release_ns;

    // STATUS reads in order, with the edge that sampled each data flit
    real         poll_ns [$];
    logic [15:0] poll_word [$];

    // changes of the synchronized compute reset, for the lag of STATUS.COMPUTE_RESET
    real    reset_change_ns [$];
    bit     reset_change_level [$];
    longint reset_reads_high;
    real    last_status_read_ns;

    function automatic void set_status(int index, bit value, real when);
        if (status_value[index] != value) begin
            status_value[index] = value;
            status_changed[index] = when;
            if (index == 2) begin
                reset_change_ns.push_back(when);
                reset_change_level.push_back(value);
                if (reset_change_ns.size() > 64) begin
                    void'(reset_change_ns.pop_front());
                    void'(reset_change_level.pop_front());
                end
            end
        end
    endfunction

    // level of the synchronized compute reset over a window of time, -1 if it changed inside it
    function automatic int reset_level_over(real from_ns, real to_ns);
        int level;
        level = 1;
        foreach (reset_change_ns[index]) begin
            if (reset_change_ns[index] <= from_ns)
                level = reset_change_level[index];
            else if (reset_change_ns[index] <= to_ns)
                return -1;
        end
        return level;
    endfunction

    // scoreboard
    row_state_t   rows [ROWS];
    bit           next_first;
    int           row_begin_key;
    longint       row_first_edge;
    logic [255:0] expected_beats [$];
    longint       expected_edge [$];
    int           expected_group [$];
    int           result_beat;
    int           groups_issued;
    int           groups_lost;
    bit           row_in_flight;
    int           row_wait_stalls;
    longint       last_ready_low;
    longint       last_row_end_edge;
    bit           held_valid;
    logic [255:0] held_data;
    bit           held_last;

    // results from the reference model in model/, replayed by the vectors run
    logic [255:0] reference_beats [$];

    // score engine
    int  score_ptr;
    bit  score_offering;
    int  score_valid_percent;
    bit  score_enable;
    int  rows_long_checked;
    int  first_reads_at_close [3];

    // fabric
    longint credit_ready [$];
    int     response_min;
    int     response_max;
    int     fabric_ptr;
    int     load_min;
    int     load_max;
    int     load_gap_percent;
    int     credits_seen;
    int     initial_credits;

    typedef struct {
        int beats;
        int stream_beats;
        bit last;
        bit credited;
        int start;
        int at_cycle;
        int gap_at;
        int gap_len;
        int epoch;
    } load_t;

    load_t  load_plan [$];
    bit     load_busy;
    load_t  load_now;
    int     load_base;
    int     load_beat;
    int     load_gap_left;

    // result receiver
    int  ready_mode;
    int  ready_percent;
    bit  ready_forced;
    int  stretch_left;
    bit  stretch_level;

    // activation bus
    int           act_percent;
    bit           act_stage1_valid;
    bit           act_stage2_valid;
    logic [511:0] act_stage1_data;
    logic [511:0] act_stage2_data;
    bit           act_data_known;
    bit           act_stage1_known;
    bit           act_prev_reset;
    int           act_beats_lost;

    // triggers for the reset runs
    int  trigger_kind;
    bit  trigger_hit;
    int  trigger_count;

    // ring master and node model
    typedef struct {
        bit          valid;
        logic [15:0] data;
    } flit_t;

    flit_t       ring_queue [$];
    bit          node_expect_data;
    logic [1:0]  node_kind;
    logic [3:0]  node_address;
    bit          node_execute;
    logic [15:0] scratch;
    bit          ring_expect_valid;
    logic [15:0] ring_expect_data;
    logic [15:0] ring_expect_mask;
    bit          ring_expect_read;
    bit          ring_expect_reset;
    logic [15:0] ring_last_read;
    int          ring_last_address;
    longint      ring_reads_done;
    bit          clear_written;

    // clocks
    initial begin
        clk = 1'b0;
        ring_clk = 1'b0;
        wait (setup_done);
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(ring_period_ns * 0.37);
                forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
            end
        join
    end

    initial begin
        wait (setup_done);
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
    end

    // compute domain monitors, sampled at the rising edge
    function automatic void flush_compute();
        engines_reset = 1'b1;
        fabric_active = 1'b0;
        model_valid = 1'b0;
        for (int index = 0; index < expected_group.size(); index++)
            if (index == 0 || expected_group[index] != expected_group[index - 1])
                groups_lost++;
        expected_beats.delete();
        expected_edge.delete();
        expected_group.delete();
        reference_beats.delete();
        result_beat = 0;
        row_in_flight = 1'b0;
        next_first = 1'b1;
        held_valid = 1'b0;
        score_offering = 1'b0;
        load_busy = 1'b0;
        load_gap_left = 0;
        credit_ready.delete();
        if (score_ptr != row_begin_key) begin
            while (score_ptr < stream_len && !key_end[score_ptr])
                score_ptr++;
            if (score_ptr < stream_len)
                score_ptr++;
        end
        row_begin_key = score_ptr;
        fabric_ptr = score_ptr;
        set_status(0, 1'b0, $realtime + 3.0 * period_ns);
        set_status(1, 1'b0, $realtime + 3.0 * period_ns);
        status_unknown[0] = 1'b0;
        status_unknown[1] = 1'b0;
        set_status(3, 1'b0, $realtime + 3.0 * period_ns);
    endfunction

    function automatic void restart_compute();
        for (int index = 0; index < 2; index++) begin
            buffer_state[index] = UNCREDITED;
            buffer_length[index] = 0;
            buffer_closed_at[index] = 0;
        end
        buffer_free_at[0] = cycle + CREDIT_FIRST;
        buffer_free_at[1] = cycle + CREDIT_FIRST + 1;
        for (int index = 0; index < 64; index++)
            credit_due[index] = 1'b0;
        credit_due[(cycle + CREDIT_FIRST) % 64] = 1'b1;
        credit_due[(cycle + CREDIT_FIRST + 1) % 64] = 1'b1;
        fill_order = 0;
        fill_loading = 1'b0;
        fill_dropping = 1'b0;
        read_buffer = 0;
        read_index = 0;
        release_edge = cycle;
        release_ns = $realtime;
        release_count++;
        initial_credits = 0;
        if (trace)
            $display("cycle %0d: compute domain released", cycle);
        model_valid = 1'b1;
        engines_reset = 1'b0;
    endfunction

    function automatic void check_gating();
        if (score_ready)
            fail("score_ready high while the compute domain is in reset");
        if (res_valid)
            fail("res_valid high while the compute domain is in reset");
        if (fill_credit)
            fail("fill_credit high while the compute domain is in reset");
    endfunction

    function automatic void monitor_credit();
        bit expected;
        expected = credit_due[cycle % 64];
        credit_due[cycle % 64] = 1'b0;
        if (fill_credit !== expected)
            fail($sformatf("fill_credit %b, expected %b (cycle %0d after release)", fill_credit, expected,
                           cycle - release_edge));
        if (fill_credit && trigger_kind == TRIGGER_CREDIT)
            trigger_hit = 1'b1;
    endfunction

    function automatic void close_buffer(int length);
        buffer_state[fill_buffer] = CLOSED;
        buffer_length[fill_buffer] = length;
        buffer_closed_at[fill_buffer] = cycle + 1;
        fill_loading = 1'b0;
        loads_accepted++;
        if (trace)
            $display("cycle %0d: buffer %0d closes with %0d words", cycle, fill_buffer, length);
    endfunction

    function automatic void monitor_fill();
        if (!fill_valid)
            return;
        if (fill_last && trigger_kind == TRIGGER_FILL_LAST)
            trigger_hit = 1'b1;
        if (fill_dropping) begin
            if (fill_last)
                fill_dropping = 1'b0;
        end else if (fill_loading) begin
            buffer_word[fill_buffer][fill_count] = fill_data;
            fill_count++;
            if (fill_last) begin
                close_buffer(fill_count);
            end else if (fill_count == 256) begin
                close_buffer(256);
                fill_dropping = 1'b1;
                overlength_loads++;
                set_status(1, 1'b1, $realtime);
            end
        end else if (buffer_state[fill_order] == FREE) begin
            fill_buffer = fill_order;
            fill_order ^= 1;
            buffer_state[fill_buffer] = FILLING;
            fill_loading = 1'b1;
            buffer_word[fill_buffer][0] = fill_data;
            fill_count = 1;
            if (fill_last)
                close_buffer(1);
        end else begin
            loads_dropped++;
            set_status(0, 1'b1, $realtime);
            if (!fill_last)
                fill_dropping = 1'b1;
        end
    endfunction

    function automatic void finish_row();
        logic [15:0] results [ROWS][COLUMNS];
        for (int row = 0; row < ROWS; row++) begin
            int leading;
            longint unsigned recip;
            recip = reciprocal(rows[row].total, leading);
            for (int column = 0; column < COLUMNS; column++)
                results[row][column] = quotient(rows[row].acc[column], recip, leading);
        end
        for (int beat = 0; beat < BEATS; beat++) begin
            logic [255:0] word;
            for (int row = 0; row < ROWS; row++)
                for (int group = 0; group < 4; group++)
                    word[16 * (4 * row + group) +: 16] = results[row][16 * group + beat];
            if (reference_beats.size() > 0) begin
                logic [255:0] reference;
                reference = reference_beats.pop_front();
                if (word !== reference)
                    fail($sformatf("bench model differs from the reference model: group %0d beat %0d model %h reference %h",
                                   groups_issued, beat, word, reference));
                if (beat == 0)
                    vector_groups_compared++;
            end
            expected_beats.push_back(word);
            expected_edge.push_back(cycle);
            expected_group.push_back(groups_issued);
        end
        groups_issued++;
    endfunction

    function automatic void monitor_score();
        bit available, certain, row_end, waiting_row;
        int buffer, index;
        if (!score_valid || engines_reset)
            return;
        buffer = read_buffer;
        index = read_index;
        available = buffer_state[buffer] == CLOSED && buffer_closed_at[buffer] < cycle && index < buffer_length[buffer];
        certain = available;
        row_end = score_row_end;
        waiting_row = row_end && row_in_flight;
        if (!score_ready) begin
            if (certain && !waiting_row)
                fail($sformatf("score beat %0d held back with a closed word available and no row end waiting", score_ptr));
            if (certain && waiting_row && last_ready_low <= last_row_end_edge)
                row_wait_stalls++;
            return;
        end
        if (!available) begin
            fail($sformatf("score beat %0d accepted without a closed word (buffer %0d state %0d word %0d)",
                           score_ptr, buffer, buffer_state[buffer], index));
            return;
        end
        if (waiting_row)
            fail($sformatf("row-end beat %0d accepted while a row group is in flight", score_ptr));
        if (score_data !== key_score[score_ptr] || score_row_end !== key_end[score_ptr])
            fail("score engine model drove a beat other than its key");
        if (buffer_word[buffer][index] !== key_value[score_ptr])
            fail($sformatf("bench out of step: key %0d pairs with word %0d of buffer %0d, which holds other values",
                           score_ptr, index, buffer));
        if (index == 0 && buffer_length[buffer] <= 2 && buffer_closed_at[buffer] == cycle - 1)
            first_reads_at_close[buffer_length[buffer]]++;
        if (next_first)
            row_first_edge = cycle;
        for (int row = 0; row < ROWS; row++)
            model_key(rows[row], score_data[16 * row +: 16], buffer_word[buffer][index], next_first);
        keys_accepted++;
        read_index++;
        if (read_index == buffer_length[buffer]) begin
            buffer_free_at[buffer] = cycle + 2;
            credit_due[(cycle + 2) % 64] = 1'b1;
            read_buffer ^= 1;
            read_index = 0;
            swaps++;
            if (trace)
                $display("cycle %0d: buffer %0d read out, key %0d", cycle, buffer, score_ptr);
        end
        if (trigger_kind == TRIGGER_SWAP && index == 0 && swaps > 0)
            trigger_hit = 1'b1;
        if (row_end) begin
            if (score_ptr - row_begin_key + 1 >= 39 && row_wait_stalls > 0)
                fail($sformatf("row of %0d keys held at its row end for %0d cycles", score_ptr - row_begin_key + 1,
                               row_wait_stalls));
            if (score_ptr - row_begin_key + 1 >= 39)
                rows_long_checked++;
            finish_row();
            row_in_flight = 1'b1;
            last_row_end_edge = cycle;
            set_status(3, 1'b1, $realtime);
            next_first = 1'b1;
            row_begin_key = score_ptr + 1;
            row_wait_stalls = 0;
        end else begin
            next_first = 1'b0;
        end
        score_ptr++;
        score_offering = 1'b0;
    endfunction

    function automatic void monitor_results();
        if (held_valid && !reset_applied) begin
            if (!res_valid)
                fail("res_valid dropped before its beat was taken");
            else if (res_data !== held_data || res_last !== held_last)
                fail("res_data or res_last changed while res_valid was high and res_ready low");
        end
        held_valid = res_valid && !res_ready;
        held_data = res_data;
        held_last = res_last;
        if (!res_ready)
            last_ready_low = cycle;
        if (!model_valid || !res_valid || !res_ready)
            return;
        if (expected_beats.size() == 0) begin
            fail($sformatf("result beat with no row group outstanding: %h", res_data));
            return;
        end
        begin
            logic [255:0] expected;
            longint accepted;
            int group;
            expected = expected_beats.pop_front();
            accepted = expected_edge.pop_front();
            group = expected_group.pop_front();
            if (res_data !== expected)
                fail($sformatf("group %0d beat %0d: res_data %h, expected %h", group, result_beat, res_data, expected));
            if (res_last !== (result_beat == BEATS - 1))
                fail($sformatf("group %0d beat %0d: res_last %b", group, result_beat, res_last));
            beats_checked++;
            if (result_beat == 8 && trigger_kind == TRIGGER_HALF_RESULT)
                trigger_hit = 1'b1;
            if (result_beat == BEATS - 1) begin
                int latency;
                latency = int'(cycle - accepted);
                if (last_ready_low <= accepted) begin
                    latency_rows++;
                    if (latency > worst_latency)
                        worst_latency = latency;
                    if (latency < best_latency)
                        best_latency = latency;
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("group %0d: last beat %0d cycles after its last score", group, latency));
                end
                result_beat = 0;
                groups_checked++;
                row_in_flight = 1'b0;
                set_status(3, 1'b0, $realtime);
            end else begin
                result_beat++;
            end
        end
    endfunction

    function automatic void monitor_act(bit applied);
        bit expected;
        // act_out_valid is low in every cycle of the synchronized reset
        expected = act_stage2_valid && !applied;
        if (cycle > 4) begin
            if (act_out_valid !== expected)
                fail($sformatf("act_out_valid %b, expected %b (cycle %0d after the last release)", act_out_valid,
                               expected, cycle - release_edge));
            else if ((expected || act_data_known) && act_out_data !== act_stage2_data)
                fail($sformatf("act_out_data wrong (valid %b)", act_out_valid));
            else if (expected)
                act_beats_checked++;
            else if (act_stage2_valid)
                act_beats_lost++;
        end
        if (applied && !act_prev_reset) begin
            act_data_known = 1'b0;
            act_stage1_known = 1'b0;
        end
        act_prev_reset = applied;
        if (act_stage1_valid) begin
            act_stage2_data = act_stage1_data;
            act_data_known = act_stage1_known;
        end
        act_stage2_valid = act_stage1_valid && !applied;
        if (act_stage2_valid)
            act_data_known = 1'b1;
        if (act_in_valid && !applied) begin
            act_stage1_data = act_in_data;
            act_stage1_known = 1'b1;
        end
        act_stage1_valid = act_in_valid && !applied;
    endfunction

    always @(posedge clk) begin
        bit was_applied;
        cycle++;
        clk_edge_ns = $realtime;

        was_applied = reset_applied;
        reset_applied = !sync_second;
        if (!rst_n && rst_seen)
            flush_compute();
        rst_seen = rst_n;
        sync_second = sync_first;
        sync_first = rst_n;
        set_status(2, !sync_second, $realtime);
        if (!sync_second) begin
            set_status(4, 1'b1, $realtime);
            status_unknown[4] = 1'b0;
        end

        if (reset_applied && cycle > 2)
            check_gating();

        if (fabric_active && fill_credit)
            credits_seen++;
        if (fabric_active && fill_credit && cycle <= release_edge + CREDIT_FIRST + 1)
            initial_credits++;
        if (trace && fill_credit)
            $display("cycle %0d: credit", cycle);
        if (fabric_active && fill_credit)
            credit_ready.push_back(cycle + longint'(rand_range(response_min, response_max)));

        if (model_valid && !reset_applied) begin
            for (int index = 0; index < 2; index++)
                if (buffer_state[index] == CLOSED && buffer_free_at[index] != 0 && cycle >= buffer_free_at[index]) begin
                    buffer_state[index] = FREE;
                    buffer_free_at[index] = 0;
                end
            for (int index = 0; index < 2; index++)
                if (buffer_state[index] == UNCREDITED && buffer_free_at[index] != 0 && cycle >= buffer_free_at[index]) begin
                    buffer_state[index] = FREE;
                    buffer_free_at[index] = 0;
                end
            monitor_credit();
            monitor_fill();
            monitor_score();
        end
        if (cycle > 2)
            monitor_results();
        monitor_act(reset_applied);

        if (reset_applied && sync_second)
            restart_compute();
        if (!engines_reset && !fabric_active && model_valid && cycle >= release_edge + fabric_delay)
            fabric_active = 1'b1;
    end

    // compute domain drivers, between the rising edges
    always @(negedge clk) begin
        bit next_applied;
        next_applied = !sync_second;

        // score engine
        if (engines_reset) begin
            score_valid <= next_applied && chance(70);
            score_data <= rand64();
            score_row_end <= chance(50);
        end else if (score_offering) begin
            score_valid <= 1'b1;
        end else if (score_enable && score_ptr < stream_len && chance(score_valid_percent)) begin
            score_offering = 1'b1;
            score_valid <= 1'b1;
            score_data <= key_score[score_ptr];
            score_row_end <= key_end[score_ptr];
        end else begin
            score_valid <= 1'b0;
            score_data <= rand64();
            score_row_end <= chance(50);
        end

        // fabric fill end
        if (!fabric_active) begin
            fill_valid <= engines_reset && next_applied && chance(60);
            fill_last <= chance(30);
            fill_data <= rand512();
        end else begin
            drive_fill();
        end

        // result receiver
        case (ready_mode)
            READY_ALWAYS:
                res_ready <= 1'b1;
            READY_RANDOM:
                res_ready <= chance(ready_percent);
            READY_STRETCH: begin
                if (stretch_left == 0) begin
                    stretch_level = !stretch_level;
                    stretch_left = stretch_level ? rand_range(1, 60) : rand_range(20, 400);
                end
                stretch_left--;
                res_ready <= stretch_level;
            end
            default:
                res_ready <= ready_forced;
        endcase

        // activation bus, with a beat in the first cycle after each reset
        act_in_valid <= chance(act_percent) || (model_valid && cycle == release_edge);
        act_in_data <= rand512();
    end

    function automatic bit load_may_start(load_t item, longint at_edge);
        case (item.start)
            START_AT_CYCLE:
                return release_count >= item.epoch && at_edge >= release_edge + item.at_cycle;
            START_BOTH_CLOSED:
                return buffer_state[0] == CLOSED && buffer_state[1] == CLOSED && buffer_free_at[0] == 0
                       && buffer_free_at[1] == 0;
            default:
                return credit_ready.size() > 0 && credit_ready[0] <= at_edge;
        endcase
    endfunction

    task automatic drive_fill();
        longint next_edge;
        next_edge = cycle + 1;
        if (!load_busy) begin
            if (load_plan.size() > 0 && load_may_start(load_plan[0], next_edge)) begin
                load_now = load_plan.pop_front();
                if (load_now.credited)
                    void'(credit_ready.pop_front());
                load_busy = 1'b1;
            end else if ((load_plan.size() == 0 || load_plan[0].start == START_BOTH_CLOSED)
                         && credit_ready.size() > 0 && credit_ready[0] <= next_edge
                         && fabric_ptr < stream_len) begin
                void'(credit_ready.pop_front());
                load_now.beats = rand_range(load_min, load_max);
                if (load_now.beats > stream_len - fabric_ptr)
                    load_now.beats = stream_len - fabric_ptr;
                load_now.stream_beats = load_now.beats;
                load_now.last = 1'b1;
                load_now.credited = 1'b1;
                load_now.start = START_CREDIT;
                load_now.gap_at = (load_now.beats > 2 && chance(load_gap_percent)) ? rand_range(1, load_now.beats - 1) : 0;
                load_now.gap_len = rand_range(1, 6);
                load_busy = 1'b1;
            end
            if (load_busy) begin
                load_base = fabric_ptr;
                fabric_ptr += load_now.stream_beats;
                load_beat = 0;
                load_gap_left = 0;
            end
        end
        if (!load_busy || load_gap_left > 0) begin
            if (load_gap_left > 0)
                load_gap_left--;
            fill_valid <= 1'b0;
            fill_last <= chance(30);
            fill_data <= rand512();
            return;
        end
        fill_valid <= 1'b1;
        fill_data <= (load_beat < load_now.stream_beats) ? key_value[load_base + load_beat] : rand512();
        fill_last <= load_now.last && load_beat == load_now.beats - 1;
        if (load_beat == 100 && trigger_kind == TRIGGER_MID_LOAD)
            trigger_hit = 1'b1;
        load_beat++;
        if (load_beat == load_now.beats)
            load_busy = 1'b0;
        else if (load_beat == load_now.gap_at)
            load_gap_left = load_now.gap_len;
    endtask

    // ring domain
    function automatic logic [15:0] status_word(output logic [15:0] mask);
        logic [15:0] word;
        word = 16'h0000;
        mask = 16'h0000;
        for (int index = 0; index < 5; index++) begin
            word[index] = status_value[index];
            if (status_unknown[index] || $realtime - status_changed[index] < 3.0 * ring_period_ns + 2.0
                || $realtime - ring_release_ns < 3.0 * ring_period_ns)
                mask[index] = 1'b1;
        end

        // COMPUTE_RESET shows the compute side as it was 2 to 3 ring cycles before this edge. The read is
        // checked where the reset held one level over that window, widened by one clk period each way.
        begin
            int level;
            level = reset_level_over($realtime - 3.0 * ring_period_ns - period_ns,
                                     $realtime - 2.0 * ring_period_ns + period_ns);
            word[2] = level == 1;
            mask[2] = level < 0 || $realtime - ring_release_ns < 3.0 * ring_period_ns;
        end
        return word;
    endfunction

    function automatic void request_clear(logic [15:0] data);
        for (int index = 0; index < 2; index++) begin
            if (!data[index])
                continue;
            if ($realtime < clear_busy_until[index] || reset_applied || !sync_second)
                status_unknown[index] = 1'b1;
            else if (!status_unknown[index])
                set_status(index, 1'b0, $realtime + 5.0 * period_ns);
            else begin
                status_unknown[index] = 1'b0;
                status_value[index] = 1'b0;
                status_changed[index] = $realtime + 5.0 * period_ns;
            end
            clear_busy_until[index] = $realtime + 8.0 * ring_period_ns;
        end
        if (data[2])
            request_seen_clear();
    endfunction

    // A bit-2 write is dropped while its handshake is busy, which is 1 to 5 ring cycles after an accepted one.
    // Its clear loses to the reset's set if req[2] rises before the end of cycle 1 after a compute reset. The
    // interface allows either outcome in cycle 1, but in simulation the synchronizer takes req[2] at the first
    // edge, so the clear falls on the third edge, which begins cycle 4 at the latest, and the set wins.
    function automatic void request_seen_clear();
        seen_requests++;
        if (seen_busy && $realtime < seen_write_ns + 5.5 * ring_period_ns) begin
            seen_ignored++;
            return;
        end
        seen_busy = 1'b1;
        seen_write_ns = $realtime;
        if (!rst_n || !sync_first || !sync_second || $realtime < release_ns + 2.0 * period_ns)
            return;
        status_unknown[4] = 1'b0;
        status_value[4] = 1'b0;
        status_changed[4] = $realtime + 4.0 * period_ns;
    endfunction

    function automatic void node_reset();
        node_expect_data = 1'b0;
        scratch = 16'h0000;
        seen_busy = 1'b0;
        for (int index = 0; index < 2; index++)
            if ($realtime < clear_busy_until[index]) begin
                status_unknown[index] = 1'b1;
                clear_busy_until[index] = 0.0;
            end
    endfunction

    always @(posedge ring_clk) begin
        bit applied;
        ring_cycle++;
        ring_edge_ns = $realtime;

        applied = !ring_sync_second;
        if (!ring_rst_n && ring_rst_seen) begin
            ring_master_reset = 1'b1;
            ring_queue.delete();
        end
        ring_rst_seen = ring_rst_n;
        ring_sync_second = ring_sync_first;
        ring_sync_first = ring_rst_n;

        if (ring_cycle > 2) begin
            if (applied) begin
                if (ring_out_valid)
                    fail("ring_out_valid high while the ring domain is in reset");
            end else if (ring_cycle > 3) begin
                if (ring_out_valid !== ring_expect_valid)
                    fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_expect_valid));
                else if (ring_out_valid && ((ring_out_data ^ ring_expect_data) & ~ring_expect_mask) != 0)
                    fail($sformatf("ring flit %h, expected %h (don't-care %h)", ring_out_data, ring_expect_data,
                                   ring_expect_mask));
                else if (ring_out_valid)
                    ring_flits_checked++;
                if (ring_out_valid && ring_expect_reset && ring_out_data[2] === 1'b1)
                    reset_reads_high++;
                if (ring_out_valid && ring_expect_read && ring_last_address == 0) begin
                    poll_ns.push_back(last_status_read_ns);
                    poll_word.push_back(ring_out_data);
                    if (poll_ns.size() > 256) begin
                        void'(poll_ns.pop_front());
                        void'(poll_word.pop_front());
                    end
                end
                if (ring_out_valid && ring_expect_read) begin
                    ring_last_read = ring_out_data;
                    ring_reads_done++;
                    if (ring_expect_mask == 16'h0000)
                        ring_reads_checked++;
                end
            end
        end

        ring_expect_valid = 1'b0;
        ring_expect_mask = 16'h0000;
        ring_expect_read = 1'b0;
        ring_expect_reset = 1'b0;
        if (applied) begin
            node_reset();
        end else if (!ring_in_valid) begin
            node_expect_data = 1'b0;
        end else if (!node_expect_data) begin
            logic [1:0] kind;
            kind = ring_in_data[15:14];
            ring_expect_valid = 1'b1;
            node_kind = kind;
            node_address = ring_in_data[3:0];
            node_execute = 1'b0;
            if ((kind == 2'b01 || kind == 2'b10) && ring_in_data[13:8] == 6'd0) begin
                ring_expect_data = {2'b11, ring_in_data[13:0]};
                node_execute = 1'b1;
            end else if (kind == 2'b01 || kind == 2'b10) begin
                ring_expect_data = {kind, ring_in_data[13:8] - 6'd1, ring_in_data[7:0]};
            end else begin
                ring_expect_data = ring_in_data;
            end
            node_expect_data = 1'b1;
        end else begin
            ring_expect_valid = 1'b1;
            ring_expect_data = ring_in_data;
            node_expect_data = 1'b0;
            if (node_execute && node_kind == 2'b01) begin
                ring_expect_read = 1'b1;
                ring_last_address = node_address;
                case (node_address)
                    4'h0: begin
                        ring_expect_data = status_word(ring_expect_mask);
                        ring_expect_reset = ring_expect_data[2] && !ring_expect_mask[2];
                        last_status_read_ns = $realtime;
                    end
                    4'h2: ring_expect_data = scratch;
                    4'h3: ring_expect_data = 16'hA771;
                    4'h4: ring_expect_data = 16'h0001;
                    default: ring_expect_data = 16'h0000;
                endcase
            end else if (node_execute && node_kind == 2'b10) begin
                if (node_address == 4'h1) begin
                    request_clear(ring_in_data);
                    clear_written = 1'b1;
                end
                if (node_address == 4'h2)
                    scratch = ring_in_data;
            end
        end
        if (!ring_sync_second)
            ring_expect_valid = 1'b0;

        if (applied && ring_sync_second) begin
            ring_master_reset = 1'b0;
            ring_release_edge = ring_cycle;
            ring_release_ns = $realtime;
        end
    end

    always @(negedge ring_clk) begin
        if (ring_master_reset || ring_queue.size() == 0) begin
            ring_in_valid <= 1'b0;
            ring_in_data <= ring_rand64();
        end else begin
            flit_t flit;
            flit = ring_queue.pop_front();
            ring_in_valid <= flit.valid;
            ring_in_data <= flit.valid ? flit.data : 16'(ring_rand64());
        end
    end

    // ring master requests
    function automatic void ring_push(bit valid, logic [15:0] data);
        flit_t flit;
        flit.valid = valid;
        flit.data = data;
        ring_queue.push_back(flit);
    endfunction

    function automatic void ring_packet(logic [1:0] kind, int hops, int address, logic [15:0] data);
        ring_push(1'b1, {kind, 6'(hops), 4'h0, 4'(address)});
        ring_push(1'b1, data);
    endfunction

    task automatic ring_settle();
        wait (ring_queue.size() == 0);
        repeat (3) @(negedge ring_clk);
    endtask

    task automatic ring_write(int address, logic [15:0] data);
        ring_packet(2'b10, 0, address, data);
        ring_settle();
    endtask

    task automatic ring_read(int address, output logic [15:0] data);
        longint reads_before;
        reads_before = ring_reads_done;
        ring_packet(2'b01, 0, address, 16'(rand64()));
        ring_settle();
        if (ring_reads_done == reads_before)
            fail($sformatf("no response to a read of register %0d", address));
        data = ring_last_read;
    endtask

    // reads STATUS once the bench's own flags have settled, and checks the bits that the run expects
    task automatic expect_status(logic [3:0] flags, string what);
        logic [15:0] word;
        repeat (5) @(negedge ring_clk);
        for (int index = 0; index < 4; index++)
            if (!status_unknown[index] && status_value[index] != flags[index])
                fail($sformatf("%s: bench expects STATUS[%0d] = %b, its model holds %b", what, index, flags[index],
                               status_value[index]));
        ring_read(0, word);
        if (word[3:0] !== flags && (status_unknown[0] == 0 && status_unknown[1] == 0))
            fail($sformatf("%s: STATUS %h, expected flags %b", what, word, flags));
    endtask

    // test helpers
    // called at a falling edge of clk
    task automatic compute_reset(int cycles);
        #(period_ns * 0.1);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
        wait (model_valid);
    endtask

    task automatic ring_reset(int cycles);
        @(negedge ring_clk);
        #(period_ns * 0.3);
        ring_rst_n = 1'b0;
        repeat (cycles) @(negedge ring_clk);
        #(period_ns * 0.3);
        ring_rst_n = 1'b1;
        wait (!ring_master_reset);
    endtask

    // joint reset in the power-up order: rst_n is low for cycles clk edges and rises just after the
    // ring_cycles-th ring_clk edge that samples ring_rst_n low, and ring_rst_n rises half a ring cycle later
    task automatic both_reset(int cycles, int ring_cycles);
        real last_ring_ns, rise_ns, fall_ns;
        @(negedge ring_clk);
        #(period_ns * 0.3);
        ring_rst_n = 1'b0;
        last_ring_ns = ring_edge_ns + real'(ring_cycles) * ring_period_ns;
        rise_ns = next_clk_edge(last_ring_ns) - 0.4 * period_ns;
        if (rise_ns < last_ring_ns)
            rise_ns += period_ns;
        fall_ns = rise_ns - real'(cycles) * period_ns;
        if (fall_ns <= $realtime)
            fail($sformatf("joint reset: rst_n cannot be low for only %0d cycles", cycles));
        else
            #(fall_ns - $realtime);
        rst_n = 1'b0;
        #(rise_ns - $realtime);
        rst_n = 1'b1;
        @(negedge ring_clk);
        #(period_ns * 0.3);
        ring_rst_n = 1'b1;
        wait (model_valid && !ring_master_reset);
    endtask

    // first rising edge of clk after a time, from the last edge seen
    function automatic real next_clk_edge(real after_ns);
        real edge_ns;
        edge_ns = clk_edge_ns;
        while (edge_ns <= after_ns)
            edge_ns += period_ns;
        return edge_ns;
    endfunction

    // rst_n is sampled low at exactly cycles clk edges, the first of them at first_edge_ns
    task automatic timed_compute_reset(real first_edge_ns, int cycles);
        if (first_edge_ns - 0.4 * period_ns <= $realtime) begin
            fail($sformatf("compute reset placed %0.3f ns in the past", $realtime - first_edge_ns));
            return;
        end
        #(first_edge_ns - 0.4 * period_ns - $realtime);
        rst_n = 1'b0;
        #(real'(cycles) * period_ns);
        rst_n = 1'b1;
    endtask

    // the test program acts just after the falling edge, once the drivers have run
    task automatic step();
        @(negedge clk);
        #(period_ns * 0.05);
    endtask

    task automatic wait_drained(int limit);
        int waited;
        waited = 0;
        while ((score_ptr < stream_len || expected_beats.size() > 0 || row_in_flight || load_busy) && waited < limit) begin
            step();
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("traffic not drained after %0d cycles: key %0d of %0d, %0d beats outstanding", limit,
                           score_ptr, stream_len, expected_beats.size()));
        repeat (4) step();
    endtask

    task automatic wait_trigger(int kind, int limit);
        int waited;
        trigger_hit = 1'b0;
        trigger_kind = kind;
        waited = 0;
        while (!trigger_hit && waited < limit) begin
            step();
            waited++;
        end
        trigger_kind = TRIGGER_NONE;
        if (!trigger_hit)
            fail($sformatf("reset trigger %0d not seen", kind));
        else
            trigger_count++;
    endtask

    function automatic load_t plan_load(int beats, int stream_beats, bit last, bit credited, int start, int at_cycle);
        load_t item;
        item.beats = beats;
        item.stream_beats = stream_beats;
        item.last = last;
        item.credited = credited;
        item.start = start;
        item.at_cycle = at_cycle;
        item.gap_at = 0;
        item.gap_len = 0;
        item.epoch = release_count + 1;
        return item;
    endfunction

    `include "attn_top_tests.svh"

    initial begin
        logic [15:0] word;
        errors = 0;
        cycle = 0;
        ring_cycle = 0;
        keys_accepted = 0;
        beats_checked = 0;
        groups_checked = 0;
        ring_flits_checked = 0;
        ring_reads_checked = 0;
        ring_reads_done = 0;
        act_beats_checked = 0;
        worst_latency = 0;
        best_latency = 1000000;
        latency_rows = 0;
        vector_groups_compared = 0;
        stream_len = 0;
        score_ptr = 0;
        row_begin_key = 0;
        fabric_ptr = 0;
        score_offering = 1'b0;
        score_enable = 1'b1;
        score_valid_percent = 100;
        response_min = 2;
        response_max = 2;
        load_min = 256;
        load_max = 256;
        load_gap_percent = 0;
        credits_seen = 0;
        initial_credits = 0;
        reset_reads_high = 0;
        last_status_read_ns = 0.0;
        for (int index = 0; index < 3; index++)
            first_reads_at_close[index] = 0;
        load_busy = 1'b0;
        load_gap_left = 0;
        ready_mode = READY_ALWAYS;
        ready_percent = 100;
        ready_forced = 1'b1;
        stretch_left = 0;
        stretch_level = 1'b0;
        act_percent = 50;
        act_stage1_valid = 1'b0;
        act_stage2_valid = 1'b0;
        act_stage1_data = '0;
        act_stage2_data = '0;
        act_data_known = 1'b0;
        act_stage1_known = 1'b0;
        act_prev_reset = 1'b0;
        act_beats_lost = 0;
        trigger_kind = TRIGGER_NONE;
        trigger_hit = 1'b0;
        trigger_count = 0;
        sync_first = 1'b0;
        sync_second = 1'b0;
        reset_applied = 1'b1;
        rst_seen = 1'b0;
        release_edge = 0;
        release_count = 0;
        model_valid = 1'b0;
        engines_reset = 1'b1;
        fabric_delay = 0;
        fabric_active = 1'b0;
        ring_sync_first = 1'b0;
        ring_sync_second = 1'b0;
        ring_reset_applied = 1'b1;
        ring_rst_seen = 1'b0;
        ring_master_reset = 1'b1;
        ring_release_edge = 0;
        ring_release_ns = 0.0;
        for (int index = 0; index < 2; index++) begin
            buffer_state[index] = UNCREDITED;
            buffer_length[index] = 0;
            buffer_closed_at[index] = 0;
            buffer_free_at[index] = 0;
            clear_busy_until[index] = 0.0;
        end
        for (int index = 0; index < 64; index++)
            credit_due[index] = 1'b0;
        fill_order = 0;
        fill_buffer = 0;
        fill_count = 0;
        fill_loading = 1'b0;
        fill_dropping = 1'b0;
        read_buffer = 0;
        read_index = 0;
        loads_accepted = 0;
        loads_dropped = 0;
        overlength_loads = 0;
        swaps = 0;
        for (int index = 0; index < 5; index++) begin
            status_value[index] = 1'b0;
            status_changed[index] = 0.0;
            status_unknown[index] = 1'b0;
        end
        status_value[2] = 1'b1;
        status_value[4] = 1'b1;
        seen_busy = 1'b0;
        seen_write_ns = 0.0;
        seen_requests = 0;
        seen_ignored = 0;
        ring_edge_ns = 0.0;
        clk_edge_ns = 0.0;
        release_ns = 0.0;
        next_first = 1'b1;
        result_beat = 0;
        groups_issued = 0;
        groups_lost = 0;
        row_in_flight = 1'b0;
        row_wait_stalls = 0;
        rows_long_checked = 0;
        last_ready_low = 0;
        last_row_end_edge = 0;
        held_valid = 1'b0;
        held_data = '0;
        held_last = 1'b0;
        node_expect_data = 1'b0;
        node_kind = 2'b00;
        node_address = 4'h0;
        node_execute = 1'b0;
        scratch = 16'h0000;
        ring_expect_valid = 1'b0;
        ring_expect_data = 16'h0000;
        ring_expect_mask = 16'h0000;
        ring_expect_read = 1'b0;
        ring_expect_reset = 1'b0;
        ring_last_read = 16'h0000;
        ring_last_address = 0;
        clear_written = 1'b0;

        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        score_valid = 1'b0;
        score_data = '0;
        score_row_end = 1'b0;
        fill_valid = 1'b0;
        fill_data = '0;
        fill_last = 1'b0;
        res_ready = 1'b0;
        act_in_valid = 1'b0;
        act_in_data = '0;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        scan_en = 1'b0;
        scan_in = '0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        trace = $test$plusargs("trace");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        begin
            int ring_ps;
            if (!$value$plusargs("ring_ps=%d", ring_ps))
                ring_ps = 10000;
            ring_period_ns = real'(ring_ps) / 1000.0;
        end
        rng_state = seeded_state(64'h9E3779B97F4A7C15);
        ring_rng_state = seeded_state(64'hD1B54A32D192ED03);
        watchdog_ns = 200000.0 * period_ns;
        setup_done = 1'b1;

        // power-up reset of both domains, rst_n released once ring_rst_n has been low for 4 ring_clk edges
        repeat (4) @(posedge ring_clk);
        @(negedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        #(period_ns * 0.3);
        ring_rst_n = 1'b1;
        wait (model_valid && !ring_master_reset);

        // The stimulus restarts from the seed here. The power-up lasts a number of clk cycles that follows the
        // ring clock, and the drivers draw in every one of them.
        rng_state = seeded_state(64'h9E3779B97F4A7C15);
        run_test();

        // final drain and verdict
        ready_mode = READY_ALWAYS;
        wait_drained(20000);
        ring_settle();
        if (latency_rows > 0)
            $display("FIGURE result_latency_cycles %0d", worst_latency);
        $display("FIGURE cycles %0d", cycle);
        $display("test %s: %0d keys, %0d row groups and %0d result beats checked, %0d ring flits, %0d activation beats, %0d errors",
                 test_name, keys_accepted, groups_checked, beats_checked, ring_flits_checked, act_beats_checked, errors);
        $display("loads accepted %0d, dropped %0d, overlength %0d, latency %0d to %0d over %0d rows, %0d resets, %0d activation beats lost to them",
                 loads_accepted, loads_dropped, overlength_loads, best_latency, worst_latency, latency_rows, release_count,
                 act_beats_lost);
        if (errors == 0 && beats_checked > 0 && groups_checked == groups_issued - groups_lost
            && (test_name != "ring" || ring_reads_checked > 20))
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
