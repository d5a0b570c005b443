Sign-off and flat timing of the top
===================================

The top was rebuilt from synthesis to GDS on the RTL whose register port stays closed after a core reset
until the APB side has seen it (``make top-layout``), with the partition's signed-off views and GDS, and
signed off with ``signoff run signoff/cmb_top.toml --out build/signoff/cmb_top``. Flat timing of both
levels then ran on the two sign-off runs' netlists and parasitics (``make check-flat-timing``).

Structure of the first routed netlist
-------------------------------------

A run of the structure and crossing checks on the first routed top failed::

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": fetch_req_addr[0], ...
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[112]
   fail unlisted/func: 112 crossings with no [[crossing]] entry: scan_in[111] (asynchronous) to u_bank7.scan_in[13] (clk)

The top's scan stitch left the constant net behind ``scan_out[112]`` under the port's name, the fault that
the partition's stitch had already shown. The top's stitch now renames such nets, and the layout was rebuilt
from placement. The fetch offset's byte bits are listed as unread inputs, and the scan data into the
partitions as a crossing taken only in shift mode.

Whole run
---------

The run ended SIGNOFF FAIL with 27 checks passed and three failed: the static drop, DRC and the recorded
figures, of which the last only because the top has no recorded row yet. Setup slack is +20.9 ps and hold
+7.3 ps over both modes and all corners, with the partitions timed by their views::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.6599 % (at most 2), 39.6 mV at u_bank1 (211.977, 433.92)
           fail drop/VSS: 5.0429 % (at most 2), 35.3 mV at u_bank2 (51.975, 309.312)

That drop was measured with one feed point a bump, on the single M9 stripe nearest its centre. A bump lands
on every stripe under its pad, so ``make top-bumps`` now feeds each bump over a 16 um pad, five points
along each stripe of its net under the pad. ``signoff run signoff/cmb_top.toml --only power,ir`` then read::

   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4396 % (at most 2), 24.1 mV at u_bank0 (51.975, 433.92)
           fail drop/VSS: 3.8964 % (at most 2), 27.3 mV at u_bank4 (51.975, 185.088)

The block draws 183 mW, 177 mW of it in the eight partitions (an estimate, since the SRAMs' power is the
specification's 3 mW and 1 mW a macro). Each rail has 25 bumps, 100 um apart along each axis, and its M8
and M9 stripes are 2 um wide at 10 um. The worst points lie in the middle of the west partitions, farthest
from the bumps of their rail. The drop stays open: a denser bump array, with each rail's bumps 50 um apart,
or wider M8 and M9 stripes are the next steps, and each needs the top's grid and layout again.

DRC
---

The deck found four rules broken that stock blocks keep, all in the top's supply grid::

   fail rule/M6.W.2: 634 of 'Max. vertical width of M6 : 640nm' at (148.15, 251.50) in cmb_top, ...
   fail rule/M7.W.2: 337 of 'Max. horizontal width of M7 : 640nm' at (161.79, 239.09) in cmb_top, ...
   fail rule/V6.S.1-2-3: 5765 of 'Min. spacing between V6 : 45nm' at (162.11, 238.97) in cmb_top, ...
   fail rule/V7.M7.EN.1: 15 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   note: the deck ran on 270 of the die's 1350 windows; --seed draws others

The via arrays of the stacks from M5 to M8 and from M6 to M9 stand too close on V6, and the landing pads that
the stacks leave on M6 and M7 in the spine are wider than 0.64 um. The grid script needs a cut pitch of at
least 0.34 um on V6 and straps and landings within the width limit. This stays open with the drop, since
both change the top's grid.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - WNS (ps)
     - TNS (ps)
     - Partition pins over budget
     - Worst pin against its budget
   * - func
     - slow
     - setup
     - -0.8
     - -0.8
     - 2,159 of 5,904
     - -264.9 ps at ``u_bank6/cfg_inject_first[7]``
   * - func
     - fast
     - hold
     - -6.8
     - -43.2
     - 0 of 5,792
     - +24.3 ps at ``u_bank1/rsp_tag[5]``
   * - shift
     - slow
     - setup
     - +564.6
     - 0
     - 112 of 5,904
     - -590.6 ps at ``u_bank3/scan_in[0]``
   * - shift
     - fast
     - hold
     - -6.8
     - -43.2
     - 12 of 5,904
     - -5.6 ps at ``u_bank6/scan_in[3]``

Each level meets setup and hold alone, the top with the partition timed by its views, so flat timing is
what finds these misses. The hold misses lie inside the partitions, which met hold by 9.4 ps alone. The
input budget of 400 ps is missed mostly by the request data and byte enables that the half stages broadcast
to their four banks (about 1,550 pins) and by the configuration inputs from the register file. The paths
still meet as wholes, because the partition's queue inputs take far less than the 600 ps left inside it. In
shift the partition's own budget of 4 ns leaves nothing for the top's scan wiring, so it must grow. All of
these stay open (``signoff/pending``).

The timer also reported 1,094 drivers without parasitics in each session (``report_parasitic_annotation``
names them), so the flat figures leave those nets' wires out.
