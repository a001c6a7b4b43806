`timescale 1ns/1ps

module reset_tb;

  localparam real RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam logic [15:0] CLEAR_ALL = 16'h0007;
  localparam logic [15:0] CLEAR_SEEN = 16'h0004;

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

  // clk at the design's period, given as +clk_period_ns with no default
  real clk_period = 0.0;

  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period) || clk_period <= 0.0)
      $fatal(1, "no +clk_period_ns=NS, the period of clk");
    forever #(clk_period / 2) clk = ~clk;
  end

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  int unknown_compute;
  int unknown_ring;
  int credits;
  int responses;
  logic compute_checked = 1'b0;
  logic ring_checked = 1'b0;
  logic [15:0] response[$];

  // reset order
  // +ring_fall_ps places the fall of ring_rst_n, +lead_ring_cycles the release of rst_n after it, and
  // +clear_edge a CLEAR write of bit 2 whose data flit is sampled at that ring_clk edge after the fall
  int ring_fall_ps = 1000;
  int lead_ring_cycles = RING_RESET_CYCLES;
  int clear_edge = 0;
  logic [15:0] status_expected = 'x;
  realtime ring_fall;
  realtime compute_release;
  realtime ring_release;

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

  // requests to this node: header with hop count 0, then a data flit
  task automatic ring_packet(input logic [1:0] kind, input logic [3:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {kind, 6'd0, 4'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_read(input logic [3:0] address);
    ring_packet(2'b01, address, 16'h0000);
  endtask

  task automatic ring_write(input logic [3:0] address, input logic [15:0] data);
    ring_packet(2'b10, address, data);
  endtask

  // power-up order
  // rst_n is low for its minimum of 8 clk cycles and is released once ring_rst_n has been low for 4 ring_clk
  // cycles, so that the ring node's clear requests are known before the compute side leaves reset and
  // samples them. ring_rst_n is released 3 ns later, away from both clocks' edges.
  initial begin
    wait (clk_period > 0.0);
    void'($value$plusargs("ring_fall_ps=%d", ring_fall_ps));
    void'($value$plusargs("lead_ring_cycles=%d", lead_ring_cycles));
    void'($value$plusargs("clear_edge=%d", clear_edge));
    if (!$value$plusargs("status=%h", status_expected)) $error("no +status=HEX, the STATUS expected after reset");
    ring_fall = ring_fall_ps / 1000.0;
    compute_release = ring_fall + RING_PERIOD * lead_ring_cycles;
    ring_release = compute_release > ring_fall + RING_PERIOD * RING_RESET_CYCLES ?
        compute_release : ring_fall + RING_PERIOD * RING_RESET_CYCLES;
    ring_release += 3.0;
    $display("reset: clk period %0.3f ns, ring_rst_n low from %0.1f to %0.1f ns, rst_n low from %0.3f to %0.3f ns",
             clk_period, ring_fall, ring_release, compute_release - clk_period * RESET_CYCLES, compute_release);
    if (compute_release - clk_period * RESET_CYCLES < 0.0) $error("rst_n would fall before time 0");

    fork
      begin
        #(ring_fall);
        ring_rst_n = 1'b0;
      end
      begin
        #(compute_release - clk_period * RESET_CYCLES);
        rst_n = 1'b0;
        #(clk_period * RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        #(ring_release);
        ring_rst_n = 1'b1;
      end
      if (clear_edge > 0) begin
        realtime first_edge;
        realtime header_at;
        first_edge = ($floor(ring_fall / RING_PERIOD - 0.5) + 1.5) * RING_PERIOD;
        header_at = first_edge + RING_PERIOD * (clear_edge - 2) - RING_PERIOD / 2;
        if (header_at < 0.0) $error("+clear_edge=%0d needs a header before time 0", clear_edge);
        #(header_at);
        ring_in_valid = 1'b1;
        ring_in_data = {2'b10, 6'd0, 4'd0, 4'h1};
        #(RING_PERIOD);
        ring_in_data = CLEAR_SEEN;
        #(RING_PERIOD);
        ring_in_valid = 1'b0;
        $display("reset: CLEAR %h with its data flit sampled at %0.1f ns", CLEAR_SEEN,
                 first_edge + RING_PERIOD * (clear_edge - 1));
      end
    join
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

  // watchdog
  initial begin
    #(RING_PERIOD * 200);
    $error("no verdict after %0d ring cycles", 200);
    $finish;
  end

  // reads after both resets, then a clear of every flag through the three handshakes and a read of STATUS
  // six ring cycles after the edge that samples the write's data flit
  initial begin
    @(posedge ring_checked);
    ring_read(4'h3);
    ring_read(4'h0);
    ring_read(4'h2);
    ring_write(4'h1, CLEAR_ALL);
    repeat (3) @(negedge ring_clk);
    ring_read(4'h0);
    repeat (3) @(negedge ring_clk);

    #(clk_period * RUN_CYCLES);
    $display("FIGURE unknown_compute_outputs %0d", unknown_compute);
    $display("FIGURE unknown_ring_outputs %0d", unknown_ring);
    $display("FIGURE fill_credits_after_reset %0d", credits);
    $display("FIGURE ring_response_flits %0d", response.size());
    if (response.size() == 10) begin
      $display("FIGURE status_after_reset %h", response[3]);
      $display("FIGURE status_after_clear %h", response[9]);
      $display("reset: ID %h, STATUS %h, SCRATCH %h, STATUS %h after the clear", response[1], response[3],
               response[5], response[9]);
      if (response[1] !== 16'ha771) $error("ID reads %h, not a771", response[1]);
      if (response[3] !== status_expected)
        $error("STATUS reads %b after both resets, not %b", response[3], status_expected);
      if (response[5] !== 16'h0000) $error("SCRATCH reads %b after the ring reset", response[5]);
      if (response[7] !== CLEAR_ALL) $error("the CLEAR write's response carries %b", response[7]);
      if (response[9] !== 16'h0000) $error("STATUS reads %b after a clear of every flag", response[9]);
    end else begin
      $error("%0d response flits for four reads and a write", response.size());
    end
    if (credits != 2) $error("%0d credit cycles after reset, two expected", credits);
    if (unknown_compute != 0 || unknown_ring != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
