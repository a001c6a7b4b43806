module attn_normalizer #(
    parameter int ACC_WIDTH = 32,
    localparam int SW = $clog2(ACC_WIDTH)
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       start,
    input  logic [15:0][ACC_WIDTH-1:0] accumulators,
    input  logic [15:0]                reciprocal,
    input  logic [7:0]                 exponent_base,
    output logic                       res_valid,
    output logic [15:0]                res_data
);

    logic                   select;
    logic [3:0]             lane;
    logic                   select_clk;
    logic                   multiply_clk;
    logic                   align_clk;
    logic                   result_clk;

    logic [ACC_WIDTH-1:0]   selected;
    logic [ACC_WIDTH-1:0]   magnitude;
    logic                   select_valid;
    logic                   select_sign_q;
    logic [ACC_WIDTH-1:0]   magnitude_q;

    logic [SW-1:0]          zeros;
    logic                   multiply_valid;
    logic                   multiply_sign_q;
    logic                   multiply_zero_q;
    logic [SW-1:0]          zeros_q;
    logic [ACC_WIDTH+7:0]   upper_q;
    logic [ACC_WIDTH+7:0]   lower_q;

    logic [ACC_WIDTH+15:0]  product;
    logic [ACC_WIDTH+15:0]  aligned;
    logic                   align_valid;
    logic                   align_sign_q;
    logic                   align_zero_q;
    logic [7:0]             exponent_q;
    logic [9:0]             head_q;
    logic                   sticky_q;

    logic                   high;
    logic [6:0]             fraction;
    logic                   guard;
    logic                   sticky;
    logic                   round_up;
    logic [14:0]            rounded;

    // lane counter, idle at lane 0
    assign select = start | (lane != 4'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane <= 4'd0;
            select_valid <= 1'b0;
            multiply_valid <= 1'b0;
            align_valid <= 1'b0;
            res_valid <= 1'b0;
        end else begin
            lane <= select ? lane + 4'd1 : 4'd0;
            select_valid <= select;
            multiply_valid <= select_valid;
            align_valid <= multiply_valid;
            res_valid <= align_valid;
        end
    end

    // select and magnitude
    assign selected = accumulators[lane];
    assign magnitude = selected[ACC_WIDTH-1] ? -selected : selected;

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_sign_q <= selected[ACC_WIDTH-1];
        magnitude_q <= magnitude;
    end

    // partial products and leading zeros
    always_comb begin
        zeros = '0;
        for (int bit_index = 0; bit_index < ACC_WIDTH; bit_index++) begin
            if (magnitude_q[bit_index]) begin
                zeros = SW'(ACC_WIDTH - 1 - bit_index);
            end
        end
    end

    clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (select_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    // the reciprocal is at least 2^15, so only a zero magnitude gives a zero product
    always_ff @(posedge multiply_clk) begin
        multiply_sign_q <= select_sign_q;
        multiply_zero_q <= magnitude_q == '0;
        zeros_q <= zeros;
        upper_q <= magnitude_q * reciprocal[15:8];
        lower_q <= magnitude_q * reciprocal[7:0];
    end

    // product sum and alignment
    // a left shift by the leading zeros of the magnitude leaves the leading one at bit ACC_WIDTH+15 or +14
    assign product = {upper_q, 8'd0} + (ACC_WIDTH+16)'(lower_q);
    assign aligned = product << zeros_q;

    clock_gate u_align_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always_ff @(posedge align_clk) begin
        align_sign_q <= multiply_sign_q;
        align_zero_q <= multiply_zero_q;
        exponent_q <= exponent_base - 8'(zeros_q);
        head_q <= aligned[ACC_WIDTH+15:ACC_WIDTH+6];
        sticky_q <= |aligned[ACC_WIDTH+5:0];
    end

    // round to nearest even
    assign high = head_q[9];
    assign fraction = high ? head_q[8:2] : head_q[7:1];
    assign guard = high ? head_q[1] : head_q[0];
    assign sticky = sticky_q | (high & head_q[0]);
    assign round_up = guard & (sticky | fraction[0]);

    // a carry out of the fraction moves into the exponent field
    assign rounded = {exponent_q + 8'(high), fraction} + 15'(round_up);

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (align_zero_q) begin
            res_data <= 16'd0;
        end else begin
            res_data <= {align_sign_q, rounded};
        end
    end

endmodule
