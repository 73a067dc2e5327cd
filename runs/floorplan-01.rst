floorplan-01: the narrower engine
=================================

The specification's floorplan section derives a narrower engine from a tile
of 820 sites (44.28 um) with a pin on every M5 track and every second M3
track, 308 rows tall at 58%, in an outline of 393.984 x 262.44 um (103,397 um2
against 126,508 um2) with a spine of 74.5 um. The attempt was built from the
RTL of release 1.3 at commit ``7151857`` (the tile's 58% floorplan,
the bands as wide as their cells need at 57% and the SRAMs on a 10.8 um step)
in a separate build folder, through the tile's whole flow and the engine's
global route. The tile's settings differed from the kept ones in
``tile_sites`` (820), ``pin_track_step`` (``{M3 2 M5 1}``), and in the pin
loop of the tile's floorplan, which placed each pin with ``-pin_size`` 0.256 um
deep (0.018 um wide on M3, 0.024 um on M5) at slot index ``i * slots / pins``,
so that the spare slots fell evenly between the pins. Release 1.2.1's outline, with the tile at
58% by its height alone, was built beside it from the same RTL.

The narrower tile is sound. It placed at 58.1% with 52.2 ps of setup slack
at SS, global routing left one gcell edge one track over its adjusted
capacity with free tracks beside it (release 1.2.1's tile left seven), and
detailed routing ended with no violations, so pins on neighbouring M5 tracks
can be reached from inside the tile.

The narrower engine does not route. It placed with 59.6 ps of setup slack and
reached 1.0 ps after the clock tree, but global routing stopped with
congestion::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing can
    fill, up to 191% near (228.0, 86.6) um. With 28752 tracks over 115% and
    10744 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The worst gcells run along the west edge of the west group-bus band
(x = 191.5 um, y = 103 to 117 um), where 18 to 24 horizontal wires meet 4 to
11 tracks, and along the south tile row's pin edge east of the centre, where
the weight stream and the broadcast buses meet the tile pins. The spine is
74.5 um tall against 119.9 um, so the east-west wires that release 1.2.1 ran
along the spine (about 2,500 at its centre) have 40% fewer tracks, and the
spine's logic is packed evenly at the placer's uniform density, because its
target of 0.35 lies below what the free area allows. The picture shows the
spine full from edge to edge.

.. image:: ../doc/images/sae_engine_narrow_placed.png

Release 1.2.1's width passes the same test: the engine placed with 63.9 ps of
slack, reached 0.9 ps after the clock tree and -2.6 ps at global route (0.26%
of the period), and global routing left no overflow. The tile at that width
placed at 57.9% with 55.7 ps of setup slack after routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 820 sites
     - 916 sites (kept)
   * - Tile die (um)
     - 44.280 x 84.24
     - 49.464 x 75.60
   * - Tile utilization at placement
     - 58.1%
     - 57.9%
   * - Tile setup slack at SS, placed (ps)
     - +52.2
     - +55.7 routed
   * - Engine die (um)
     - 393.984 x 262.44
     - 435.456 x 290.52
   * - Spine rows (um)
     - 74.5
     - 119.9
   * - Engine setup slack at SS, placed / after the tree / global route (ps)
     - +59.6 / +1.0 / not reached
     - +63.9 / +0.9 / -2.6
   * - Engine global route
     - 14% of the die over capacity, GRT-0116
     - no overflow

The specification's rule decides: the narrower outline fails global routing,
so the engine keeps 435.456 x 290.520 um and the tile reaches 58% by its
height. The narrower engine would need a taller spine, which a 3:2 outline
gives only with wider tiles, or the group bus placed differently. Neither was
tried. The tile's detailed routing at 820 sites and the engine's congestion
map were read. The engine's detailed routing, clock tree figures and IR drop
at 820 sites were not reached.
