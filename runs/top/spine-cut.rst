Top spine cut and congestion
============================

These runs took the top from synthesis to global route to find why the spine
overflowed. The partition was a stand-in abstract of the real pin list (105 x
115 um, inputs set up 570 ps before the edge, outputs 400 ps after it, which are
the specification's budgets), until the runs marked *views*, which use the
partition's own abstract and timing views. Global route keeps a quarter of every
layer from M2 to M7 for the detailed router. The route report counts the nets that
cross the spine 2 um north and south of the middle channel and halfway up rows 2
and 3. Its usable tracks are 75% of the vertical tracks on M3, M5 and M7.

Return combines kept as modules
-------------------------------

Synthesis flattened the return combine, so each port's AND-OR tree mixed the
banks of both halves and its cells lay on both sides of the centre. Synthesis now
keeps ``cmb_half_combine`` and ``cmb_half_stage`` as modules in place, and the
floorplan gives each half's three stages and three combines a region of the full
spine width. The placer closes a region to every other cell, so each region is
sized to its own cells at 90% of the placement density (about 24 um tall).

The cut did not fall with the regions. The report names what crosses the north
cut once every buffer chain is traced to its source and loads (run *trial 56*
below):

.. list-table::
   :header-rows: 1

   * - Nets across the north cut
     - Count
     - Plan
   * - port registers to the far half's stages
     - 507
     - 510
   * - one combined return bus per port
     - 420
     - 420
   * - partition control and configuration
     - 219
     - 170
   * - fetch response pins (their channel lies 2 um from the cut)
     - 123
     -
   * - window tables to their compare logic
     - 71
     -
   * - fetch and APB input pins
     - 41
     -
   * - other nets
     - 273
     -
   * - total
     - 1,655
     - 1,100

Exactly one combined bus per port crosses the centre, and the request buses are as
planned. The rest comes from the middle channel's own ports, the configuration
buses and scattered control.

Cause of the overflow
---------------------

The centre is not the spine's worst cut. Each half stage broadcasts its 170 wires
to both rows of its half, so those 510 wires span the half wherever the stage
stands. One row's return buses (280 wires) run past the other row to reach the
combines, and the other half's ports pass through as well. Rows 2 and 3 therefore
carry 1,800 to 2,100 nets against 1,925 usable tracks in a 40 um spine. Wherever
cells gather on top of that traffic, the route overflows. The regions made this
worse, because they pack about 3,500 cells into a band of the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Regions
     - North / south cut
     - Row 2 / row 3
     - Overflow (tracks)
     - Global route WNS / TNS (ps)
   * - before (flat synthesis, 12 partition chains)
     - 40
     - none
     - 1,663 / 1,763
     -
     - 159
     - +27.8 / 0
   * - hierarchy kept
     - 40
     - none
     - 1,705 / 1,637
     -
     - 8,508
     - -131.6 / -651
   * - regions at the row channels
     - 40
     - 29 um
     - 1,720 / 1,631
     -
     - 26,829
     - -138.2 / -3,522
   * - regions at the inner ends
     - 40
     - 29 um
     - 1,715 / 1,971
     - 1,734 / 1,874 (y 320 / 180)
     - 30,466
     - -339.4 / -10,942
   * - inner ends, density 0.30
     - 40
     - 48 um
     -
     -
     - 36,468
     - -276.5 / -13,344
   * - trial 56
     - 56
     - 21 um
     - 1,655 / 1,612
     - 1,459 / 1,903
     - 62
     - +13.2 / 0
   * - views, scan, 40 um
     - 40
     - 24 um
     - 1,912 / 2,018
     - 2,085 / 1,999
     - 51,387
     - -219.1 / -26,341
   * - views, scan, 56 um
     - 56
     - 24 um
     - 1,962 / 1,756
     - 1,800 / 2,007
     - 256
     - -22.6 / -361

The same netlist, scan chains and partition views overflow by 51,387 tracks in a
40 um spine and by 256 in a 56 um spine, and the global route's setup slack goes
from -219 ps to -23 ps. At 56 um the worst cut (row 3, 2,007 nets) uses 74% of its
usable tracks. The specification sizes the spine by the centre cut alone (about
1,100 wires, 29 um of tracks), so it must count the row cuts as well. With the
specification's 38 usable tracks per um, 2,100 wires need 55 um, and the
floorplan generator takes ``--spine-width 56`` for that. The die is then 264 x
497 um, still about 1:2. The generator's default stays at the specification's 40
um until the specification changes.

How to repeat
-------------

.. code-block:: sh

   make top-synth top-floorplan top-place top-route top-report TOP_FLOORPLAN_ARGS="--spine-width 56"

The report is ``build/top/route/spine_cut.txt`` with the congestion map
``spine_cut.png``. Overflow in the table is the report's sum of tracks over the
adjusted capacity. The rows before *views* were not timed at the fast corner.
