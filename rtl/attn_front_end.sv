module attn_front_end (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        score_valid,
    output logic        score_ready,
    input  logic [63:0] score_data,
    input  logic        score_row_end,
    input  logic        word_available,
    input  logic        last_sent,
    output logic        accept,
    output logic        row_in_flight,
    output logic        tile_rst_n,
    output logic [3:0]  tile_valid,
    output logic [63:0] tile_score,
    output logic [3:0]  tile_row_start,
    output logic [3:0]  tile_row_end
);

    logic        row_start_pending_q;
    logic        row_in_flight_q;
    logic        tile_rst_n_q;
    logic        valid_0_q;
    logic        valid_1_q;
    logic [3:0]  valid_2_q;
    logic [63:0] score_0_q;
    logic [63:0] score_1_q;
    logic        start_0_q;
    logic        start_1_q;
    logic        end_0_q;
    logic        end_1_q;
    logic        stage_0_clk;
    logic        stage_1_clk;

    // admission
    assign score_ready = rst_n & word_available & ~(score_row_end & row_in_flight_q);
    assign accept = score_valid & score_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_start_pending_q <= 1'b1;
            row_in_flight_q <= 1'b0;
        end else begin
            if (accept) begin
                row_start_pending_q <= score_row_end;
            end
            if (accept && score_row_end) begin
                row_in_flight_q <= 1'b1;
            end else if (last_sent) begin
                row_in_flight_q <= 1'b0;
            end
        end
    end

    assign row_in_flight = row_in_flight_q;

    // tile reset, registered once more inside the tile
    always_ff @(posedge clk) begin
        tile_rst_n_q <= rst_n;
    end

    assign tile_rst_n = tile_rst_n_q;

    // valid pipe
    always_ff @(posedge clk) begin
        valid_0_q <= accept;
        valid_1_q <= valid_0_q & rst_n;
        valid_2_q <= {4{valid_1_q & rst_n}};
    end

    // stage 0, accepted beat
    clock_gate u_stage_0_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (stage_0_clk)
    );

    always_ff @(posedge stage_0_clk) begin
        score_0_q <= score_data;
        start_0_q <= row_start_pending_q;
        end_0_q <= score_row_end;
    end

    // stage 1
    clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (valid_0_q),
        .test_enable (scan_en),
        .gated_clk   (stage_1_clk)
    );

    always_ff @(posedge stage_1_clk) begin
        score_1_q <= score_0_q;
        start_1_q <= start_0_q;
        end_1_q <= end_0_q;
    end

    // stage 2, one copy per query row next to its tile column
    for (genvar r = 0; r < 4; r++) begin : g_row
        logic        stage_2_clk;
        logic [15:0] score_2_q;
        logic        start_2_q;
        logic        end_2_q;

        clock_gate u_stage_2_gate (
            .clk         (clk),
            .enable      (valid_1_q),
            .test_enable (scan_en),
            .gated_clk   (stage_2_clk)
        );

        always_ff @(posedge stage_2_clk) begin
            score_2_q <= score_1_q[16*r +: 16];
            start_2_q <= start_1_q;
            end_2_q <= end_1_q;
        end

        assign tile_score[16*r +: 16] = score_2_q;
        assign tile_row_start[r] = start_2_q;
        assign tile_row_end[r] = end_2_q;
    end

    assign tile_valid = valid_2_q;

endmodule
