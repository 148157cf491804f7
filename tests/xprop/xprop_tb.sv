// ===========================================================================
// xprop_tb.sv  Control outputs known after reset from an X start
// ===========================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam int CORE_HALF    = 588;
  localparam int TRIG_HALF    = 3200;
  localparam int RESET_CYCLES = 48;
  localparam int RUN_CYCLES   = 400;

  // Checked from this core cycle on, counted from the start with both resets
  // asserted. bp_trig_out may take three trig_clk cycles (about 17 core
  // cycles) to go low in reset.
  localparam int CHECK_FROM   = 24;

  // -------------------------------------------------------------------------
  // Clocks and idle inputs
  // -------------------------------------------------------------------------
  logic         core_clk   = 1'b0;
  logic         trig_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         trig_rst_n = 1'b0;
  wire          evt_valid;
  wire  [127:0] evt_data;
  wire  [7:0]   trig_line;
  wire  [3:0]   bp_trig_out;
  wire  [7:0]   scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;

  // trig_clk starts off phase to core_clk, as an asynchronous clock would
  initial begin
    #(1234);
    forever #(TRIG_HALF) trig_clk = ~trig_clk;
  end

  cte dut (
    .core_clk    (core_clk),
    .trig_clk    (trig_clk),
    .core_rst_n  (core_rst_n),
    .trig_rst_n  (trig_rst_n),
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
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Unknown detection
  // -------------------------------------------------------------------------
  string      names [4] = '{"evt_valid", "trig_line", "bp_trig_out", "scan_out"};
  int         bad_count    [4];
  int         first_bad    [4];
  logic [7:0] unknown_bits [4];
  int         cycle;

  function automatic logic [7:0] output_value(int index);
    case (index)
      0:       return {7'b0, evt_valid};
      1:       return trig_line;
      2:       return {4'b0, bp_trig_out};
      default: return scan_out;
    endcase
  endfunction

  function automatic int output_width(int index);
    case (index)
      0:       return 1;
      2:       return 4;
      default: return 8;
    endcase
  endfunction

  initial begin
    for (int index = 0; index < 4; index++) begin
      bad_count[index]    = 0;
      first_bad[index]    = -1;
      unknown_bits[index] = '0;
    end

    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        trig_rst_n = 1'b1;
      end
      if (cycle >= CHECK_FROM) begin
        for (int index = 0; index < 4; index++) begin
          automatic logic [7:0] value = output_value(index);
          if (!$isunknown(value)) continue;
          if (bad_count[index] == 0) first_bad[index] = cycle;
          bad_count[index]++;
          for (int bit_index = 0; bit_index < output_width(index); bit_index++) begin
            if ($isunknown(value[bit_index])) unknown_bits[index][bit_index] = 1'b1;
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------
    begin
      automatic bit failed = 1'b0;
      $display("resets released at core cycle %0d, checked from cycle %0d to %0d",
               RESET_CYCLES, CHECK_FROM, RESET_CYCLES + RUN_CYCLES - 1);
      for (int index = 0; index < 4; index++) begin
        automatic string bits = "";
        for (int bit_index = output_width(index) - 1; bit_index >= 0; bit_index--) begin
          if (unknown_bits[index][bit_index]) bits = {bits, $sformatf(" %0d", bit_index)};
        end
        $display("%12s  %4d unknown cycles  %s", names[index], bad_count[index],
                 bad_count[index] == 0 ? "PASS" :
                   $sformatf("FAIL from cycle %0d, bits%s", first_bad[index], bits));
        if (bad_count[index] != 0) failed = 1'b1;
      end
      if (failed) begin
        $display("XPROP FAIL");
        $error("control output unknown after reset");
      end else begin
        $display("XPROP PASS");
      end
    end
    $finish;
  end

endmodule
