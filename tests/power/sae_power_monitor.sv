// Register bank load shares

`timescale 1ns/1ps

// Count the banks of one tile and one lane
`define LANE_BANKS(tile, lane) \
    count($sformatf("tile,FIFO entry 0 (u_tile_%0d lane %0d)", tile, lane), 125, \
        tb.dut.u_tile_``tile.g_lane[lane].u_lane.wr_valid && !tb.dut.u_tile_``tile.g_lane[lane].u_lane.wr_pointer); \
    count($sformatf("tile,FIFO entry 1 (u_tile_%0d lane %0d)", tile, lane), 125, \
        tb.dut.u_tile_``tile.g_lane[lane].u_lane.wr_valid && tb.dut.u_tile_``tile.g_lane[lane].u_lane.wr_pointer); \
    count($sformatf("tile,l2 payload with l2_act (u_tile_%0d lane %0d)", tile, lane), 48, \
        !tb.dut.u_tile_``tile.g_lane[lane].u_lane.stall); \
    count($sformatf("tile,l3_product and l3 payload (u_tile_%0d lane %0d)", tile, lane), 73, \
        !tb.dut.u_tile_``tile.g_lane[lane].u_lane.stall); \
    count($sformatf("tile,accumulators (u_tile_%0d lane %0d)", tile, lane), 128, \
        tb.dut.u_tile_``tile.g_lane[lane].u_lane.l3_valid && !tb.dut.u_tile_``tile.g_lane[lane].u_lane.stall); \
    count($sformatf("tile,res_data result register (u_tile_%0d lane %0d)", tile, lane), 135, \
        tb.dut.u_tile_``tile.g_lane[lane].u_lane.l3_valid && tb.dut.u_tile_``tile.g_lane[lane].u_lane.l3_last \
        && !tb.dut.u_tile_``tile.g_lane[lane].u_lane.stall);

`define TILE_BANKS(tile) \
    for (int word = 0; word < 8; word++) begin \
      count($sformatf("tile,register file word %0d (u_tile_%0d)", word, tile), 256, \
          tb.dut.u_tile_``tile.rf_wr_valid && (tb.dut.u_tile_``tile.rf_wr_word == 3'(word))); \
    end \
    `LANE_BANKS(tile, 0) \
    `LANE_BANKS(tile, 1)

`define COLUMN_BANKS(column) \
    for (int parity = 0; parity < 2; parity++) begin \
      count($sformatf("engine,collection column %0d slot %s (slot_data+row+buf)", column, parity ? "odd" : "even"), 135, \
          tb.dut.g_column[column].u_collect.up_ready[parity] || (|tb.dut.g_column[column].u_collect.lane_grant[parity])); \
    end

module sae_power_monitor_top;

  sae_engine_tb tb ();

  string path;
  longint cycles = 0;
  longint loads [string];
  int flops [string];

  // Add a cycle to a bank's count
  function automatic void count(input string bank, input int bits, input bit enable);
    if (!flops.exists(bank)) begin
      flops[bank] = bits;
      loads[bank] = 0;
    end
    if (enable) loads[bank] += 1;
  endfunction

  // Tell whether slot k of the group bus carries a group for a tile
  function automatic bit carries(input int tile);
    for (int k = 0; k < 4; k++) begin
      if (tb.dut.grp_valid[k] && (tb.dut.grp_lane[5 * k + 1 +: 4] == 4'(tile))) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Refuse a design whose group bus is not release 1.0's single copy
  initial begin
    if ($bits(tb.dut.grp_valid) != 4) $fatal(1, "power monitor: the group bus is not release 1.0's, name a revision");
  end

  // Count every cycle out of reset
  always @(posedge tb.clk) if (tb.rst_n === 1'b1) begin
    cycles += 1;

    count("engine,dispatcher input skid head entry (head_data+tags)", 528, tb.dut.u_dispatch.head_load);
    count("engine,dispatcher input skid tail entry (tail_data+tags)", 528, tb.dut.u_dispatch.tail_load);
    count("engine,group bus register (grp_*; no enable)", 524, 1'b1);
    count("engine,group bus register: any valid group", 524, |tb.dut.grp_valid);
    count("engine,dispatcher open_row/open_tag (32 lanes x 11): any lane", 352, |tb.dut.u_dispatch.lane_open);
    count("engine,dispatcher first/second tag+count (32 lanes x 10): any lane", 320,
        |(tb.dut.u_dispatch.lane_take | tb.dut.u_dispatch.pop));
    count("engine,dispatcher queued/valid flags/pop/rd_busy (no enable)", 288, 1'b1);
    count("engine,candidates cand_onehot/cand_lane/in_use (no enable)", 184, 1'b1);
    for (int word = 0; word < 8; word++) begin
      count($sformatf("engine,block stage FIFO word %0d", word), 256,
          tb.dut.u_block_stage.word_taken && (tb.dut.u_block_stage.write_ptr[2:0] == 3'(word)));
    end
    count("engine,block stage bus register rf_wr_data", 256, tb.dut.u_block_stage.word_leaves);
    count("engine,chain west/centre/out registers (3 x 259; no enable)", 777, 1'b1);
    count("engine,chain: valid word in the west register", 259, tb.dut.u_chain.west_valid);
    `COLUMN_BANKS(0) `COLUMN_BANKS(1) `COLUMN_BANKS(2) `COLUMN_BANKS(3)
    `COLUMN_BANKS(4) `COLUMN_BANKS(5) `COLUMN_BANKS(6) `COLUMN_BANKS(7)
    count("engine,tracker skid head entry res_data", 256, tb.dut.u_tracker.head_load);
    count("engine,tracker skid tail entry tail_data", 256, tb.dut.u_tracker.tail_load);
    count("engine,tracker presence (no enable)", 128, 1'b1);

    for (int tile = 0; tile < 16; tile++) begin
      count($sformatf("groupbus,tile %0d copy carries a group for tile %0d", tile, tile), 524, carries(tile));
    end
    count("groupbus,any valid group", 524, |tb.dut.grp_valid);

    `TILE_BANKS(0)  `TILE_BANKS(1)  `TILE_BANKS(2)  `TILE_BANKS(3)
    `TILE_BANKS(4)  `TILE_BANKS(5)  `TILE_BANKS(6)  `TILE_BANKS(7)
    `TILE_BANKS(8)  `TILE_BANKS(9)  `TILE_BANKS(10) `TILE_BANKS(11)
    `TILE_BANKS(12) `TILE_BANKS(13) `TILE_BANKS(14) `TILE_BANKS(15)
  end

  // Write one row a bank
  final begin
    int fd;
    if (!$value$plusargs("power_banks=%s", path)) path = "power_banks.csv";
    fd = $fopen(path, "w");
    $fwrite(fd, "level,bank,flops,load_cycles,cycles\n");
    foreach (flops[bank]) $fwrite(fd, "%s,%0d,%0d,%0d\n", bank, flops[bank], loads[bank], cycles);
    $fclose(fd);
    $display("power monitor: %0d cycles, %0d banks written to %s", cycles, flops.size(), path);
  end

endmodule
