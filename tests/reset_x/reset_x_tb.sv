// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 8.333;
  localparam int RESET_EDGES = 4;
  localparam int READY_LIMIT = 520;
  localparam int TRAFFIC_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_frame = 1'b0;
  logic [3:0]  sample_subarray = '0;
  logic [23:0] sample_data = '0;
  logic        chain_in_valid = 1'b0;
  logic [47:0] chain_in_data = '0;
  logic        chain_out_valid;
  logic [47:0] chain_out_data;
  logic [2:0]  chip_id = 3'd1;
  logic [7:0]  status;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  beam_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .sample_frame    (sample_frame),
    .sample_subarray (sample_subarray),
    .sample_data     (sample_data),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chip_id         (chip_id),
    .status          (status),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // CONTROL OUTPUTS
  // The partitions' sum_valid is read through the hierarchy, which only this
  // check does.
  wire [3:0] sum_valid = {dut.u_partition3.sum_valid, dut.u_partition2.sum_valid,
                          dut.u_partition1.sum_valid, dut.u_partition0.sum_valid};
  wire [12:0] top_control = {chain_out_valid, status, scan_out};

  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit never_ready = 1'b0;
  bit known_at_start = 1'b0;

  // The top's outputs are reset from the first edge, the partitions only
  // once their register copy of the reset has reached them.
  task automatic check(string when, bit partitions = 1'b1);
    checked_cycles++;
    if ($isunknown(top_control) || (partitions && $isunknown(sum_valid))) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("%0t %s: chain_out_valid %b status %b scan_out %b sum_valid %b", $time, when,
                 chain_out_valid, status, scan_out, sum_valid);
      end
    end
  endtask

  initial begin
    int waited;

    // the state is unknown until rst_n falls, and reset acts from the next edge
    repeat (2) @(posedge clk);
`ifdef RESET_X_GATES
    // A netlist whose flops start at 0 would pass without testing the reset,
    // so the registered control outputs must still be unknown here.
    $display("before reset: chain_out_valid %b status %b scan_out %b sum_valid %b", chain_out_valid, status,
             scan_out, sum_valid);
    known_at_start = !$isunknown(chain_out_valid) || !$isunknown(status[0]);
    for (int partition = 0; partition < 4; partition++) begin
      known_at_start |= !$isunknown(sum_valid[partition]);
    end
`endif
    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= RESET_EDGES; edge_number++) begin
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      check("in reset", edge_number == RESET_EDGES);
    end
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;

    // memory clear
    waited = 0;
    do begin
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      check("in memory clear");
      waited++;
    end while (status[0] !== 1'b1 && waited < READY_LIMIT);
    if (status[0] !== 1'b1) begin
      $display("status[0] not set %0d cycles after reset", READY_LIMIT);
      never_ready = 1'b1;
    end else begin
      $display("status[0] set %0d cycles after reset", waited);
    end

    // one frame of samples and a marker, so the lane and the chain adder move
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      sample_frame = cycle == 0 || cycle == 160;
      sample_valid = cycle % 8 == 0 && cycle < 128;
      sample_subarray = 4'(cycle / 8);
      sample_data = {12'(cycle), 12'(-cycle)};
      chain_in_valid = cycle == 300;
      chain_in_data = 48'h800000_100000;
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      check("in traffic");
    end

    if (unknown_cycles == 0 && !never_ready && !known_at_start) begin
      $display("RESET X PASS: %0d cycles checked", checked_cycles);
    end else begin
      $display("RESET X FAIL: %0d of %0d cycles with an unknown control output%s%s", unknown_cycles, checked_cycles,
               never_ready ? ", never ready" : "", known_at_start ? ", known before reset" : "");
    end
    $finish;
  end

endmodule
