module attn_rowsum #(
    parameter int ACC_WIDTH = 32,
    localparam int LW = ACC_WIDTH - 8,
    localparam int SW = $clog2(ACC_WIDTH)
) (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          capture,
    input  logic          update,
    input  logic [12:0]   weight,
    input  logic [SW-1:0] shift,
    input  logic          clear,
    output logic [LW-1:0] row_sum
);

    logic                     capture_clk;
    logic                     update_clk;
    logic [12:0]              weight_q;
    (* keep *) logic [SW-1:0] shift_q;
    (* keep *) logic          clear_q;
    logic [LW-1:0]            level [SW+1];
    logic [LW-1:0]            retained;

    // weight and own shift copies
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        weight_q <= weight;
        shift_q <= shift;
        clear_q <= clear;
    end

    // row sum update, shaped as in the lanes
    assign level[0] = row_sum;

    for (genvar bit_index = 0; bit_index < SW; bit_index++) begin : shift_level
        assign level[bit_index+1] = shift_q[bit_index] ? (level[bit_index] >> (2 ** bit_index)) : level[bit_index];
    end

    assign retained = level[SW] & {LW{~clear_q}};

    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        row_sum <= retained + LW'(weight_q);
    end

endmodule
