`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         score_valid = 1'b0;
  logic         score_ready;
  logic [63:0]  score_data = '0;
  logic         score_row_end = 1'b0;
  logic         fill_valid = 1'b0;
  logic [511:0] fill_data = '0;
  logic         fill_last = 1'b0;
  logic         fill_credit;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [255:0] res_data;
  logic         res_last;
  logic         act_in_valid = 1'b0;
  logic [511:0] act_in_data = '0;
  logic         act_out_valid;
  logic [511:0] act_out_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  attn_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int unknown_compute;
  int unknown_ring;
  int credits;
  int responses;
  logic compute_checked = 1'b0;
  logic ring_checked = 1'b0;
  logic [15:0] response[$];

  task automatic report_unknown(input string name, input logic [15:0] value, inout int count);
    if ($isunknown(value)) begin
      if (count < 10) $display("reset: %s is %b at %0t ps", name, value, $time);
      count++;
    end
  endtask

  // outputs are read at the falling edge, half a cycle after they change
  always @(negedge clk) if (compute_checked) begin
    report_unknown("score_ready", score_ready, unknown_compute);
    report_unknown("fill_credit", fill_credit, unknown_compute);
    report_unknown("res_valid", res_valid, unknown_compute);
    report_unknown("res_last", res_last, unknown_compute);
    report_unknown("act_out_valid", act_out_valid, unknown_compute);
    report_unknown("scan_out", scan_out, unknown_compute);
    if (fill_credit === 1'b1) credits++;
  end

  always @(negedge ring_clk) if (ring_checked) begin
    report_unknown("ring_out_valid", ring_out_valid, unknown_ring);
    if (ring_out_valid === 1'b1) begin
      report_unknown("ring_out_data", ring_out_data, unknown_ring);
      response.push_back(ring_out_data);
    end
  end

  // a read request to this node: header with hop count 0, then a data flit
  task automatic ring_read(input logic [3:0] address);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 6'd0, 4'd0, address};
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    // The ring reset starts first, so that the ring node and its side of the clear handshake are
    // reset before the compute domain leaves reset and starts sampling them.
    #(RING_PERIOD * 0.1);
    ring_rst_n = 1'b0;
    #(RING_PERIOD * 2.4);
    rst_n = 1'b0;
    #(CLK_PERIOD * RESET_CYCLES);
    rst_n = 1'b1;
    #(RING_PERIOD * RING_RESET_CYCLES - RING_PERIOD * 2.4 - CLK_PERIOD * RESET_CYCLES);
    ring_rst_n = 1'b1;
  end

  // the synchronizer and the tile's reset registers take six edges; the check starts after them
  initial begin
    @(posedge rst_n);
    repeat (6) @(posedge clk);
    compute_checked = 1'b1;
  end

  initial begin
    @(posedge ring_rst_n);
    repeat (3) @(posedge ring_clk);
    ring_checked = 1'b1;
  end

  // traffic that the control outputs depend on, while nothing is accepted
  initial begin
    @(posedge compute_checked);
    repeat (20) begin
      @(negedge clk);
      score_row_end = ~score_row_end;
    end
  end

  initial begin
    @(posedge ring_checked);
    ring_read(4'h3);
    ring_read(4'h0);
    ring_read(4'h2);
    repeat (3) @(negedge ring_clk);

    #(CLK_PERIOD * RUN_CYCLES);
    $display("FIGURE unknown_compute_outputs %0d", unknown_compute);
    $display("FIGURE unknown_ring_outputs %0d", unknown_ring);
    $display("FIGURE fill_credits_after_reset %0d", credits);
    $display("FIGURE ring_response_flits %0d", response.size());
    if (response.size() == 6) begin
      $display("reset: ID %h, STATUS %h, SCRATCH %h", response[1], response[3], response[5]);
      if (response[1] !== 16'ha771) $error("ID reads %h, not a771", response[1]);
      if (response[3] !== 16'h0000) $error("STATUS reads %b after both resets", response[3]);
      if (response[5] !== 16'h0000) $error("SCRATCH reads %b after the ring reset", response[5]);
    end else begin
      $error("%0d response flits for three reads", response.size());
    end
    if (credits != 2) $error("%0d credit cycles after reset, two expected", credits);
    if (unknown_compute != 0 || unknown_ring != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
