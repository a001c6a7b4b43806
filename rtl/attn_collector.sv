module attn_collector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         tile_valid,
    input  logic [255:0] tile_data,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [255:0] res_data,
    output logic         res_last,
    output logic         last_sent
);

    logic         capture_valid_q;
    logic [255:0] capture_data_q;
    logic [3:0]   capture_count_q;
    logic [255:0] entry [1:15];
    logic [3:0]   stored_count_q;
    logic [3:0]   stored_count_next;
    logic         stored_q;
    logic [3:0]   send_count_q;
    logic [3:0]   send_count_next;
    logic [15:0]  select_q;
    logic [15:0]  select_ready;
    logic [15:0]  select_waiting;
    logic         out_valid_q;
    logic         out_last_q;
    logic [255:0] out_data_q;
    logic [255:0] next_data;
    logic         out_free;
    logic         load;
    logic         store_write;
    logic         store_read;
    logic         capture_clk;
    logic         capture_count_clk;
    logic         stored_count_clk;
    logic         send_count_clk;
    logic         out_data_clk;

    // one-hot source of the next output beat: bit 0 the collector register, bit k entry k
    function automatic logic [15:0] next_select(
        input logic       free,
        input logic       stored,
        input logic       capture_valid,
        input logic [3:0] stored_count,
        input logic [3:0] send_count
    );
        logic       next_load;
        logic       next_read;
        logic       next_write;
        logic [3:0] next_stored;
        logic [3:0] next_send;
        logic [15:0] select;
        next_load = free & (stored | capture_valid);
        next_read = free & stored;
        next_write = capture_valid & ~(free & ~stored);
        next_stored = stored_count + {3'd0, next_write} - {3'd0, next_read};
        next_send = send_count + {3'd0, next_load};
        select[0] = next_stored == 4'd0;
        for (int k = 1; k < 16; k++) begin
            select[k] = (next_stored != 4'd0) && (next_send == 4'(k));
        end
        return select;
    endfunction

    // collector register
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (tile_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_data_q <= tile_data;
    end

    always_ff @(posedge clk) begin
        capture_valid_q <= tile_valid & rst_n;
    end

    clock_gate u_capture_count_gate (
        .clk         (clk),
        .enable      (tile_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (capture_count_clk)
    );

    always_ff @(posedge capture_count_clk) begin
        if (!rst_n) begin
            capture_count_q <= 4'd0;
        end else begin
            capture_count_q <= capture_count_q + 4'd1;
        end
    end

    // output register, fed from the collector while the buffer is empty
    assign out_free = ~out_valid_q | res_ready;
    assign load = out_free & (stored_q | capture_valid_q);
    assign store_read = out_free & stored_q;
    assign store_write = capture_valid_q & ~(out_free & ~stored_q);

    // result buffer, entry k holds beat k; beat 0 always finds the output register empty,
    // because a row end is accepted only after the previous row group has left
    for (genvar k = 1; k < 16; k++) begin : g_entry
        logic         entry_clk;
        logic [255:0] entry_q;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (store_write & (capture_count_q == 4'((k + 1) % 16))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= capture_data_q;
        end

        assign entry[k] = entry_q;
    end

    assign stored_count_next = stored_count_q + {3'd0, store_write} - {3'd0, store_read};

    clock_gate u_stored_count_gate (
        .clk         (clk),
        .enable      ((store_write ^ store_read) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stored_count_clk)
    );

    always_ff @(posedge stored_count_clk) begin
        if (!rst_n) begin
            stored_count_q <= 4'd0;
        end else begin
            stored_count_q <= stored_count_next;
        end
    end

    // the select is registered a cycle ahead because it steers 256 bits, and is formed for
    // both values of res_ready so that the late port only picks one
    assign select_ready = next_select(1'b1, stored_q, capture_valid_q, stored_count_q, send_count_q);
    assign select_waiting = next_select(~out_valid_q, stored_q, capture_valid_q, stored_count_q, send_count_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_q <= 16'd1;
            stored_q <= 1'b0;
        end else if (res_ready) begin
            select_q <= select_ready;
            stored_q <= ~select_ready[0];
        end else begin
            select_q <= select_waiting;
            stored_q <= ~select_waiting[0];
        end
    end

    // output register
    always_comb begin
        next_data = {256{select_q[0]}} & capture_data_q;
        for (int k = 1; k < 16; k++) begin
            next_data = next_data | ({256{select_q[k]}} & entry[k]);
        end
    end

    clock_gate u_out_data_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (out_data_clk)
    );

    always_ff @(posedge out_data_clk) begin
        out_data_q <= next_data;
    end

    assign send_count_next = send_count_q + {3'd0, load};

    clock_gate u_send_count_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (send_count_clk)
    );

    always_ff @(posedge send_count_clk) begin
        if (!rst_n) begin
            send_count_q <= 4'd0;
        end else begin
            send_count_q <= send_count_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
        end else if (load) begin
            out_valid_q <= 1'b1;
            out_last_q <= send_count_q == 4'd15;
        end else if (res_ready) begin
            out_valid_q <= 1'b0;
        end
    end

    assign res_valid = out_valid_q & rst_n;
    assign res_data = out_data_q;
    assign res_last = out_last_q;
    assign last_sent = res_valid & res_ready & out_last_q;

endmodule
