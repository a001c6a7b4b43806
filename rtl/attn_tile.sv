module attn_tile #(
    parameter int ACC_WIDTH = 36
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         score_valid,
    input  logic [15:0]  score_data,
    input  logic         score_row_start,
    input  logic         score_row_end,
    input  logic [127:0] value_data,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic         res_valid,
    output logic [15:0]  res_data,
    output logic [1:0]   scan_out
);

    localparam int LW = ACC_WIDTH - 8;
    localparam int SW = $clog2(ACC_WIDTH);

    logic                       rst_n_q;
    logic [8:3]                 beat_valid;
    logic [10:8]                last_valid;

    logic                       input_clk;
    logic [15:0]                score_q;
    logic                       row_start_q;
    logic                       row_end_q;
    logic [127:0]               value_q;

    logic [7:4]                 value_clk;
    logic [127:0]               value_max_q;
    logic [127:0]               value_lookup_q;
    logic [127:0]               value_interp_q;
    logic [127:0]               value_weight_q;

    logic [3:0][12:0]           weight;
    logic [SW-1:0]              shift;
    logic                       clear;
    logic                       last;

    logic [15:0][ACC_WIDTH-1:0] accumulators;
    logic [LW-1:0]              row_sum;
    logic [15:0][ACC_WIDTH-1:0] held_accumulators;
    logic [LW-1:0]              held_row_sum;

    logic [15:0]                reciprocal;
    logic [7:0]                 exponent_base;
    logic                       reciprocal_done;

    // reset register
    always_ff @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    // beat and row end valid bits
    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            beat_valid <= '0;
            last_valid <= '0;
        end else begin
            beat_valid <= {beat_valid[7:3], score_valid};
            last_valid <= {last_valid[9:8], beat_valid[7] & last};
        end
    end

    // input registers
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (score_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        score_q <= score_data;
        row_start_q <= score_row_start;
        row_end_q <= score_row_end;
        value_q <= value_data;
    end

    // value delay to the lanes
    for (genvar stage = 4; stage <= 7; stage++) begin : value_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (beat_valid[stage-1]),
            .test_enable (scan_en),
            .gated_clk   (value_clk[stage])
        );
    end

    always_ff @(posedge value_clk[4]) begin
        value_max_q <= value_q;
    end

    always_ff @(posedge value_clk[5]) begin
        value_lookup_q <= value_max_q;
    end

    always_ff @(posedge value_clk[6]) begin
        value_interp_q <= value_lookup_q;
    end

    always_ff @(posedge value_clk[7]) begin
        value_weight_q <= value_interp_q;
    end

    // exponent unit
    attn_exponent #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_exponent (
        .clk        (clk),
        .scan_en    (scan_en),
        .beat_valid (beat_valid[6:3]),
        .score      (score_q),
        .row_start  (row_start_q),
        .row_end    (row_end_q),
        .weight     (weight),
        .shift      (shift),
        .clear      (clear),
        .last       (last)
    );

    // lanes and row sum
    for (genvar index = 0; index < 16; index++) begin : lane
        attn_lane #(
            .ACC_WIDTH (ACC_WIDTH)
        ) u_lane (
            .clk         (clk),
            .scan_en     (scan_en),
            .capture     (beat_valid[7]),
            .update      (beat_valid[8]),
            .weight      (weight[index/4]),
            .value       (value_weight_q[8*index+7:8*index]),
            .shift       (shift),
            .clear       (clear),
            .accumulator (accumulators[index])
        );
    end

    attn_rowsum #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_rowsum (
        .clk     (clk),
        .scan_en (scan_en),
        .capture (beat_valid[7]),
        .update  (beat_valid[8]),
        .weight  (weight[0]),
        .shift   (shift),
        .clear   (clear),
        .row_sum (row_sum)
    );

    // snapshot at row end
    attn_snapshot #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_snapshot (
        .clk               (clk),
        .scan_en           (scan_en),
        .load              (last_valid[9]),
        .accumulators      (accumulators),
        .row_sum           (row_sum),
        .held_accumulators (held_accumulators),
        .held_row_sum      (held_row_sum)
    );

    // reciprocal of the row sum
    attn_reciprocal #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_reciprocal (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .start         (last_valid[10]),
        .row_sum       (held_row_sum),
        .reciprocal    (reciprocal),
        .exponent_base (exponent_base),
        .done          (reciprocal_done)
    );

    // normalizer and result register
    attn_normalizer #(
        .ACC_WIDTH (ACC_WIDTH)
    ) u_normalizer (
        .clk           (clk),
        .rst_n         (rst_n_q),
        .scan_en       (scan_en),
        .start         (reciprocal_done),
        .accumulators  (held_accumulators),
        .reciprocal    (reciprocal),
        .exponent_base (exponent_base),
        .res_valid     (res_valid),
        .res_data      (res_data)
    );

    // scan chains are stitched after synthesis
    assign scan_out = 2'b00;

endmodule
