module attn_snapshot #(
    parameter int ACC_WIDTH = 32,
    localparam int LW = ACC_WIDTH - 8
) (
    input  logic                        clk,
    input  logic                        scan_en,
    input  logic                        load,
    input  logic [15:0][ACC_WIDTH-1:0]  accumulators,
    input  logic [LW-1:0]               row_sum,
    output logic [15:0][ACC_WIDTH-1:0]  held_accumulators,
    output logic [LW-1:0]               held_row_sum
);

    logic load_clk;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
        held_accumulators <= accumulators;
        held_row_sum <= row_sum;
    end

endmodule
