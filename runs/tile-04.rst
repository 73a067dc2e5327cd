tile-04: the tile of the clean rebuild
======================================

A clean clone of commit ``b21a09f``, with ``build/`` linked to an empty folder,
was built by ``make signoff SIGNOFF_FLAGS=--record``, which took the tile from
RTL to GDS and its views in about four minutes and then gave it a whole sign-off
run. It ended ``SIGNOFF PASS sae_tile: 26 passed``
(``reports/sae_tile_signoff.txt``). The ``lock`` check reads N/A in that run,
because the clone stood outside the project's usual folder and found no
locked copy to compare. ``signoff lock`` passes in the project's own checkout.

The sign-off runs that ``make signoff`` started inherited ``SCAN_EN_FREE=1``
from make's environment, which the flow's stages use, so they timed ``scan_en``
free with its multicycle paths where sign-off's modes hold it by case analysis.
They passed, but their exception and endpoint counts (2 exceptions, 20,966
timed endpoints) differed from those of a run started outside make (1 and
14,158), so the first release run failed ``record``. The Makefile now starts
sign-off without that variable (commit ``d03ebb6``), and a whole run on the same
build, started outside make with ``--record`` (``signoff run
signoff/sae_tile.toml -D build=build -j 8 --record``), ended ``SIGNOFF PASS
sae_tile: 27 passed`` with the same slack, drop and power. Its record, which
also holds the bench's new window release margin, is the one committed.

The tile's flow changed in two ways since tile-03. Every timed stage reads its
constraints after the wires are estimated or extracted, so the port budgets'
reference register is picked on real wires, as sign-off picks it. The routed
stages extract through a SPEF file in place of the layout tool's own hand-over,
which gives the same figures. Neither changed placement, so the placed
utilization stayed at 58.2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-03
     - tile-04
   * - Setup slack at SS (ps)
     - +60.1
     - +49.6
   * - Hold slack at FF (ps)
     - +6.7
     - +5.7
   * - Clock latency, skew at SS (ps)
     - 181, 7
     - 182, 8
   * - Static drop (%)
     - 0.49
     - 0.50
   * - Power (mW)
     - 4.20
     - 4.17
   * - Placed cells
     - 13,645
     - 13,563
   * - Utilization at placement, routed
     - 58.2%, 61.3%
     - 58.2%, 61.2%

The project's utilization check now judges the placed tile, where the floorplan
sets the 58%, and passes at 58.2%. The routed figure is reported beside it.

The release run on the same build (``signoff run signoff/sae_tile.toml -D
build=build -j 8 --release``, from commit ``649b2da``) ended ``SIGNOFF PASS
sae_tile: 28 passed`` (``reports/sae_tile_release.txt``).
