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
    logic [LW-1:0]            shifted;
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

    // row sum update
    assign shifted = row_sum >> shift_q;
    assign retained = shifted & {LW{~clear_q}};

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
