abstract-01: the engine abstract's M7 obstruction
==================================================

The engine reserves one M7 track in three (x = 0.144 + 0.192 j um) for the
chip's global buses, and the integration notes tell you to route north-south
over the engine on them. The abstract delivered in the hand-off folder was
written with ``write_abstract_lef -bloat_occupied_layers``, which puts one
obstruction on each layer, the bounding box of every shape on it. On M7 the
engine has pins on both long edges and supply straps every 5.184 um, so that
box covered the whole engine, and a chip router reading the abstract could use
no reserved track. The floorplan check read the engine's DEF, which keeps the
reservation, and never the abstract.

Fix
---

- ``scripts/abstract_m7.py`` replaces the abstract's M7 obstruction by the
  layout's own M7 shapes: the straps, the signal wires and the M7 landings of
  the V6 and V7 vias, read from the DEF that the views are written from, with
  shapes of equal width merged along their track. The view scripts call it
  right after the abstract is written. Every other layer keeps its one box.
- ``scripts/check_floorplan.py`` reads the delivered abstract
  (``build/handoff/sae_engine.lef`` in ``make checks``) and fails on any M7
  obstruction or pin that comes within the layer's spacing (0.032 um) of a
  minimum-width wire on a reserved track. ``tests/check_floorplan_test.py``
  adds a bloated box and a wire 8 nm off its track as bad inputs.

Result
------

The layout was built again from release 1.3.2's RTL, constraints and flow,
with the new view scripts, in a development build. On its routed ``eco.odb``,
the check was run once on the abstract as release 1.3.2 writes it (the same
command) and once on the new one::

    FAIL abstract M7 reservation: 1 of 906 M7 shapes: obstruction 0.000-435.456 blocks 2268 reserved tracks
    PASS abstract M7 reservation: 49470 M7 shapes in sae_engine.lef, none within 0.032 um of a reserved track

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Abstract
     - Release 1.3.2
     - Release 1.3.3
   * - M7 obstruction rectangles
     - 1 (0 to 435.456 um, full height)
     - 48,565, from 201,197 layout shapes
   * - Reserved tracks blocked
     - 2,268 of 2,268
     - 0
   * - File size
     - 229 kB
     - 2.3 MB

The new abstract reads into OpenROAD with the kit's technology LEF (435.456 x
290.520 um, 48,565 M7 obstructions). Pins, outline and every other layer are
unchanged.

In a scratch OpenROAD run, one engine was placed from each abstract in a top
4 um taller than the engine, with one net between an M7 pin on the south edge
and one on the north edge of a reserved track (x = 192.144 um), routed on M6
to M8 by the global and the detailed router. Global routing overflowed on M7
with both abstracts, since it counts a gcell that an obstruction touches as
full, so it ran with congestion allowed. With the new abstract the detailed
router crossed the whole engine on the reserved track at x = 65.424 um with no
violation. With release 1.3.2's abstract it kept one violation from its first
iteration on::

    violation type: Short
        srcs: inst:u_engine
        bbox = (65.4720, 4.0000) - (65.5040, 294.5200) on Layer M7

Not done
--------

- The routing run above is not part of the project's checks.
- The two-engine placement check (``scripts/abut_engines.py``) still reads
  only the abstract's pins, and skips its obstructions.
