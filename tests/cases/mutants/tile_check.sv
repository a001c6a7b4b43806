module tile_check #(
    parameter int RESET_CYCLES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         score_valid,
    input  logic [15:0]  score_data,
    input  logic         score_row_start,
    input  logic         score_row_end,
    input  logic [127:0] value_data,
    input  logic [1:0]   scan_in,
    output logic         res_valid,
    output logic [15:0]  res_data,
    output logic [1:0]   scan_out
);

    logic [3:0] reset_count_q = 4'd0;
    logic       first_reset;
    logic       held_rst_n;
    logic       rst_n_prev_q;
    logic [6:0] stretch_q;
    logic       tile_rst_n;

    // The first RESET_CYCLES cycles after power-up are held in reset. The start value of the counter
    // is the only one given, so every other register starts from whatever state the prover picks.
    always_ff @(posedge clk) begin
        if (first_reset) begin
            reset_count_q <= reset_count_q + 4'd1;
        end
    end

    assign first_reset = reset_count_q != 4'(RESET_CYCLES);
    assign held_rst_n = rst_n & ~first_reset;

    // A later reset pulse shorter than the minimum of 8 cycles is stretched to 8, so that the check
    // covers every later reset of legal length while the port stays free.
    always_ff @(posedge clk) begin
        rst_n_prev_q <= held_rst_n;
        stretch_q <= {stretch_q[5:0], rst_n_prev_q & ~held_rst_n};
    end

    assign tile_rst_n = held_rst_n & ~|stretch_q;

    // functional mode only, since the RTL holds no scan chain
    attn_tile u_tile (
        .clk             (clk),
        .rst_n           (tile_rst_n),
        .score_valid     (score_valid),
        .score_data      (score_data),
        .score_row_start (score_row_start),
        .score_row_end   (score_row_end),
        .value_data      (value_data),
        .scan_en         (1'b0),
        .scan_in         (scan_in),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .scan_out        (scan_out)
    );

endmodule
