Partition placement at a queue depth of six
===========================================

The partition was taken again from synthesis to placement after the queue depth went from four to six
entries per source and the scan chains from twelve to fourteen (``make bank-def bank-check
bank-equivalence``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Queue depth 4
     - Queue depth 6
   * - cells after synthesis
     - 12,190
     - 13,655
   * - flops
     - 5,216
     - 6,164
   * - standard-cell area with scan flops
     - 2,684 um2
     - 3,120 um2
   * - die
     - 
     - 103.95 x 114.21 um
   * - utilization of the placeable area at the start
     - 
     - 55.9%
   * - utilization after placement (the flow's figure)
     - 59.4%
     - 60.1%
   * - worst setup slack after placement
     - +56.7 ps
     - +49.5 ps
   * - total negative slack
     - 0
     - 0
   * - scan chains
     - 12
     - 14 of 440 or 441 flops
   * - partition pins
     - 750
     - 754

Synthesis estimated the slowest path (``u_clear.active`` to ``cfg_busy``) at 2 ps inside the clock.
The floorplan generator sized the core from the synthesized area, so the die grew with the netlist and
the placeable utilization stayed at the 56% target. The placed netlist was proved equal to the RTL.

Failures and fixes
------------------

The floorplan check failed on the first placement::

   FAIL scan coverage: 5283 of 6164 scan flops on a chain

The check still followed twelve chains, so the flops of chains 12 and 13 were counted as unchained.
It now follows fourteen and also compares ``SCAN_CHAINS`` and ``SCAN_CHAIN_LIMIT`` in the layout
settings with the targets. With ``SCAN_CHAINS = 12`` in a copy of the settings it reports
``FAIL scan settings: SCAN_CHAINS 12, SCAN_CHAIN_LIMIT 500``. On the placed partition every item passes.

The early sign-off run on the placed DEF had failed its constraint check on the scan port budgets
(``no [[timing.port]] gives input_ns`` for ``scan_in`` and ``scan_out``). With the scan ports added to
the functional port entries of the sign-off configuration it passes (SIGNOFF PARTIAL, every check run
passed).
