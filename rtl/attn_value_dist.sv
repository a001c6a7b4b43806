module attn_value_dist (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [1:0]   sram_read,
    input  logic [127:0] rdata_a,
    input  logic [127:0] rdata_b,
    output logic [127:0] value_data
);

    logic         read_valid_q;
    logic         read_select_q;
    logic [127:0] value_q;
    logic         value_clk;

    // which buffer the sram reads at this edge
    always_ff @(posedge clk) begin
        read_valid_q <= |sram_read;
        read_select_q <= sram_read[1];
    end

    // a/b mux and value register
    clock_gate u_value_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
        value_q <= read_select_q ? rdata_b : rdata_a;
    end

    assign value_data = value_q;

endmodule
