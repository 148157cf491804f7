// ===========================================================================
// scan_shift_tb.sv  Shift test through all eight scan chains
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int    CHAINS       = 8;
  localparam int    MARGIN       = 64;
  localparam int    MARKER_START = 16;
  localparam int    MARKER_RUN   = 12;
  localparam int    LONGEST_RUN  = 5;
  localparam real   HALF_PERIOD  = 5.0;

  // -------------------------------------------------------------------------
  // Shift mode stimulus
  // -------------------------------------------------------------------------
  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               evt_valid;
  wire  [127:0]      evt_data;
  wire  [7:0]        trig_line;
  wire  [3:0]        bp_trig_out;

  always #(HALF_PERIOD) clock = ~clock;

  // Both clocks from one source, as in the shift mode constraints
  cte dut (
    .core_clk    (clock),
    .trig_clk    (clock),
    .core_rst_n  (1'b1),
    .trig_rst_n  (1'b1),
    .lane0_valid (1'b0),
    .lane1_valid (1'b0),
    .lane2_valid (1'b0),
    .lane3_valid (1'b0),
    .lane0_msg   (96'b0),
    .lane1_msg   (96'b0),
    .lane2_msg   (96'b0),
    .lane3_msg   (96'b0),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (1'b1),
    .trig_line   (trig_line),
    .bp_trig_in  (4'b0),
    .bp_trig_out (bp_trig_out),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------
  // Alternating runs of one to LONGEST_RUN bits, their lengths drawn from a
  // 16-bit LFSR seeded per chain, and one run of MARKER_RUN ones that nothing
  // else repeats. The marker gives the measured length of a chain.
  int   total_cycles;
  int   marker_end [CHAINS];
  bit   pattern    [CHAINS][$];

  function automatic void build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr  = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      bit          value = chain[0];
      pattern[chain].delete();
      while (pattern[chain].size() < total_cycles) begin
        int run;
        if (pattern[chain].size() == MARKER_START) begin
          if (pattern[chain][$] == 1'b1) pattern[chain].push_back(1'b0);
          repeat (MARKER_RUN) pattern[chain].push_back(1'b1);
          marker_end[chain] = pattern[chain].size() - 1;
          value = 1'b0;
        end
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        run  = 1 + lfsr % LONGEST_RUN;
        repeat (run) begin
          if (pattern[chain].size() != MARKER_START) pattern[chain].push_back(value);
        end
        value = ~value;
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------
  int errors         [CHAINS];
  int checked        [CHAINS];
  int first_error    [CHAINS];
  int measured       [CHAINS];
  int ones_run       [CHAINS];
  int zeros_run      [CHAINS];
  bit marker_flipped [CHAINS];

  initial begin
    int longest;
    bit failed;

    longest = 0;
    failed  = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_STAGES[chain] > longest) longest = CHAIN_STAGES[chain];
      errors[chain]         = 0;
      checked[chain]        = 0;
      first_error[chain]    = -1;
      measured[chain]       = -1;
      ones_run[chain]       = 0;
      zeros_run[chain]      = 0;
      marker_flipped[chain] = 1'b0;
    end
    total_cycles = longest + MARGIN;
    build_patterns();

    // Bit t enters at edge t and leaves the chain after edge t + stages - 1
    for (int edge_index = 0; edge_index < total_cycles; edge_index++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int   source = edge_index - CHAIN_STAGES[chain];
        automatic logic seen   = scan_out[chain] ^ CHAIN_INVERT[chain];

        // Marker end gives the measured length, and an inverted marker a
        // wrong parity
        if (seen !== 1'b1 && ones_run[chain] >= MARKER_RUN && measured[chain] < 0)
          measured[chain] = edge_index - marker_end[chain] - 1;
        if (seen !== 1'b0 && zeros_run[chain] >= MARKER_RUN && measured[chain] < 0) begin
          measured[chain]       = edge_index - marker_end[chain] - 1;
          marker_flipped[chain] = 1'b1;
        end
        ones_run[chain]  = seen === 1'b1 ? ones_run[chain] + 1 : 0;
        zeros_run[chain] = seen === 1'b0 ? zeros_run[chain] + 1 : 0;

        if (source >= 0) begin
          checked[chain]++;
          if (seen !== logic'(pattern[chain][source])) begin
            if (errors[chain] == 0) first_error[chain] = edge_index;
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index];
      end
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------
    $display("chain    length  measured   parity   checked    errors  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit    pass = errors[chain] == 0 && checked[chain] >= MARGIN;
      automatic string note = "";
      if (!pass) note = $sformatf(" (first wrong bit at shift cycle %0d)", first_error[chain]);
      if (marker_flipped[chain]) note = {note, " (marker inverted)"};
      $display("%5d  %8d  %8s  %7s  %8d  %8d  %s%s", chain, CHAIN_STAGES[chain],
               measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
               CHAIN_INVERT[chain] ? "invert" : "true", checked[chain], errors[chain],
               pass ? "PASS" : "FAIL", note);
      if (!pass) failed = 1'b1;
    end

    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
