--- a/tb/sae_engine_tb.sv
+++ b/tb/sae_engine_tb.sv
@@ -1453,11 +1453,614 @@
       "stall": return run_seed == 2 ? 2748 : 2832;
       "reset": return 11364;
       "config": return 1396;
-      "errors": return 697;
+      "errors": return 7289;
       default: return -1;
     endcase
   endfunction
 
+  // Error mask
+
+  localparam int MASK_SWEEP = 6;
+
+  string mask_cases [6] = '{"err_overrun", "err_first_high", "err_same_beat", "err_open33", "err_window",
+                            "err_duplicate"};
+
+  task automatic write_mask(input logic [5:0] mask);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h02, 32'(mask));
+    repeat (4) @(negedge clk);
+  endtask
+
+  task automatic clear_error();
+    @(posedge clk);
+    push_word(1'b1, 1'b1, 1'b0, config_data(ENGINE_ID, 1'b0, 8'h01, 32'h1), 4'(FLAG_ERR_CLEAR));
+    wait_chain_empty();
+    repeat (6) @(negedge clk);
+    err_mode = ERR_LOW;
+  endtask
+
+  // End every row still open in the last job, and the job with them
+  task automatic close_rows();
+    bit open [0:1023];
+    logic [127:0] group;
+    logic [127:0] groups [$];
+    for (int i = 1; i <= beat_count; i++)
+      for (int slot = 0; slot < 4; slot++) begin
+        group = wgt_mem[i][128 * slot +: 128];
+        if (group[115:112] != 0 || group[116]) open[group[127:118]] = !group[116];
+        if (group[117]) for (int row = 0; row < 1024; row++) open[row] = 1'b0;
+      end
+    for (int row = 0; row < 1024; row++)
+      if (open[row]) groups.push_back(make_group(row, 1 + int'(random32() % 8), 1'b1, 1'b0));
+    if (groups.size() == 0) fail("bench: no open row to close");
+    groups[groups.size() - 1][117] = 1'b1;
+    append_groups(groups, WAIT_AFTER, 0, 0);
+  endtask
+
+  task automatic strip_error_flags();
+    for (int i = 1; i <= word_count; i++) chain_mem[i][275:272] = '0;
+    for (int i = 1; i <= beat_count; i++) wgt_mem[i][531:528] = '0;
+  endtask
+
+  // Runs compared with the run in which err rose
+
+  logic [271:0] taken_result [0:MAX_RESULTS];
+  logic [271:0] reference_result [0:MAX_RESULTS];
+  int reference_take [0:MAX_BEATS];
+  int reference_result_cycle [0:MAX_RESULTS];
+  int reference_beats;
+  int reference_results;
+
+  always @(posedge clk)
+    if (res_valid === 1'b1 && res_ready === 1'b1 && results_taken > 0 && results_taken <= MAX_RESULTS)
+      taken_result[results_taken - 1] = {2'b00, res_job_end, res_odd_valid, 3'b000, res_pair, res_data};
+
+  task automatic save_reference(input int start);
+    reference_beats = beats_taken;
+    reference_results = results_taken;
+    for (int i = 0; i < beats_taken; i++) reference_take[i] = take_cycle[i] - start;
+    for (int r = 0; r < results_taken; r++) begin
+      reference_result[r] = taken_result[r];
+      reference_result_cycle[r] = result_cycle[r] - start;
+    end
+  endtask
+
+  // The mask may change nothing but err, so beats and results must cross the
+  // ports in the same cycles of the run as with err raised
+  task automatic compare_reference(input int start);
+    if (beats_taken != reference_beats)
+      fail($sformatf("%0d beats taken with the event masked, %0d with err raised", beats_taken, reference_beats));
+    for (int i = 0; i < beats_taken; i++)
+      if (take_cycle[i] - start != reference_take[i])
+        fail($sformatf("beat %0d taken in cycle %0d of the run with the event masked, in cycle %0d with err raised", i,
+                       take_cycle[i] - start, reference_take[i]));
+    if (results_taken != reference_results)
+      fail($sformatf("%0d result beats with the event masked, %0d with err raised", results_taken, reference_results));
+    for (int r = 0; r < results_taken; r++)
+      if (taken_result[r] !== reference_result[r] || result_cycle[r] - start != reference_result_cycle[r])
+        fail($sformatf("result beat %0d differs from the run with err raised (cycle %0d of the run, %0d with err raised)",
+                       r, result_cycle[r] - start, reference_result_cycle[r]));
+  endtask
+
+  // A row that ends twice leaves the row count of its job undefined, so the
+  // results are taken until the port falls quiet, and the job end flag is not
+  // compared with the model.
+  task automatic finish_without_end();
+    int limit;
+    int quiet;
+    limit = cycle + 3000;
+    while (!(chain_done && beats_taken == beat_count)) begin
+      @(posedge clk);
+      if (cycle > limit) fail($sformatf("watchdog: %0d of %0d beats taken", beats_taken, beat_count));
+    end
+    quiet = 0;
+    while (quiet < 100) begin
+      @(negedge clk);
+      quiet = res_valid === 1'b1 ? 0 : quiet + 1;
+    end
+    if (results_taken != result_count)
+      fail($sformatf("%0d result beats, the model expects %0d", results_taken, result_count));
+    for (int r = 0; r < results_taken; r++)
+      if ({taken_result[r][268:0]} !== res_mem[r + 1][268:0])
+        fail($sformatf("result beat %0d: expected pair %0d odd_valid %b data %h, seen pair %0d odd_valid %b data %h", r,
+                       res_mem[r + 1][264:256], res_mem[r + 1][268], res_mem[r + 1][255:0], taken_result[r][264:256],
+                       taken_result[r][268], taken_result[r][255:0]));
+    stop_case();
+    $display("[%0d] case %s: %0d result beats checked without the job end", cycle, case_name, results_taken);
+  endtask
+
+  // Run an error case with jobs added behind the event, so that the event's
+  // action shows in the result beats, first with err raised and then masked
+  task automatic mask_results(input string name, input int event_bit);
+    logic [5:0] mask;
+    logic [63:0] jobs_state;
+    int dropped;
+    int start;
+    for (int masked = 0; masked < 2; masked++) begin
+      mask = masked ? 6'd1 << event_bit : 6'h3F ^ (6'd1 << event_bit);
+      reset_engine(8);
+      write_mask(mask);
+
+      // add the same jobs to both runs
+      if (masked) random_state = jobs_state;
+      else jobs_state = random_state;
+      load_case(name);
+      dropped = -1;
+      case (name)
+        // block 2 is dropped, so job 2 runs on the block sent after the end of job 0
+        "err_overrun": begin
+          append_job(8, WAIT_WORDS, word_count, 10);
+          append_job(8);
+          append_job(8);
+          append_block(WAIT_JOB_ENDS, 1, 0);
+          dropped = 2;
+        end
+        "err_first_high": append_job(8, WAIT_WORDS, word_count, 5);
+        "err_first_low": begin
+          append_job(8, WAIT_WORDS, word_count, 5);
+          append_job(8);
+        end
+        "err_same_beat": close_rows();
+        default: ;
+      endcase
+      if (masked) strip_error_flags();
+      expect_results(dropped);
+      error_case = name == "err_duplicate";
+      stream_stops = 1'b0;
+      case_name = $sformatf("%s with jobs, ERR_MASK %02h", name, mask);
+      start = cycle;
+      launch_case();
+      if (error_case) finish_without_end();
+      else finish_case();
+      if (masked) compare_reference(start);
+      else save_reference(start);
+    end
+  endtask
+
+  // Run a case whose event stops the stream, first with err raised and then masked
+  task automatic mask_stops(input string name, input int event_bit);
+    int start;
+    reset_engine(8);
+    write_mask(6'h3F ^ (6'd1 << event_bit));
+    start = cycle;
+    run_case(name);
+    save_reference(start);
+
+    reset_engine(8);
+    write_mask(6'd1 << event_bit);
+    load_case(name);
+    strip_error_flags();
+    error_case = 1'b0;
+    stream_stops = 1'b0;
+    result_count = 0;
+    case_name = $sformatf("%s, ERR_MASK %02h", name, 6'd1 << event_bit);
+    start = cycle;
+    launch_case();
+    while (!(chain_done && beats_taken >= reference_beats)) begin
+      @(posedge clk);
+      if (cycle > start + 3000)
+        fail($sformatf("watchdog: %0d of the %0d beats taken with err raised", beats_taken, reference_beats));
+    end
+    repeat (12) @(negedge clk);
+    repeat (40) begin
+      @(negedge clk);
+      if (wgt_ready !== 1'b0) fail("wgt_ready high after a masked stream error, the stream must stop until reset");
+    end
+    compare_reference(start);
+    stop_case();
+    $display("[%0d] case %s: stream stopped after %0d beats with err low", cycle, case_name, beats_taken);
+  endtask
+
+  // Each event masked by its own bit, and raised with the other five set
+  task automatic mask_events();
+    for (int event_bit = 0; event_bit < 6; event_bit++) begin
+      $display("[%0d] mask: bit %0d, %s", cycle, event_bit, mask_cases[event_bit]);
+      if (event_bit == 3 || event_bit == 4) mask_stops(mask_cases[event_bit], event_bit);
+      else mask_results(mask_cases[event_bit], event_bit);
+    end
+    $display("[%0d] mask: bit 1, err_first_low", cycle);
+    mask_results("err_first_low", 1);
+  endtask
+
+  task automatic hold_stopped(input int cycles, input string what);
+    repeat (cycles) begin
+      @(negedge clk);
+      if (err !== 1'b0) fail($sformatf("err high after %s, the stream error was masked", what));
+      if (wgt_ready !== 1'b0) fail($sformatf("wgt_ready high after %s, the stream must stay stopped until reset", what));
+    end
+  endtask
+
+  // Stop the stream with its event masked, then clear err and the mask bit.
+  // The event was reported once and never raised err, so neither may raise it
+  // now.
+  task automatic unmask_stopped(input string name, input int event_bit);
+    int start;
+    int quiet;
+    int stopped_beats;
+    reset_engine(8);
+    write_mask(6'd1 << event_bit);
+    load_case(name);
+    strip_error_flags();
+    error_case = 1'b0;
+    stream_stops = 1'b0;
+    result_count = 0;
+    case_name = $sformatf("%s, ERR_MASK %02h, then unmasked", name, 6'd1 << event_bit);
+    start = cycle;
+    launch_case();
+
+    // wait for the stream to stop
+    quiet = 0;
+    while (!(chain_done && quiet >= 40)) begin
+      @(negedge clk);
+      if (err !== 1'b0) fail("err high after a masked stream error");
+      quiet = wgt_ready === 1'b0 ? quiet + 1 : 0;
+      if (beats_taken == beat_count) fail("every beat taken, the masked stream error did not stop the stream");
+      if (cycle > start + 3000) fail($sformatf("watchdog: %0d of %0d beats taken", beats_taken, beat_count));
+    end
+    stopped_beats = beats_taken;
+    $display("[%0d] case %s: stream stopped after %0d beats with err low", cycle, case_name, stopped_beats);
+
+    // clear err, then the mask bit
+    config_and_wait(ENGINE_ID, 1'b0, 8'h01, 32'h1);
+    hold_stopped(8, "ERR_CLEAR");
+    config_and_wait(ENGINE_ID, 1'b0, 8'h02, 32'h0);
+    hold_stopped(200, "the mask bit was cleared");
+    if (beats_taken != stopped_beats) fail("beat taken after the stream stopped");
+    $display("[%0d] case %s: err and wgt_ready low for 200 cycles after ERR_CLEAR and ERR_MASK 00", cycle, case_name);
+    stop_case();
+
+    // reset, after which the event raises err again
+    $display("[%0d] mask: reset, then %s with ERR_MASK 00", cycle, name);
+    reset_engine(8);
+    run_case(name);
+    if (beats_taken != stopped_beats)
+      fail($sformatf("stream stopped after %0d beats with err raised, %0d with the event masked", beats_taken,
+                     stopped_beats));
+  endtask
+
+  task automatic unmask_stops();
+    for (int event_bit = 3; event_bit <= 4; event_bit++) begin
+      $display("[%0d] mask: bit %0d, %s stopped, then ERR_CLEAR and the bit cleared", cycle, event_bit,
+               mask_cases[event_bit]);
+      unmask_stopped(mask_cases[event_bit], event_bit);
+    end
+  endtask
+
+  // Sweeps of a mask write across an event
+
+  int sweep_offset [0:63];
+  bit sweep_raised [0:63];
+  int sweep_points;
+
+  // As the write moves earlier, the decision must pass once from the old mask
+  // to the new one, at the expected offset
+  task automatic check_sweep(input string what, input logic [5:0] old_mask, input logic [5:0] new_mask,
+                             input int expected);
+    bit new_decides;
+    bit last_decides;
+    int switches;
+    int switch_at;
+    switches = 0;
+    switch_at = 0;
+    for (int i = 0; i < sweep_points; i++) begin
+      new_decides = sweep_raised[i] == (new_mask == 0);
+      if (i == 0 && new_decides) switches++;
+      if (i > 0 && new_decides != last_decides) begin
+        switches++;
+        switch_at = sweep_offset[i];
+      end
+      last_decides = new_decides;
+    end
+    $display("[%0d] mask sweep, %s, %02h to %02h: the new mask decides from offset %0d on", cycle, what,
+             old_mask, new_mask, switch_at);
+    if (switches != 1 || !last_decides)
+      fail($sformatf("the outcome changed %0d times over the sweep, expected once from the old mask to the new",
+                     switches));
+    if (switch_at != expected) fail($sformatf("the new mask decides from offset %0d, expected %0d", switch_at, expected));
+  endtask
+
+  // Block 0 loaded and block 1 staged with no job behind it, so that every
+  // further block word meets a full FIFO
+  task automatic fill_fifo();
+    reset_engine(8);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h00, 32'h1);
+    @(posedge clk);
+    for (int k = 0; k < 16; k++) push_word(1'b1, 1'b0, k % 8 == 0, random256(), 4'd0);
+    wait_chain_empty();
+    repeat (30) @(negedge clk);
+  endtask
+
+  task automatic overrun_block(input bit raises);
+    @(posedge clk);
+    for (int k = 0; k < 8; k++) push_word(1'b1, 1'b0, k == 0, random256(), raises && k == 0 ? 4'(FLAG_ERR_WORD) : 4'd0);
+    wait_chain_empty();
+    repeat (8) @(negedge clk);
+    if (raises && err !== 1'b1) fail("err low after a block word on a full FIFO");
+  endtask
+
+  // Send a block onto the full FIFO, with an ERR_MASK write offset cycles
+  // before its word 0. A negative offset puts the write behind the block,
+  // never inside it, since configuration words come only between blocks.
+  task automatic race_block(input int offset, input logic [5:0] mask, output bit raised);
+    @(posedge clk);
+    if (offset > 0) begin
+      push_config(ENGINE_ID, 1'b0, 8'h02, 32'(mask));
+      repeat (offset - 1) push_word(1'b0, 1'b0, 1'b0, random256(), 4'd0);
+    end
+    for (int k = 0; k < 8; k++) push_word(1'b1, 1'b0, k == 0, random256(), 4'd0);
+    if (offset < 0) begin
+      repeat (-offset - 8) push_word(1'b0, 1'b0, 1'b0, random256(), 4'd0);
+      push_config(ENGINE_ID, 1'b0, 8'h02, 32'(mask));
+    end
+    raised = 1'b0;
+    while (chain_queue.size() != 0) begin
+      @(negedge clk);
+      if (err === 1'b1) raised = 1'b1;
+    end
+    repeat (10) begin
+      @(negedge clk);
+      if (err === 1'b1) raised = 1'b1;
+    end
+  endtask
+
+  task automatic sweep_block();
+    logic [5:0] old_mask;
+    logic [5:0] new_mask;
+    fill_fifo();
+    case_name = "mask sweep, full FIFO";
+    for (int direction = 0; direction < 2; direction++) begin
+      old_mask = direction ? 6'h01 : 6'h00;
+      new_mask = 6'h01 ^ old_mask;
+      sweep_points = 0;
+      for (int offset = -8 - MASK_SWEEP; offset <= MASK_SWEEP; offset++) begin
+        if (offset > -8 && offset < 1) continue;
+        write_mask(old_mask);
+        err_mode = ERR_FREE;
+        race_block(offset, new_mask, sweep_raised[sweep_points]);
+        sweep_offset[sweep_points] = offset;
+        $display("[%0d] mask sweep, full FIFO: ERR_MASK %02h written %0d cycles %s word 0 (offset %0d), err %s", cycle,
+                 new_mask, offset > 0 ? offset : -offset, offset > 0 ? "before" : "after", offset,
+                 sweep_raised[sweep_points] ? "raised" : "low");
+        if (sweep_raised[sweep_points]) clear_error();
+        else err_mode = ERR_LOW;
+        sweep_points++;
+      end
+      check_sweep("full FIFO", old_mask, new_mask, 1);
+    end
+  endtask
+
+  // Drive a beat with two groups of one new row, offset cycles after an
+  // ERR_MASK write enters the chain (negative: before it)
+  task automatic race_beat(input int offset, input logic [5:0] mask, input int row, output bit raised);
+    logic [511:0] beat;
+    int mask_step;
+    int beat_step;
+    int mask_cycle;
+    int beat_cycle;
+    beat = empty_beat();
+    beat[127:0] = make_group(row, 8, 1'b0, 1'b0);
+    beat[255:128] = make_group(row, 8, 1'b1, 1'b0);
+    mask_step = offset < 0 ? -offset : 0;
+    beat_step = offset < 0 ? 0 : offset;
+    raised = 1'b0;
+    for (int step = 0; step <= mask_step + beat_step + 10; step++) begin
+      @(posedge clk);
+      if (step == mask_step) push_config(ENGINE_ID, 1'b0, 8'h02, 32'(mask));
+      @(negedge clk);
+      if (step == mask_step) mask_cycle = cycle;
+      if (step == beat_step) begin
+        if (wgt_ready !== 1'b1) fail("wgt_ready low for a beat of the mask sweep");
+        wgt_valid = 1'b1;
+        wgt_data = beat;
+        beat_cycle = cycle;
+      end else begin
+        wgt_valid = 1'b0;
+        wgt_data = random512();
+      end
+      if (err === 1'b1) raised = 1'b1;
+    end
+    if (beat_cycle - mask_cycle != offset)
+      fail($sformatf("bench: beat %0d cycles after the mask word, %0d intended", beat_cycle - mask_cycle, offset));
+  endtask
+
+  task automatic sweep_beat();
+    logic [5:0] old_mask;
+    logic [5:0] new_mask;
+    int row;
+    reset_engine(8);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h00, 32'h1);
+    @(posedge clk);
+    for (int k = 0; k < 8; k++) push_word(1'b1, 1'b0, k == 0, random256(), 4'd0);
+    wait_chain_empty();
+    repeat (30) @(negedge clk);
+    case_name = "mask sweep, two groups of one row";
+    row = 0;
+    for (int direction = 0; direction < 2; direction++) begin
+      old_mask = direction ? 6'h04 : 6'h00;
+      new_mask = 6'h04 ^ old_mask;
+      sweep_points = 0;
+      for (int offset = -MASK_SWEEP; offset <= MASK_SWEEP; offset++) begin
+        write_mask(old_mask);
+        err_mode = ERR_FREE;
+        race_beat(offset, new_mask, row, sweep_raised[sweep_points]);
+        row++;
+        sweep_offset[sweep_points] = offset;
+        $display("[%0d] mask sweep, two groups of one row: beat taken %0d cycles %s ERR_MASK %02h enters (offset %0d), err %s",
+                 cycle, offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", new_mask, offset,
+                 sweep_raised[sweep_points] ? "raised" : "low");
+        if (sweep_raised[sweep_points]) clear_error();
+        else err_mode = ERR_LOW;
+        sweep_points++;
+      end
+      check_sweep("two groups of one row", old_mask, new_mask, 1);
+    end
+  endtask
+
+  // ERR_CLEAR against an event of class 2
+
+  // The ERR_CLEAR word is at the centre stage two cycles after it enters, and
+  // two groups of one row reach the error register one cycle after their beat
+  // is taken, so they meet with the beat one cycle behind the word.
+  localparam int CLEAR_MEET = 1;
+  localparam int CLEAR_SWEEP = 3;
+
+  // Drive a beat with two groups of one new row, offset cycles after an
+  // ERR_CLEAR word enters the chain (negative: before it), with err high, and
+  // check err in every cycle. The clear lowers err three cycles after its word
+  // enters. An unmasked event raises err two cycles after its beat is taken,
+  // so it wins when it meets the clear and is cleared when it comes first.
+  task automatic race_clear(input int offset, input bit masked, input int row, output string outcome);
+    logic [511:0] beat;
+    int clear_step;
+    int beat_step;
+    int clear_cycle;
+    bit expected;
+    bit fell;
+    beat = empty_beat();
+    beat[127:0] = make_group(row, 8, 1'b0, 1'b0);
+    beat[255:128] = make_group(row, 8, 1'b1, 1'b0);
+    clear_step = offset < 0 ? -offset : 0;
+    beat_step = offset < 0 ? 0 : offset;
+    fell = 1'b0;
+    for (int step = 0; step <= clear_step + beat_step + 10; step++) begin
+      @(posedge clk);
+      if (step == clear_step) push_config(ENGINE_ID, 1'b0, 8'h01, 32'h1);
+      @(negedge clk);
+      if (step == 0) clear_cycle = cycle + clear_step;
+      if (step == beat_step) begin
+        if (wgt_ready !== 1'b1) fail("wgt_ready low for a beat of the ERR_CLEAR sweep");
+        wgt_valid = 1'b1;
+        wgt_data = beat;
+      end else begin
+        wgt_valid = 1'b0;
+        wgt_data = random512();
+      end
+
+      if (cycle < clear_cycle + 3) expected = 1'b1;
+      else expected = !masked && offset >= CLEAR_MEET && cycle >= clear_cycle + offset + 2;
+      if (err !== expected)
+        fail($sformatf("err %b in cycle %0d of the ERR_CLEAR word, expected %b (beat offset %0d)", err,
+                       int'(cycle) - clear_cycle, expected, offset));
+      if (err === 1'b0) fell = 1'b1;
+    end
+    outcome = !fell ? "stayed high" : err === 1'b1 ? "fell and rose again" : "fell";
+  endtask
+
+  task automatic sweep_clear();
+    logic [5:0] mask;
+    string outcome;
+    int row;
+    int falls;
+    fill_fifo();
+    row = 0;
+    for (int masked = 1; masked >= 0; masked--) begin
+      mask = masked ? 6'h04 : 6'h00;
+      case_name = $sformatf("ERR_CLEAR sweep, ERR_MASK %02h", mask);
+      write_mask(mask);
+      falls = 0;
+      for (int offset = CLEAR_MEET - CLEAR_SWEEP; offset <= CLEAR_MEET + CLEAR_SWEEP; offset++) begin
+        // raise err with a block word on the full FIFO
+        if (err !== 1'b1) overrun_block(1'b1);
+        err_mode = ERR_FREE;
+        race_clear(offset, masked, row, outcome);
+        row++;
+        if (outcome != "stayed high") falls++;
+        $display("[%0d] %s: beat taken %0d cycles %s ERR_CLEAR enters (offset %0d), err %s", cycle, case_name,
+                 offset < 0 ? -offset : offset, offset < 0 ? "before" : "after", offset, outcome);
+      end
+      $display("[%0d] %s: err fell at %0d of %0d offsets", cycle, case_name, falls, 2 * CLEAR_SWEEP + 1);
+    end
+    if (err === 1'b1) clear_error();
+    else err_mode = ERR_LOW;
+  endtask
+
+  // Mask, ERR_CLEAR and reset
+
+  task automatic mask_sticky();
+    fill_fifo();
+    case_name = "mask with err high";
+    $display("[%0d] mask: bit 0 set and cleared with err high", cycle);
+    overrun_block(1'b1);
+    write_mask(6'h01);
+    overrun_block(1'b0);
+    repeat (20) @(negedge clk);
+    write_mask(6'h00);
+    repeat (20) @(negedge clk);
+    if (err !== 1'b1) fail("err fell without ERR_CLEAR");
+    clear_error();
+    overrun_block(1'b1);
+    clear_error();
+
+    $display("[%0d] mask: masked event, then bit 0 cleared with err low", cycle);
+    write_mask(6'h01);
+    overrun_block(1'b0);
+    write_mask(6'h00);
+    repeat (20) @(negedge clk);
+    overrun_block(1'b1);
+    clear_error();
+  endtask
+
+  task automatic mask_writes();
+    logic [7:0] addresses [8];
+    fill_fifo();
+    case_name = "mask writes";
+    $display("[%0d] mask: targeted writes", cycle);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h02, 32'h1);
+    overrun_block(1'b0);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h02, 32'h0);
+    overrun_block(1'b1);
+    clear_error();
+
+    $display("[%0d] mask: broadcast writes from other targets", cycle);
+    config_and_wait(ENGINE_ID ^ 6'h3F, 1'b1, 8'h02, 32'h1);
+    overrun_block(1'b0);
+    config_and_wait(ENGINE_ID ^ 6'h15, 1'b1, 8'h02, 32'hFFFF_FFC0);
+    overrun_block(1'b1);
+    clear_error();
+
+    $display("[%0d] mask: writes for other engines, other addresses and an invalid word", cycle);
+    config_and_wait(ENGINE_ID, 1'b0, 8'h02, 32'h3E);
+    for (int bit_index = 0; bit_index < 6; bit_index++) begin
+      config_and_wait(ENGINE_ID ^ (6'd1 << bit_index), 1'b0, 8'h02, 32'h3F);
+      overrun_block(1'b1);
+      clear_error();
+    end
+    addresses = '{8'h00, 8'h03, 8'h06, 8'h0A, 8'h12, 8'h22, 8'h42, 8'h82};
+    for (int a = 0; a < 8; a++) begin
+      config_and_wait(ENGINE_ID, 1'b0, addresses[a], 32'h3F);
+      overrun_block(1'b1);
+      clear_error();
+    end
+    @(posedge clk);
+    push_word(1'b0, 1'b1, 1'b0, config_data(ENGINE_ID, 1'b0, 8'h02, 32'h3F), 4'd0);
+    wait_chain_empty();
+    overrun_block(1'b1);
+    clear_error();
+  endtask
+
+  // Reset in traffic with every bit set, then each event unmasked
+  task automatic mask_reset();
+    for (int event_bit = 0; event_bit < 6; event_bit++) begin
+      reset_engine(8);
+      write_mask(6'h3F);
+      $display("[%0d] mask: reset in traffic with ERR_MASK 3f, then %s", cycle, mask_cases[event_bit]);
+      reset_in_traffic("beats", 30 + 20 * event_bit);
+      pulse_reset(8, event_bit[0]);
+      after_reset();
+      run_case(mask_cases[event_bit]);
+    end
+  endtask
+
+  task automatic run_mask();
+    mask_events();
+    unmask_stops();
+    sweep_block();
+    sweep_beat();
+    sweep_clear();
+    mask_sticky();
+    mask_writes();
+    mask_reset();
+  endtask
+
   task automatic run_errors();
     string names [7];
     names = '{"err_same_beat", "err_open33", "err_window", "err_duplicate", "err_overrun",
@@ -1468,6 +2071,7 @@
     end
     reset_engine(8);
     run_open_slot3();
+    run_mask();
   endtask
 
   // Main
@@ -1522,6 +2126,7 @@
       "reset": run_reset();
       "config": run_config();
       "errors": run_errors();
+      "mask": run_mask();
       default: fail({"unknown test ", test_name});
     endcase
 
