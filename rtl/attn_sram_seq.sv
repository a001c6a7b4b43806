module attn_sram_seq (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             fill_valid,
    input  logic [511:0]     fill_data,
    input  logic             fill_last,
    output logic             fill_credit,
    input  logic             accept,
    output logic             word_available,
    output logic [1:0]       sram_ce,
    output logic [1:0]       sram_we,
    output logic [1:0][7:0]  sram_addr,
    output logic [511:0]     sram_wdata,
    output logic [1:0]       sram_read,
    input  logic [2:0]       clear_req,
    output logic [2:0]       clear_ack,
    output logic             fill_dropped,
    output logic             fill_overlength,
    output logic             compute_reset_seen
);

    typedef enum logic [1:0] {
        uncredited,
        free,
        filling,
        closed
    } buffer_state_t;

    buffer_state_t      state_q [2];
    buffer_state_t      state_next [2];
    logic [4:0]         start_count_q;
    logic               credit_q;
    logic               fill_order_q;
    logic               loading_q;
    logic               dropping_q;
    logic [1:0]         write_target_q;
    logic               drop_target_q;
    logic               fill_order_next;
    logic               loading_next;
    logic               dropping_next;
    logic [1:0]         free_next;
    logic [1:0]         target_case [4];
    logic [3:0]         drop_case;
    logic               case_valid;
    logic               case_last;
    logic               case_write;
    logic               case_close;
    logic               case_order;
    logic               case_loading;
    logic               case_dropping;
    logic [1:0]         closed_next;
    logic [7:0]         write_address_q;
    logic               close_q;
    logic               read_buffer_q;
    logic [7:0]         read_address_q;
    logic [1:0]         read_done_q;
    logic               word_available_q;
    logic [1:0]         ce_q;
    logic [1:0]         we_q;
    logic               dropped_q;
    logic               overlength_q;
    logic [2:0]         clear_sync;
    logic [2:0]         clear_seen_q;
    logic [2:0]         clear_pulse;
    logic [2:0]         seen_hold_q;
    logic               seen_set;
    logic               reset_seen_q;

    logic               fill_beat;
    logic               accept_first;
    logic               drop_first;
    logic               write_beat;
    logic               end_of_buffer;
    logic               close_beat;
    logic               overlength;
    logic [1:0]         write_request;
    logic [1:0]         read_request;
    logic [1:0][7:0]    last_address;
    logic               read_last;
    logic               read_buffer_next;
    logic [1:0]         initial_credit;
    logic               start_count_clk;
    logic               write_address_clk;
    logic               read_address_clk;

    // fill beat decode; where a beat would go is registered a cycle ahead, so that the
    // late fill port meets only a gate before the sram requests and clock gates
    assign fill_beat = fill_valid & rst_n;
    assign write_request = {2{fill_beat}} & write_target_q;
    assign write_beat = fill_beat & (|write_target_q);
    assign accept_first = write_beat & ~loading_q;
    assign drop_first = fill_beat & drop_target_q;
    assign end_of_buffer = write_address_q == 8'd255;
    assign close_beat = write_beat & (fill_last | end_of_buffer);
    assign overlength = write_beat & end_of_buffer & ~fill_last;

    // load tracking
    always_comb begin
        fill_order_next = fill_order_q;
        if (accept_first) begin
            fill_order_next = ~fill_order_q;
        end
        loading_next = loading_q;
        if (write_beat) begin
            loading_next = ~close_beat;
        end
        dropping_next = dropping_q;
        if (drop_first) begin
            dropping_next = ~fill_last;
        end else if (overlength) begin
            dropping_next = 1'b1;
        end else if (fill_beat && fill_last) begin
            dropping_next = 1'b0;
        end
    end

    // targets of the next beat, formed for each value of fill_valid and fill_last of this
    // beat; a buffer accepted now is never the next target, so free_next ignores that case
    for (genvar b = 0; b < 2; b++) begin : g_free_next
        assign free_next[b] = (state_q[b] == free) | ((state_q[b] == uncredited) & initial_credit[b]) | ((state_q[b] == closed) & read_done_q[b]);
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            case_valid = c[1];
            case_last = c[0];
            case_write = case_valid & (|write_target_q);
            case_close = case_write & (case_last | end_of_buffer);
            case_order = (case_write & ~loading_q) ? ~fill_order_q : fill_order_q;
            case_loading = case_write ? ~case_close : loading_q;
            if (case_valid && drop_target_q) begin
                case_dropping = ~case_last;
            end else if (case_write && end_of_buffer && !case_last) begin
                case_dropping = 1'b1;
            end else if (case_valid && case_last) begin
                case_dropping = 1'b0;
            end else begin
                case_dropping = dropping_q;
            end
            for (int b = 0; b < 2; b++) begin
                if (case_loading) begin
                    target_case[c][b] = case_order != b[0];
                end else begin
                    target_case[c][b] = ~case_dropping & (case_order == b[0]) & free_next[b];
                end
            end
            drop_case[c] = ~case_loading & ~case_dropping & ~free_next[case_order];
        end
    end

    // The reset values are the decisions of the reset state: no load open, buffer 0 UNCREDITED, so a
    // beat in cycle 0 starts a dropped load.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_order_q <= 1'b0;
            loading_q <= 1'b0;
            dropping_q <= 1'b0;
            write_target_q <= 2'b00;
            drop_target_q <= 1'b1;
        end else begin
            fill_order_q <= fill_order_next;
            loading_q <= loading_next;
            dropping_q <= dropping_next;
            write_target_q <= target_case[{fill_valid, fill_last}];
            drop_target_q <= drop_case[{fill_valid, fill_last}];
        end
    end

    clock_gate u_write_address_gate (
        .clk         (clk),
        .enable      (write_beat | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    always_ff @(posedge write_address_clk) begin
        if (!rst_n || close_beat) begin
            write_address_q <= 8'd0;
        end else begin
            write_address_q <= write_address_q + 8'd1;
        end
    end

    // buffer length, kept as the address of the last word
    for (genvar b = 0; b < 2; b++) begin : g_last_address
        logic       last_address_clk;
        logic [7:0] last_address_q;

        clock_gate u_last_address_gate (
            .clk         (clk),
            .enable      (close_beat & write_target_q[b]),
            .test_enable (scan_en),
            .gated_clk   (last_address_clk)
        );

        always_ff @(posedge last_address_clk) begin
            last_address_q <= write_address_q;
        end

        assign last_address[b] = last_address_q;
    end

    // fill input register, drives the sram write port directly
    for (genvar c = 0; c < 4; c++) begin : g_fill_data
        logic         fill_data_clk;
        logic [127:0] fill_data_q;

        clock_gate u_fill_data_gate (
            .clk         (clk),
            .enable      (write_beat),
            .test_enable (scan_en),
            .gated_clk   (fill_data_clk)
        );

        always_ff @(posedge fill_data_clk) begin
            fill_data_q <= fill_data[128*c +: 128];
        end

        assign sram_wdata[128*c +: 128] = fill_data_q;
    end

    always_ff @(posedge clk) begin
        close_q <= close_beat;
    end

    // read pointer
    assign read_last = read_address_q == last_address[read_buffer_q];
    assign read_buffer_next = (accept & read_last) ? ~read_buffer_q : read_buffer_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_buffer_q <= 1'b0;
        end else begin
            read_buffer_q <= read_buffer_next;
        end
    end

    clock_gate u_read_address_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
        if (!rst_n || read_last) begin
            read_address_q <= 8'd0;
        end else begin
            read_address_q <= read_address_q + 8'd1;
        end
    end

    // sram requests, registered one edge ahead of the sram
    for (genvar b = 0; b < 2; b++) begin : g_request
        assign read_request[b] = accept & (read_buffer_q == b);

        logic       addr_clk;
        logic [7:0] addr_q;

        clock_gate u_addr_gate (
            .clk         (clk),
            .enable      (write_request[b] | read_request[b]),
            .test_enable (scan_en),
            .gated_clk   (addr_clk)
        );

        always_ff @(posedge addr_clk) begin
            addr_q <= write_request[b] ? write_address_q : read_address_q;
        end

        assign sram_addr[b] = addr_q;
    end

    always_ff @(posedge clk) begin
        ce_q <= write_request | read_request;
        we_q <= write_request;
        read_done_q <= read_request & {2{read_last}};
    end

    assign sram_ce = ce_q;
    assign sram_we = we_q;
    assign sram_read = ce_q & ~we_q;

    // initial credits in cycles 16 and 17 after reset
    clock_gate u_start_count_gate (
        .clk         (clk),
        .enable      ((start_count_q != 5'd17) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_count_clk)
    );

    always_ff @(posedge start_count_clk) begin
        if (!rst_n) begin
            start_count_q <= 5'd0;
        end else begin
            start_count_q <= start_count_q + 5'd1;
        end
    end

    assign initial_credit[0] = start_count_q == 5'd15;
    assign initial_credit[1] = start_count_q == 5'd16;

    // buffer states
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            state_next[b] = state_q[b];
            case (state_q[b])
                uncredited: begin
                    if (initial_credit[b]) begin
                        state_next[b] = free;
                    end
                end
                free: begin
                    if (accept_first && fill_order_q == b[0]) begin
                        state_next[b] = filling;
                    end
                end
                filling: begin
                    if (close_q && we_q[b]) begin
                        state_next[b] = closed;
                    end
                end
                closed: begin
                    if (read_done_q[b]) begin
                        state_next[b] = free;
                    end
                end
            endcase
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_closed_next
        assign closed_next[b] = ((state_q[b] == closed) & ~read_done_q[b]) | ((state_q[b] == filling) & close_q & we_q[b]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q[0] <= uncredited;
            state_q[1] <= uncredited;
            word_available_q <= 1'b0;
            credit_q <= 1'b0;
        end else begin
            state_q[0] <= state_next[0];
            state_q[1] <= state_next[1];
            word_available_q <= closed_next[read_buffer_next];
            credit_q <= (|initial_credit) | (|read_done_q);
        end
    end

    assign word_available = word_available_q;
    assign fill_credit = credit_q & rst_n;

    // error and reset flags, cleared from the ring by a four-phase handshake
    for (genvar i = 0; i < 3; i++) begin : g_clear
        sync_2ff u_clear_sync (
            .clk (clk),
            .d   (clear_req[i]),
            .q   (clear_sync[i])
        );
    end

    always_ff @(posedge clk) begin
        clear_seen_q <= clear_sync;
    end

    assign clear_pulse = clear_sync & ~clear_seen_q;
    assign clear_ack = clear_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropped_q <= 1'b0;
            overlength_q <= 1'b0;
        end else begin
            dropped_q <= drop_first | (dropped_q & ~clear_pulse[0]);
            overlength_q <= overlength | (overlength_q & ~clear_pulse[1]);
        end
    end

    assign fill_dropped = dropped_q;
    assign fill_overlength = overlength_q;

    // compute reset seen
    // The set is held for four cycles after the reset ends, which covers the clear synchronizer's two
    // to three edges, so that a clear requested before the reset ended is acknowledged without effect.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_hold_q <= 3'd4;
        end else begin
            seen_hold_q <= seen_hold_q - {2'd0, |seen_hold_q};
        end
    end

    assign seen_set = ~rst_n | (|seen_hold_q);

    always_ff @(posedge clk) begin
        reset_seen_q <= seen_set | (reset_seen_q & ~clear_pulse[2]);
    end

    assign compute_reset_seen = reset_seen_q;

endmodule
