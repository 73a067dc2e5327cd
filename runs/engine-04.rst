engine-04: the grid fed where the macros draw current
=====================================================

Built over the tile of tile-03 from a working tree that was committed, with two
later fixes (the SRAM straps' track offset and the input hold margin), as
``bb3453c`` to ``18da181``; so no commit holds exactly this build. It was given a
whole sign-off run (engine-full-3, ``signoff run signoff/sae_engine.toml -D
build=build/rel5 --record``, 53 minutes).

Diagnosis of engine-03's drop
-----------------------------

A static analysis of the grid alone, outside sign-off, with only the tiles'
4.26 mW and the SRAMs' 7.55 mW as loads and the kit's layer resistances, gave
engine-03's figures to the tenth of a millivolt (23.3 mV at the tiles, 15.4 mV
on VSS at the SRAMs) and rel3's (9.6 and 10.4 mV). The spine's cells move the
macros' drop by less than that. Two causes stood out:

- An abstract's supply pins are fed at their middles and ends. The tile's M5
  straps take their current at the tile's centre line, 11.8 um from the nearest
  stub of engine-03, through 3.9 ohm/um of M5.
- A single M7 track reads 12.5 ohm/um, and each SRAM (8.4 um wide, 7.55 mW)
  had one or two engine straps above it.

Stub pairs every 2.16 um with one pair on the centre line and one at the outer
edge took the tiles to 5.4 mV; SRAM M7 straps every 0.384, 0.768 and 1.152 um
took the SRAMs to 5.1, 5.8 and 6.2 mV. The sparsest (1.152 um) was taken.
M7 straps over the tiles as well would give 3.0 mV; they were left out.

Result
------

.. code-block:: text

   PASS  ir           drop 0.98% (VDD), 1.00% (VSS)
   FAIL  electrical   pending/port_buffers: nothing fails under the pending row
   OPEN  drc          rule/V7.M7.EN.1: 22 ... at (276.92, 129.62) ... and 19 more
   OPEN  clocks       slew/func/TT: 91.399 ps (at most 60), u_dispatch.open_valid[19]$_DFF_P_/CLK; 79 of 8902 pins over
   SIGNOFF FAIL sae_engine: 25 passed; failed: ir, electrical, record (pending rows with nothing failing)

The drop and the port buffer are fixed, and no ACTIVE.LUP.1 marker remains.
Two faults are new or newly seen:

- V7.M7.EN.1 at 129.6 um, the SRAMs' south edge: an M8 strap crossed the start
  of the SRAMs' M7 straps, and the via there had 3 nm of M7 past its last cut.
- Clock slew: each SRAM's two clock pins (25 fF each) hung on one leaf of 17
  registers, whose BUFx8 then drove 64 fF.

The project's checks on this layout failed the M7 reservation (the SRAM straps
stood 40 nm off the tracks, since a macro grid counts from the macro's edge,
not its halo), flat input hold (-1.4 ps at SS, -0.2 ps at FF, from
``wgt_data[456]`` to ``u_dispatch.tail_data[456]``) and the tile's routed
utilization (61.3%). Flat setup was +17.3 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-03
     - engine-04
   * - Setup, hold (sign-off, ps)
     - met
     - +46.6, +2.7
   * - Static drop, VDD and VSS (%)
     - 3.70, 2.44
     - 0.98, 1.00
   * - Clock latency, skew, slew at TT (ps)
     - not judged
     - 404, 54, 91.4
   * - DRC markers judged
     - 16
     - 22
   * - Power (mW)
     - not recorded
     - 135.4
