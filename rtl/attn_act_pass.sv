module attn_act_pass (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [511:0] in_data,
    output logic         out_valid,
    output logic [511:0] out_data
);

    logic         valid_1_q;
    logic         valid_2_q;
    logic         capture_1;
    logic         capture_2;

    assign capture_1 = in_valid & rst_n;
    assign capture_2 = valid_1_q & rst_n;

    always_ff @(posedge clk) begin
        valid_1_q <= capture_1;
        valid_2_q <= capture_2;
    end

    // data stages in eight groups of 64 bits, so that each gate sits by its part of the row
    for (genvar s = 0; s < 8; s++) begin : g_group
        logic        data_1_clk;
        logic        data_2_clk;
        logic [63:0] data_1_q;
        logic [63:0] data_2_q;

        clock_gate u_data_1_gate (
            .clk         (clk),
            .enable      (capture_1),
            .test_enable (scan_en),
            .gated_clk   (data_1_clk)
        );

        clock_gate u_data_2_gate (
            .clk         (clk),
            .enable      (capture_2),
            .test_enable (scan_en),
            .gated_clk   (data_2_clk)
        );

        always_ff @(posedge data_1_clk) begin
            data_1_q <= in_data[64*s +: 64];
        end

        always_ff @(posedge data_2_clk) begin
            data_2_q <= data_1_q;
        end

        assign out_data[64*s +: 64] = data_2_q;
    end

    assign out_valid = valid_2_q & rst_n;

endmodule
