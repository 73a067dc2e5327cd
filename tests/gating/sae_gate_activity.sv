// Clock gate activity

`timescale 1ns/1ps

module sae_gate_activity (
  input logic clk,
  input logic en,
  input logic scan_en,
  input logic gclk
);

  string gate_name;
  longint unsigned cycles = 0;
  longint unsigned passed = 0;
  longint unsigned scan_cycles = 0;
  longint unsigned unknown_edges = 0;
  longint unsigned last_unknown = 0;
  int rises_in_phase = 0;
  realtime clock_rise_time = 0;
  realtime gated_rise_time = 0;
  logic allowed = 1'b0;
  bit enable_known = 1'b0;

  initial begin
    gate_name = $sformatf("%m");
    gate_name = gate_name.substr(0, gate_name.len() - 1 - $bits(".u_activity") / 8);
  end

  task automatic fail(input string text);
    $display("gating: activity FAIL at cycle %0d (%0t), gate %s: %s", cycles, $realtime, gate_name, text);
    $display("ACTIVITY FAIL");
    $error("%s", text);
    $finish;
  endtask

  // Count the cycles of the free clock and note what the latch closes on.
  // No register has been updated yet in this time step.
  always @(posedge clk) begin
    if (scan_en === 1'b0) cycles++;
    else scan_cycles++;
    clock_rise_time = $realtime;
    allowed = en | scan_en;
    if (allowed === 1'b0 || allowed === 1'b1) enable_known = 1'b1;
  end

  // Close each cycle at the falling edge, where both rises of the cycle are
  // known whichever process ran first
  always @(negedge clk) begin
    if (allowed === 1'b1 && rises_in_phase == 0) fail("gclk stayed low with its enable high");
    if (allowed !== 1'b1 && rises_in_phase > 0) fail($sformatf("gclk rose with the latched enable at %b", allowed));
    if (rises_in_phase > 0 && gated_rise_time != clock_rise_time)
      fail($sformatf("gclk rose at %0t, not with clk at %0t", gated_rise_time, clock_rise_time));
    rises_in_phase = 0;
  end

  // Judge each rise of the gated clock
  always @(posedge gclk) begin
    if (gclk !== 1'b1) begin
      unknown_edges++;
      last_unknown = cycles;
      if (enable_known) fail($sformatf("gclk went unknown with en %b and scan_en %b after its enable was known", en, scan_en));
    end else begin
      if (clk !== 1'b1) fail("gclk rose while clk was low");
      if (rises_in_phase > 0) fail("gclk rose twice in one clock cycle");
      if ((en | scan_en) !== 1'b1) fail($sformatf("gclk rose with en %b and scan_en %b", en, scan_en));
      rises_in_phase++;
      gated_rise_time = $realtime;
      if (scan_en === 1'b0) passed++;
    end
  end

  final begin
    $display("gate: %s passed %0d of %0d cycles, %0d in scan, %0d unknown edges up to cycle %0d",
             gate_name, passed, cycles, scan_cycles, unknown_edges, last_unknown);
    if (cycles == 0) begin
      $display("gating: activity FAIL gate %s saw no cycle with scan_en low", gate_name);
      $error("no cycle counted");
    end else if (passed == cycles) begin
      $display("gating: activity FAIL gate %s passed every one of %0d cycles with scan_en low", gate_name, cycles);
      $error("gate never gates");
    end
  end

endmodule

bind sae_clock_gate sae_gate_activity u_activity (.*);
