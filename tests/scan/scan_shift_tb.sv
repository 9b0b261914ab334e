// Flushes a pattern through every scan chain of a gate-level netlist in shift mode.
`timescale 1ns / 10ps

module scan_shift_tb;

  // CHAINS, LONGEST, MARGIN, SEED and chain_length() come from the runner.
  `include "scan_config.svh"

  localparam real PERIOD_NS = 20.0;
  localparam real SAMPLE_NS = 1.0;          // scan_out is read this long before the rising edge
  localparam int REPORT_LIMIT = 8;          // wrong bits printed per chain

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_enable = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input is tied low, every other output left open.
  `include "scan_dut.svh"

  localparam int BLOCK = LONGEST + MARGIN;
  localparam int STREAM = 3 * BLOCK;

  // PATTERN
  // Each chain gets a block of zeros, a block of ones and a block of its own
  // pseudo-random bits, each block longer than the longest chain.
  bit stream [CHAINS][STREAM];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = SEED ^ (32'h9e37_79b9 * (chain + 1));
      if (state == 0) begin
        state = 32'h1;
      end
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < BLOCK) begin
          stream[chain][bit_index] = 1'b0;
        end else if (bit_index < 2 * BLOCK) begin
          stream[chain][bit_index] = 1'b1;
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          stream[chain][bit_index] = state[31];
        end
      end
    end
  end

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];
  int total_wrong = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      if (chain_length(chain) < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        total_wrong++;
      end
    end

    // Reset at the shift rate, then enter test with the clock stopped low.
    repeat (4) begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
    rst_n = 1'b1;
    #(PERIOD_NS);
    test_mode = 1'b1;
    scan_enable = 1'b1;
    #(PERIOD_NS);

    $display("shift: %0d chains, longest %0d flops, %0d bits in each, %0d cycles at %0.1f ns",
             CHAINS, LONGEST, STREAM, STREAM + LONGEST, PERIOD_NS);

    // Bit n enters on rising edge n+1 and leaves a chain of length L in
    // cycle n+L, read just before that cycle's rising edge.
    for (int cycle = 0; cycle < STREAM + LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS / 2.0 - SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - chain_length(chain);
        if (bit_index >= 0 && bit_index < STREAM) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[chain][bit_index]) begin
            wrong[chain]++;
            total_wrong++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("FAIL chain %0d bit %0d: expected %b, seen %b (cycle %0d)",
                       chain, bit_index, stream[chain][bit_index], scan_out[chain], cycle);
            end
          end
        end
      end
      #(SAMPLE_NS) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != STREAM) begin
        $display("FAIL chain %0d: %0d bits checked, %0d expected", chain, checked[chain], STREAM);
        total_wrong++;
      end
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong",
               chain, chain_length(chain), checked[chain], wrong[chain]);
    end
    if (total_wrong == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
