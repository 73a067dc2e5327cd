power-01: where release 1.0 spends its power on the workload
==============================================================

This run measures release 1.0 (commit ``649b2da``) in the layouts of its clean
rebuild (tile-04 and engine-07, built from commit ``b21a09f``, whose RTL is
that of ``649b2da``). The layouts were read as they stand. The command was
``make power BUILD=<clean rebuild's build folder> POWER_RTL_REV=649b2da``,
which wrote every output under ``$(BUILD)/power`` and took 355 s, bank shares
included. ``POWER_RTL_REV`` takes the RTL and bench for the bank shares from
that commit. The gate-level activity and the power do not depend on it. The
bank shares now have a target of their own, ``make power-banks``, which
measures this commit's RTL by default.

Method
------

The activity comes from the workload itself, simulated at gate level. The
locked bench ``tb/sae_engine_tb.sv`` ran ``+test=workload`` over the exported
netlists in ``checks/`` (the engine over the sixteen tile netlists), with the
cell models and ``sim/*.sv``. Its top is ``tests/power/sae_power_dump.sv``, a
top of its own that instantiates the bench. The simulator's compiled build ran with SAIF
tracing, underscore names included, on one thread (recipe
``run_power_gatesim`` in ``tools/tools.mk``): the build
took 20 s and the run 301 s, and the run ended ``BENCH PASS`` with
29.41 nonzeros a cycle, as on the RTL. Without the underscore names the
SAIF leaves out every cell whose name begins with ``_`` (the synthesized
logic), which is 62% of the cell pins. The simulator's event-driven run with a VCD takes only 49 s,
but its VCD is 5.6 GB, and after about 7 minutes the timer had still not
finished reading it. The SAIF covers the whole bench run, 0 to 3,610 ns. That is
20 cycles of reset, then the 3,552 cycles from the first beat to the last
result, and the cycles on either side of them.

The timer session (``scripts/power_flat.tcl``, run by the layout tool) reads the
design the way ``scripts/read_flat.tcl`` and the flat timing checks do: the SS
Liberty of both Vt flavours, the kit's ``fakeregfile_64x64`` view, the
engine netlist over the tile netlist, the engine constraints in function mode
with ``scan_en`` held, propagated clocks, the engine's parasitics, and the
tile's parasitics on each of the sixteen tiles. It then runs ``read_saif
-scope sae_power_dump_top/tb/dut``. Of 1,245,198 cell pins, 1,211,122 take
their activity from the SAIF. The other 34,076 are clock-tree and register
clock pins, which the timer takes from the clock. The gated clocks of the
tile register file carry the SAIF's activity: 2.2 M transitions/s, where the
clock gives 2,000 M. A second pass sets every non-clock pin of each register
to zero activity. A register's internal power in that pass is its
*register clock pin* power, and the rest of its power is *other sequential*.
The target fails when the SAIF is missing, when under 99% of pins take their
activity from the file, the clock or a constant, when an input is missing,
when a table can't be read, or when the instances don't add up to the
timer's ``report_power`` total within 0.1%.

Groups and units come from the routed netlists (``scripts/power_breakdown.py``).
*Repeaters* are buffers and inverters whose instance names match
``rebuffer*``, ``hold*``, ``load_slew*``, ``max_length*``, ``max_cap*``,
``wire*``, ``split*``, ``input*`` or ``output*``. The *clock network* is every
buffer, inverter and clock gate reached from ``clk``. Registers take their
unit from their hierarchical names (for example ``u_dispatch.grp_nz[5]$_DFF_P_``).
Synthesis names combinational cells ``_N_``, so each one takes the unit of
the registers, macro pins and ports that its output cone reaches. A cone that
reaches several units goes to the unit that also drives the cell (4,265
engine cells, 1,109 tile cells). A repeater takes the unit of the first
non-repeater upstream of it. Repeaters fed by the group bus register, or by
its output inverters, are counted as *group bus repeaters*. Tile outputs are
charged to the units that receive them: ``pop`` and ``rd_busy`` to the
dispatcher, the result buses to the collection stages. Repeaters on the
scan paths have no unit. They make up 725 engine instances (0.024 mW) and
101 instances a tile (0.006 mW).

Totals
------

The total is 130.61 mW at SS. The engine level is 63.32 mW (internal 40.29,
switching 21.10, leakage 1.94) and the sixteen tiles are 67.29 mW, 4.206 mW
each on average, from 4.117 (``u_tile_15``) to 4.246 (``u_tile_0``).

.. list-table:: By group (mW)
   :header-rows: 1

   * - Group
     - Engine level
     - One tile (mean)
     - 16 tiles
   * - Clock network
     - 4.96
     - 0.646
     - 10.34
   * - Register clock pins
     - 7.43
     - 1.110
     - 17.75
   * - Other sequential
     - 3.53
     - 0.657
     - 10.51
   * - Combinational
     - 3.52
     - 1.236
     - 19.78
   * - Repeaters
     - 21.68
     - 0.557
     - 8.91
   * - Macros (SRAMs)
     - 22.19
     - 0
     - 0
   * - Total
     - 63.32
     - 4.206
     - 67.29

The clock network and the register clock pins together come to 40.5 mW, 31%
of the chip. Repeaters come to 30.6 mW, 23%.

.. list-table:: Engine level by unit (mW)
   :header-rows: 1

   * - Unit
     - Total
     - of which repeaters
   * - Chain
     - 5.08
     - 3.31
   * - Block stage
     - 2.59
     - 0.20
   * - Dispatcher
     - 6.64
     - 1.77
   * - Group bus register
     - 1.27
     - 0
   * - Group bus repeaters to the tiles
     - 15.14
     - 15.14
   * - Collection stages
     - 3.70
     - 0.55
   * - Tracker
     - 1.72
     - 0.69
   * - SRAMs (four)
     - 22.19
     - 0
   * - Reset, error flag
     - 0.01
     - 0
   * - Clock
     - 4.96
     - 0
   * - Unattributed (scan-path repeaters)
     - 0.02
     - 0.02

.. list-table:: Tile by unit, mean of the sixteen (mW)
   :header-rows: 1

   * - Unit
     - Total
     - Register clock pins
   * - Register file
     - 0.086
     - 0.003
   * - Lane FIFOs
     - 0.553
     - 0.416
   * - MAC datapath (L0 to L3, products)
     - 1.597
     - 0.257
   * - Accumulators
     - 0.684
     - 0.210
   * - Result register
     - 0.290
     - 0.223
   * - Group capture
     - 0.343
     - 0
   * - Clock (tree and the eight gates)
     - 0.646
     - 0
   * - Reset, unattributed
     - 0.007
     - 0

Register banks
--------------

The load shares come from the RTL workload of commit ``649b2da``, with a
monitor top of its own (``tests/power/sae_power_monitor.sv``) that reads the
enables by hierarchical name. The counts cover the 3,590 cycles with
``rst_n`` high. ``banks.csv`` has every row.

.. list-table:: Share of cycles in which the bank loads
   :header-rows: 1

   * - Bank (flops)
     - Loads
   * - Dispatcher input skid, head entry (528)
     - 94.9%
   * - Dispatcher input skid, tail entry (528)
     - 3.6%
   * - Group bus register (524), no enable
     - 100% (a valid group in 94.9%)
   * - Dispatcher open row and tag (32 x 11), any lane
     - 28.0%
   * - Block-stage FIFO words 0 to 7 (256 each)
     - 0.1% each
   * - Block-stage bus register ``rf_wr_data`` (256)
     - 0.9%
   * - Chain west, centre and out registers (3 x 259), no enable
     - 100% (a valid word in 0.9%)
   * - Collection slots (135 each), columns 0 and 7 / 1 and 6 / 2 and 5 / 3 and 4
     - 4.2 to 4.7% / 8.9 to 9.0% / 13.1 to 13.6% / 17.8 to 17.9%
   * - Tracker skid head ``res_data`` (256) / tail (256)
     - 100% / 0.0%
   * - Tracker presence (128), candidates (184), dispatcher flags and counts (288), no enable
     - 100%
   * - Tile FIFO entry 0 / entry 1 (125 each, 32 lanes)
     - 5.7% / 5.7% (5.3 to 6.0%)
   * - Tile ``l2_act`` with the L2 payload (48) and ``l3_product`` with the L3 payload (73)
     - 100% (the workload never stalls a lane)
   * - Tile accumulators (128)
     - 90.9% (84.8 to 94.3%)
   * - Tile ``res_data`` (135)
     - 2.2%
   * - Tile register-file words 0 to 7 (256 each, behind their own gates)
     - 0.1% each

The group bus register holds a valid group in 94.9% of cycles. A tile's copy
carries a group for that tile in only 20.4% of cycles on average (18.8% for
``u_tile_15``, 22.8% for ``u_tile_0``). In about four cycles out of five, the
15.1 mW of group bus repeaters carry to a tile a group that it drops.

Against sign-off
----------------

This run reads 130.61 mW. Sign-off reads 136.7 mW, so the difference is
−6.09 mW (−4.5%). It breaks down into three parts:

* SRAM adders, −8.0 mW. Sign-off adds 2 mW for each SRAM on top of its
  placeholder Liberty, and this run adds nothing. Both runs take the same
  5.54 mW for each SRAM from that Liberty, and sign-off's own instance table
  adds up to 61.89 mW with the four SRAMs in it. With the adders this run would read 138.61 mW.
* Engine level, +1.43 mW (63.32 against 61.9). Internal power nearly matches
  (40.29 against 40.2), and switching is 1.4 mW higher (21.10 against 19.7).
  Sign-off sets activity by name on pins and ports from its own simulation
  of the workload and lets the timer propagate the rest. Here every pin takes
  what it did in the gate-level simulation of the routed netlist, so the
  repeater chains and the nets that synthesis made carry their own toggles.
  The windows also differ: here the whole run from time zero, reset included,
  and there a window of its own.
* Tiles, +0.57 mW (16 × 4.206 against 16 × 4.17). Sign-off takes each tile
  from the tile's own sign-off. Here each tile runs the real workload inside
  the engine, with its own share of groups, so the tiles differ by 3%. The
  east tiles, which receive fewer groups, are lowest.

Both runs agree on the clock network at the engine level: 4.96 mW here
against sign-off's 4.8 mW.
