module sync_2ff (
    input  logic clk,
    input  logic d,
    output logic q
);

    (* async_reg = "true", dont_touch = "true" *) logic meta;
    (* async_reg = "true", dont_touch = "true" *) logic sync;

    always_ff @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
