module attn_reciprocal #(
    parameter int ACC_WIDTH = 32,
    localparam int LW = ACC_WIDTH - 8,
    localparam int KW = $clog2(LW)
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,
    input  logic          start,
    input  logic [LW-1:0] row_sum,
    output logic [15:0]   reciprocal,
    output logic [7:0]    exponent_base,
    output logic          done
);

    logic [16:11]  stage_enable;
    logic [16:11]  stage_valid;
    logic [16:11]  stage_clk;

    logic [KW-1:0] lead;
    logic [KW-1:0] lead_detect_q;
    logic [LW-1:0] sum_q;

    logic [LW-1:0] normalized;
    logic [KW-1:0] lead_normal_q;
    logic [15:0]   mantissa_q;

    logic [8:0]    seed;
    logic [KW-1:0] lead_seed_q;
    logic [15:0]   mantissa_seed_q;
    logic [8:0]    seed_q;

    logic [KW-1:0] lead_error_q;
    logic [8:0]    seed_error_q;
    logic [25:0]   error_q;

    logic [KW-1:0] lead_product_q;
    logic [19:0]   upper_q;
    logic [8:0]    lower_q;
    logic [21:0]   lower;
    logic [19:0]   refined;

    // stage valid bits
    assign stage_enable = {stage_valid[15:11], start};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= stage_enable;
        end
    end

    assign done = stage_valid[16];

    for (genvar stage = 11; stage <= 16; stage++) begin : stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    // leading one of the row sum
    always_comb begin
        lead = '0;
        for (int bit_index = 0; bit_index < LW; bit_index++) begin
            if (row_sum[bit_index]) begin
                lead = KW'(bit_index);
            end
        end
    end

    always_ff @(posedge stage_clk[11]) begin
        lead_detect_q <= lead;
        sum_q <= row_sum;
    end

    // normalize to Q1.15
    assign normalized = sum_q << (KW'(LW - 1) - lead_detect_q);

    always_ff @(posedge stage_clk[12]) begin
        lead_normal_q <= lead_detect_q;
        mantissa_q <= 16'(normalized >> (LW - 16));
    end

    // seed lookup
    attn_recip_table u_recip_table (
        .index (mantissa_q[14:9]),
        .seed  (seed)
    );

    always_ff @(posedge stage_clk[13]) begin
        lead_seed_q <= lead_normal_q;
        mantissa_seed_q <= mantissa_q;
        seed_q <= seed;
    end

    // newton step error term
    always_ff @(posedge stage_clk[14]) begin
        lead_error_q <= lead_seed_q;
        seed_error_q <= seed_q;
        error_q <= 26'h2000000 - 26'(mantissa_seed_q * seed_q);
    end

    // refined product in two halves
    // sum bits above 19 never reach the reciprocal, so the upper half is kept to 20 bits
    assign lower = seed_error_q * error_q[12:0];

    always_ff @(posedge stage_clk[15]) begin
        lead_product_q <= lead_error_q;
        upper_q <= 20'(seed_error_q * error_q[25:13]);
        lower_q <= 9'(lower >> 13);
    end

    // reciprocal and exponent base
    // a zero row sum gives 0x1fc00 here, cut to 16 bits like every other value
    // the base is the biased exponent of a product whose leading one sits at bit ACC_WIDTH+14
    assign refined = upper_q + 20'(lower_q);

    always_ff @(posedge stage_clk[16]) begin
        reciprocal <= 16'(refined >> 4);
        exponent_base <= 8'(ACC_WIDTH + 125) - 8'(lead_product_q);
    end

endmodule
