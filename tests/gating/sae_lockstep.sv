// Lockstep against release 1.1

`timescale 1ns/1ps

module sae_lockstep (
  input logic         clk,
  input logic         rst_n,
  input logic [5:0]   engine_id,
  input logic         act_in_valid,
  input logic         act_in_cfg,
  input logic         act_in_first,
  input logic [255:0] act_in_data,
  input logic         act_out_valid,
  input logic         act_out_cfg,
  input logic         act_out_first,
  input logic [255:0] act_out_data,
  input logic         wgt_valid,
  input logic         wgt_ready,
  input logic [511:0] wgt_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [255:0] res_data,
  input logic [8:0]   res_pair,
  input logic         res_odd_valid,
  input logic         res_job_end,
  input logic         err,
  input logic         scan_en,
  input logic [55:0]  scan_in,
  input logic [55:0]  scan_out
);

  logic         release_act_out_valid;
  logic         release_act_out_cfg;
  logic         release_act_out_first;
  logic [255:0] release_act_out_data;
  logic         release_wgt_ready;
  logic         release_res_valid;
  logic [255:0] release_res_data;
  logic [8:0]   release_res_pair;
  logic         release_res_odd_valid;
  logic         release_res_job_end;
  logic         release_err;
  logic [55:0]  release_scan_out;

  r10_sae_engine u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_id     (engine_id),
    .act_in_valid  (act_in_valid),
    .act_in_cfg    (act_in_cfg),
    .act_in_first  (act_in_first),
    .act_in_data   (act_in_data),
    .act_out_valid (release_act_out_valid),
    .act_out_cfg   (release_act_out_cfg),
    .act_out_first (release_act_out_first),
    .act_out_data  (release_act_out_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (release_wgt_ready),
    .wgt_data      (wgt_data),
    .res_valid     (release_res_valid),
    .res_ready     (res_ready),
    .res_data      (release_res_data),
    .res_pair      (release_res_pair),
    .res_odd_valid (release_res_odd_valid),
    .res_job_end   (release_res_job_end),
    .err           (release_err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (release_scan_out)
  );

  longint unsigned cycles = 0;
  int differences = 0;

  task automatic report(input string port, input string engine_value, input string release_value);
    $display("gating: lockstep FAIL at cycle %0d (%0t), port %s: engine %s, release 1.1 %s",
             cycles, $realtime, port, engine_value, release_value);
    differences++;
  endtask

`define SAE_COMPARE(port) \
    if (port !== release_``port) report(`"port`", $sformatf("%0d'h%h", $bits(port), port), \
                                        $sformatf("%0d'h%h", $bits(port), release_``port));

  // Compare every output port just before each rising edge
  always @(posedge clk) begin
    cycles++;
    `SAE_COMPARE(act_out_valid)
    `SAE_COMPARE(act_out_cfg)
    `SAE_COMPARE(act_out_first)
    `SAE_COMPARE(act_out_data)
    `SAE_COMPARE(wgt_ready)
    `SAE_COMPARE(res_valid)
    `SAE_COMPARE(res_data)
    `SAE_COMPARE(res_pair)
    `SAE_COMPARE(res_odd_valid)
    `SAE_COMPARE(res_job_end)
    `SAE_COMPARE(err)
    `SAE_COMPARE(scan_out)
    if (differences > 0) begin
      $display("LOCKSTEP FAIL");
      $error("engine differs from release 1.1 at cycle %0d", cycles);
      $finish;
    end
  end

`undef SAE_COMPARE

  final begin
    if (differences == 0 && cycles > 0) begin
      $display("gating: lockstep compared %0d cycles, no difference", cycles);
      $display("LOCKSTEP PASS");
    end else if (cycles == 0) begin
      $display("gating: lockstep FAIL, no cycle compared");
      $error("no cycle compared");
    end
  end

endmodule

bind sae_engine sae_lockstep u_lockstep (.*);
