// -----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown control outputs after both resets
// -----------------------------------------------------------------------------
`timescale 1ns/10ps

module four_state_tb;

  localparam realtime HALF_PERIOD  = 4.2385ns;
  localparam int      RESET_CYCLES = 32;
  localparam int      CHECK_FROM   = 8;
  localparam int      CONTROLS     = 37;

  // Both resets low from time 0, which Icarus takes as a falling edge
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  `include "chip_harness.svh"

  always #HALF_PERIOD clk = ~clk;

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  wire [CONTROLS-1:0] controls = {scan_out, sym_valid, axi_rresp, axi_rvalid, axi_arready,
                                  axi_bresp, axi_bvalid, axi_wready, axi_awready, axi_aclk};

  function automatic string control_name(int index);
    string names [14] = '{"axi_aclk", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[0]",
                          "axi_bresp[1]", "axi_arready", "axi_rvalid", "axi_rresp[0]", "axi_rresp[1]",
                          "sym0_valid", "sym1_valid", "sym2_valid", "sym3_valid"};
    if (index < 14) return names[index];
    return $sformatf("scan_out[%0d]", index - 14);
  endfunction

  // Unknown bits are collected at every falling clk edge from the eighth
  // cycle of the reset, when the ports must already show their reset state.
  bit [CONTROLS-1:0] ever_unknown;
  int                first_cycle [CONTROLS];
  int                cycle;
  bit                checking;
  int                data_unknown;

  initial forever begin
    @(negedge clk);
    cycle++;
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i]) && !ever_unknown[i]) begin
          ever_unknown[i] = 1'b1;
          first_cycle[i] = cycle;
        end
      end
      for (int c = 0; c < 4; c++) if (sym_valid[c] === 1'b1 && $isunknown(sym_data[c])) data_unknown++;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int cycles_after_reset;
    logic [1:0] response;
    if (!$value$plusargs("cycles=%d", cycles_after_reset)) cycles_after_reset = 400;

    // both resets from time 0, released together
    repeat (CHECK_FROM) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge clk);
    #1ns rst_n = 1'b1; axi_aresetn = 1'b1;
    $display("note: resets released after %0d cycles", RESET_CYCLES);
    repeat (64) @(posedge clk);

    // register traffic
    expect_read(12'h000, 32'h4F45_5100, 32'hFFFF_FF00);
    axi_write(12'h004, 32'h00A5_5A5A, response);
    if (response !== 2'b00) begin
      $display("FAIL write 004: response %b", response);
      errors++;
    end
    expect_read(12'h004, 32'h00A5_5A5A, 32'h00FF_FFFF);
    expect_read(12'h024, 32'h0000_0000, 32'hFFFF_FFFF);
    expect_read(12'h400, 32'h0000_1000, 32'hFFFF_FFFF);
    expect_read(12'hA30, 32'h0000_0482, 32'hFFFF_FFFF);

    while (cycle < RESET_CYCLES + cycles_after_reset) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (int i = 0; i < CONTROLS; i++) begin
      if (!ever_unknown[i]) continue;
      if (first_cycle[i] <= RESET_CYCLES)
        $display("UNKNOWN %s from reset cycle %0d", control_name(i), first_cycle[i]);
      else
        $display("UNKNOWN %s from cycle %0d after the resets", control_name(i), first_cycle[i] - RESET_CYCLES);
    end
    if (data_unknown > 0) $display("note: %0d symbol words with unknown bits while valid", data_unknown);
    $display("RESULT cycles %0d unknown_outputs %0d bench_errors %0d",
             cycle - RESET_CYCLES, $countones(ever_unknown), errors);
    $finish;
  end

endmodule
