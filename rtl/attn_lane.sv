module attn_lane #(
    parameter int ACC_WIDTH = 32,
    localparam int SW = $clog2(ACC_WIDTH)
) (
    input  logic                        clk,
    input  logic                        scan_en,
    input  logic                        capture,
    input  logic                        update,
    input  logic [12:0]                 weight,
    input  logic signed [7:0]           value,
    input  logic [SW-1:0]               shift,
    input  logic                        clear,
    output logic signed [ACC_WIDTH-1:0] accumulator
);

    logic                        capture_clk;
    logic                        update_clk;
    logic signed [20:0]          product_q;
    (* keep *) logic [SW-1:0]    shift_q;
    (* keep *) logic             clear_q;
    logic signed [ACC_WIDTH-1:0] level [SW+1];
    logic signed [ACC_WIDTH-1:0] retained;
    logic signed [ACC_WIDTH-1:0] addend;

    // product and own shift copies
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        product_q <= $signed({1'b0, weight}) * value;
        shift_q <= shift;
        clear_q <= clear;
    end

    // accumulator update
    // the shift is one mux level per shift bit, smallest first, with the clear on its output,
    // because synthesis maps the loop faster in this form than from a shift operator
    assign level[0] = accumulator;

    for (genvar bit_index = 0; bit_index < SW; bit_index++) begin : shift_level
        assign level[bit_index+1] = shift_q[bit_index] ? (level[bit_index] >>> (2 ** bit_index)) : level[bit_index];
    end

    assign retained = level[SW] & {ACC_WIDTH{~clear_q}};
    assign addend = ACC_WIDTH'(product_q);

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        accumulator <= retained + addend;
    end

endmodule
