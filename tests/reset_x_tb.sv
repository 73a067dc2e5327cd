// Known control outputs after the minimum reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 64;
  localparam int  CHAIN_LATENCY = 3;
  localparam logic [5:0] ENGINE_ID = 6'd5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [5:0]   engine_id = ENGINE_ID;
  logic         act_in_valid = 1'b0;
  logic         act_in_cfg = 1'b0;
  logic         act_in_first = 1'b0;
  logic [255:0] act_in_data = '0;
  logic         act_out_valid;
  logic         act_out_cfg;
  logic         act_out_first;
  logic [255:0] act_out_data;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [511:0] wgt_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [255:0] res_data;
  logic [8:0]   res_pair;
  logic         res_odd_valid;
  logic         res_job_end;
  logic         err;
  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  sae_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .engine_id     (engine_id),
    .act_in_valid  (act_in_valid),
    .act_in_cfg    (act_in_cfg),
    .act_in_first  (act_in_first),
    .act_in_data   (act_in_data),
    .act_out_valid (act_out_valid),
    .act_out_cfg   (act_out_cfg),
    .act_out_first (act_out_first),
    .act_out_data  (act_out_data),
    .wgt_valid     (wgt_valid),
    .wgt_ready     (wgt_ready),
    .wgt_data      (wgt_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_pair      (res_pair),
    .res_odd_valid (res_odd_valid),
    .res_job_end   (res_job_end),
    .err           (err),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [258:0] chain_sent [$];
  int           failures = 0;
  int           words = 0;

  // Send configuration words for another engine, which every engine forwards
  // and this one ignores, so that the chain carries traffic through reset
  task automatic drive_chain(int cycle);
    logic [255:0] data;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data[5:0] = ENGINE_ID + 6'd1;
    data[6] = 1'b0;
    act_in_valid = cycle % 3 != 2;
    act_in_cfg = act_in_valid;
    act_in_first = 1'b0;
    act_in_data = act_in_valid ? data : '0;
    chain_sent.push_back({act_in_valid, act_in_cfg, act_in_first, act_in_data});
  endtask

  task automatic check_outputs(int cycle);
    logic [258:0] expected;
    if (cycle >= RESET_CYCLES &&
        $isunknown({wgt_ready, res_valid, res_job_end, res_odd_valid, err, act_out_valid})) begin
      $display("reset: FAIL cycle %0d: wgt_ready %b res_valid %b res_job_end %b res_odd_valid %b err %b act_out_valid %b",
               cycle, wgt_ready, res_valid, res_job_end, res_odd_valid, err, act_out_valid);
      failures++;
    end
    if (chain_sent.size() >= CHAIN_LATENCY) begin
      expected = chain_sent.pop_front();
      if ({act_out_valid, act_out_cfg, act_out_first, act_out_data} !== expected) begin
        $display("reset: FAIL cycle %0d: chain word differs from the one sent %0d cycles earlier", cycle, CHAIN_LATENCY);
        failures++;
      end else if (expected[258]) begin
        words++;
      end
    end
  endtask

  initial begin
    $display("reset: rst_n low for %0d cycles, then %0d cycles checked", RESET_CYCLES, RUN_CYCLES);

    // Hold reset for the minimum length, then release it. The chain is
    // checked in every cycle and the control outputs from the first cycle
    // after the release.
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        $display("reset: released at %0t", $time);
      end
      drive_chain(cycle);
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check_outputs(cycle);
    end

    $display("reset: %0d chain words passed in %0d cycles each", words, CHAIN_LATENCY);
    if (words == 0) begin
      $display("reset: FAIL no chain word came out");
      failures++;
    end
    if (failures != 0) $error("reset: %0d failure(s)", failures);
    else $display("RESET PASS");
    $finish;
  end

  initial begin
    #((RESET_CYCLES + RUN_CYCLES + 20) * PERIOD_NS);
    $error("reset: watchdog expired");
    $finish;
  end

endmodule
