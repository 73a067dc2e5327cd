// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef ENGINE
  localparam int CHAINS = 56;
`else
  localparam int CHAINS = 3;
`endif
  localparam int LIMIT = 2000;
  localparam real PERIOD_NS = 10.0;

  // Shift long enough to find a lag well past the limit and still compare
  // a few hundred bits behind it
  localparam int SEARCH = 2200;
  localparam int CYCLES = SEARCH + 300;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Leave the functional inputs open, since scan_en selects SI at every flop
`ifdef ENGINE
  sae_engine dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  sae_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0]       state [CHAINS];
  int                length [CHAINS];
  int                failures = 0;
  int                total = 0;
  int                longest = 0;

  // Return the first lag at which the output repeats the input, or -1.
  // An SDFH flop has only QN, so an odd chain returns the input inverted.
  function automatic int find_length(int chain);
    for (int lag = 1; lag <= SEARCH; lag++) begin
      logic flip = lag[0];
      bit   match = 1'b1;
      for (int cycle = lag - 1; cycle < CYCLES && match; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - lag + 1] ^ flip)) match = 1'b0;
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  initial begin
    $display("scan: %0d chains, %0d shift cycles at %0.0f MHz", CHAINS, CYCLES, 1000.0 / PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end

    // Shift a pseudo-random stream through each chain
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      if (cycle % 500 == 499) $display("scan: %0d cycles shifted", cycle + 1);
    end

    // Find each chain's length and hold it to the limit
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = find_length(chain);
      if (length[chain] < 0) begin
        $display("scan: FAIL chain %0d never returns the stream within %0d flops", chain, SEARCH);
        failures++;
      end else begin
        $display("scan: chain %0d length %0d", chain, length[chain]);
        total += length[chain];
        if (length[chain] > longest) longest = length[chain];
        if (length[chain] > LIMIT) begin
          $display("scan: FAIL chain %0d has %0d flops, over %0d", chain, length[chain], LIMIT);
          failures++;
        end
      end
    end

    $display("scan: total %0d flops, longest chain %0d", total, longest);
    if (failures != 0) $error("scan: %0d chain(s) failed", failures);
    else $display("SCAN PASS");
    $finish;
  end

  initial begin
    #((CYCLES + 100) * PERIOD_NS);
    $error("scan: watchdog expired");
    $finish;
  end

endmodule
