module attn_exponent #(
    parameter int ACC_WIDTH = 32,
    localparam int SW = $clog2(ACC_WIDTH)
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic [6:3]       beat_valid,
    input  logic [15:0]      score,
    input  logic             row_start,
    input  logic             row_end,
    output logic [3:0][12:0] weight,
    output logic [SW-1:0]    shift,
    output logic             clear,
    output logic             last
);

    logic              max_clk;
    logic              lookup_clk;
    logic              interp_clk;
    logic              weight_clk;

    logic signed [7:0] exponent;
    logic signed [7:0] max_q;
    logic              greater;
    logic signed [7:0] new_max;
    logic [7:0]        rise;
    logic [7:0]        fall;
    logic [7:0]        rescale_q;
    logic [7:0]        distance_q;
    logic [7:0]        fraction_q;
    logic              clear_max_q;
    logic              last_max_q;

    logic [12:0]       base;
    logic [7:0]        step;
    logic [SW-1:0]     shift_lookup_q;
    logic [12:0]       base_q;
    logic [7:0]        step_q;
    logic [2:0]        offset_q;
    logic              underflow_lookup_q;
    logic [3:0]        distance_lookup_q;
    logic              clear_lookup_q;
    logic              last_lookup_q;

    logic [10:0]       slope;
    logic [12:0]       interpolated_q;
    logic [SW-1:0]     shift_interp_q;
    logic              underflow_interp_q;
    logic [3:0]        distance_interp_q;
    logic              clear_interp_q;
    logic              last_interp_q;

    logic [12:0]       shifted_weight;
    (* keep *) logic [3:0][12:0] weight_q;

    // running max and distances
    assign exponent = score[15:8];
    assign greater = exponent > max_q;
    assign rise = exponent - max_q;
    assign fall = max_q - exponent;
    assign new_max = (row_start | greater) ? exponent : max_q;

    clock_gate u_max_gate (
        .clk         (clk),
        .enable      (beat_valid[3]),
        .test_enable (scan_en),
        .gated_clk   (max_clk)
    );

    always_ff @(posedge max_clk) begin
        max_q <= new_max;
        rescale_q <= (row_start | ~greater) ? 8'd0 : rise;
        distance_q <= (row_start | greater) ? 8'd0 : fall;
        fraction_q <= score[7:0];
        clear_max_q <= row_start;
        last_max_q <= row_end;
    end

    // clamp and table lookup
    attn_interp_table u_interp_table (
        .index (fraction_q[7:3]),
        .base  (base),
        .step  (step)
    );

    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (beat_valid[4]),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        if (rescale_q > 8'(ACC_WIDTH - 1)) begin
            shift_lookup_q <= SW'(ACC_WIDTH - 1);
        end else begin
            shift_lookup_q <= rescale_q[SW-1:0];
        end
        base_q <= base;
        step_q <= step;
        offset_q <= fraction_q[2:0];
        // distances of 13 to 15 already shift every bit out of the weight
        underflow_lookup_q <= |distance_q[7:4];
        distance_lookup_q <= distance_q[3:0];
        clear_lookup_q <= clear_max_q;
        last_lookup_q <= last_max_q;
    end

    // interpolation
    assign slope = step_q * offset_q;

    clock_gate u_interp_gate (
        .clk         (clk),
        .enable      (beat_valid[5]),
        .test_enable (scan_en),
        .gated_clk   (interp_clk)
    );

    always_ff @(posedge interp_clk) begin
        interpolated_q <= base_q + 13'(slope >> 3);
        shift_interp_q <= shift_lookup_q;
        underflow_interp_q <= underflow_lookup_q;
        distance_interp_q <= distance_lookup_q;
        clear_interp_q <= clear_lookup_q;
        last_interp_q <= last_lookup_q;
    end

    // weight shift
    assign shifted_weight = underflow_interp_q ? 13'd0 : interpolated_q >> distance_interp_q;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (beat_valid[6]),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    // one kept weight copy per group of four lanes, to keep the broadcast off the product path
    always_ff @(posedge weight_clk) begin
        weight_q <= {4{shifted_weight}};
        shift <= shift_interp_q;
        clear <= clear_interp_q;
        last <= last_interp_q;
    end

    assign weight = weight_q;

endmodule
