Clock tree and hold repair of the partition
===========================================

The first clock tree run (``make bank-cts``) built the tree for the registers alone, with the SRAM clock
pins hung back on it afterwards, and then repaired setup and hold at the slow and fast corners with
10 ps margins.

What failed
-----------

Hold repair found 5,315 endpoints under the hold margin after the tree, and stopped at its own buffer cap
after inserting 3,491 buffers. The log lines stand in ``tools/log_excerpts.rst``.

Global routing then added 1,500 more hold buffers, so 5,081 buffers (4,570 of them HB1xp67) held the
partition's hold, more than a third of its cells. Freeing the HB delay cells for hold repair, in synthesis
and layout alike, did not lower the count (3,581 at the tree), and synthesis then used 14 of them, so
the delay cells are now freed for the layout alone.

Diagnosis
---------

The hold buffers were traced back to their first driver on the routed database: 4,221 hung behind a
flop, 616 behind logic and 244 behind a port. With the buffers taken out, the failing hold checks were
1,489 from a port to a data input, 14 from ``scan_in`` to a scan input, 220 from a flop to a scan input
and 11 others at the slow corner alone, and most of the rest were scan inputs under the 10 ps margin.
A scan input holds for about 0 ps and the flop's output comes some 35 ps after the clock at the fast
corner, so two neighbours on one leaf buffer meet hold with about 15 ps to spare. The chains had been
stitched by location before the tree existed, so neighbours on a chain often hung on different leaf
buffers, and the 15 to 20 ps of skew between leaves broke that margin.

The port inputs fail because their minimum input delay is 0 against the register nearest the mean clock
arrival, while the capturing registers lie up to 20 ps later and the 5% derates open another 30 ps on
a 300 ps tree. That is the specification's budget, so those paths keep their hold buffers.

Fix
---

After the tree is built, each chain keeps its flops, but the flops of one leaf buffer now follow one
another, in the order in which the leaf first appears along the chain. Each chain runs over 54 to 161
leaves. Of the 2,470 hold checks left under the margin, 1,725 run from a port to a data input and 716
from a flop to a scan input, mostly where the chain passes from one leaf to the next.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stitched by location
     - Ordered by leaf
   * - hold checks under the margin after the tree
     - 5,074
     - 2,470
   * - hold buffers at the tree
     - 3,541
     - 1,244
   * - hold buffers at global routing
     - 1,245
     - 796
   * - worst setup slack at global routing
     - +25.2 ps
     - +40.5 ps
   * - standard-cell area after global routing
     - 3,718 um2
     - 3,542 um2

Both runs routed with no violation left after detailed routing.

What was not right
------------------

The sign-off run on that layout found the routed netlist unequal to the synthesized one
(``epoch_zero[3]``, ``rsp_data[126]`` and four registers), and the netlist simulations failed on
``rsp_data[126]``. The reordering script had moved the last flop's path to ``scan_out`` by moving the
first buffer on it, and on some chains that buffer also fed the flop's function. The script now leaves
the old path alone, drives each ``scan_out`` through a buffer of its own and removes only the buffers
that are left driving nothing. The script alone, applied to the placed database after a tree, was proved
equal to the RTL, where the first version was not.
