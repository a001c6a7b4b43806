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
    logic [3:0]   send_count_q;
    logic         out_valid_q;
    logic         out_last_q;
    logic [255:0] out_data_q;
    logic [255:0] next_data;
    logic         out_free;
    logic         from_store;
    logic         load;
    logic         store_write;
    logic         store_read;
    logic         capture_clk;
    logic         capture_count_clk;
    logic         stored_count_clk;
    logic         send_count_clk;
    logic         out_data_clk;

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
    assign from_store = stored_count_q != 4'd0;
    assign load = out_free & (from_store | capture_valid_q);
    assign store_read = out_free & from_store;
    assign store_write = capture_valid_q & ~(out_free & ~from_store);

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

    clock_gate u_stored_count_gate (
        .clk         (clk),
        .enable      ((store_write ^ store_read) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stored_count_clk)
    );

    always_ff @(posedge stored_count_clk) begin
        if (!rst_n) begin
            stored_count_q <= 4'd0;
        end else if (store_write) begin
            stored_count_q <= stored_count_q + 4'd1;
        end else begin
            stored_count_q <= stored_count_q - 4'd1;
        end
    end

    // output register
    always_comb begin
        next_data = capture_data_q;
        for (int k = 1; k < 16; k++) begin
            if (from_store && send_count_q == 4'(k)) begin
                next_data = entry[k];
            end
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
            send_count_q <= send_count_q + 4'd1;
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
