1.2 GHz grade
=============

The grade lays out release 1.1's RTL again at 833 ps in release 1.x's outline. Each run below is a whole
pass of the level named, from synthesis to the routed database with its ECO stage, at 8 threads. Setup and
hold are the flow's own figures on the final database, with the layout's input margin, unless a line names
sign-off or flat timing. Figures that include the SRAMs rest on their typical-only views and are estimates.

First pass (run G1)
-------------------

Both levels were synthesized at 833 ps from RVT, LVT and SLVT cells and placed on release 1.x's
floorplans. The partition came out smaller than release 1.x's, 3,130.0 um2 of cells with scan flops
against 3,136.3 um2 (55.8% of the same placeable area), with 869 SLVT cells of 13,779, and its outline is
held to release 1.x's. It met at every stage and gave sign-off setup +35.8 ps and hold +12.0 ps, with every
check passing but the record, which had no row yet.

The top's flow said +31.1 ps, but sign-off's timing read -123.9 ps on ``u_bank0/rsp_data[47]`` to the fetch
port's output buffer, with 1,084 endpoints missing. The cause was a setting: the top's clock tree stage
read the constraints again from ``TOP_SDC_FILE``, which release 1.0's settings name, so every stage after
the tree repaired at 1,000 ps. The grade's settings now name its own constraints there. The same run showed
the top's scan port bound (one core period) missed by 67 ps on paths that carry nothing in ``func``: a
partition's chain end travels about 300 um to the die edge. That bound stays at 1 ns, with its reason in the
constraints.

The top at 833 ps (run G2)
--------------------------

With the grade's constraints after the tree, the top ended at -111.2 ps with a TNS of -17.3 ns. The failing
ends fell into four classes, all on the fetch port or in the window tables.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Class
     - Worst (ps)
     - Ends
     - Path
   * - fetch output buffer head (``gen_response[2].u_output.rsp_response``)
     - -111.2
     - 142
     - ``fetch_rsp_ready`` through seven gates to the head register
   * - fetch port register (``u_fetch_port.u_port_register``)
     - -70.4
     - 224
     - fetch request inputs, 100 um from the east edge
   * - window offsets (``delta_value``)
     - -51.3
     - 29
     - 12-bit three-operand add behind a register write
   * - ``fetch_rsp_rdata``
     - -45.2
     - 97
     - head register to the east edge

Reading the worst path showed where the time went. The input delay counts from the mean clock arrival,
which was 695 ps at the slow corner on the late side, while the capturing register was clocked at 610 ps on
the early side. The 85 ps between them is mostly the 5% derates on a 648 ps insertion delay, because the
mean shares no part of a register's own clock path. The top's tree is that deep because it must bring its
registers level with the partitions' registers, 292 ps inside the partition.

SLVT clock trees (run G3)
-------------------------

Both trees were built from SLVT buffers (``CTS_ARGS``). The partition's mean insertion delay fell from 292
to 213 ps at the slow corner, and the partition met with +31.0 ps and +12.6 ps in the flow. Sign-off of the
partition (``cmb_bank_1200mhz``) then passed every check.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   figures: ... cell_area_um2=3653.9 ... power_mw=26.948 period_ns=0.833 setup_slack_ns=0.037807 hold_slack_ns=0.012434
   SIGNOFF PASS cmb_bank_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top improved to -79.0 ps (TNS -7.3 ns). Flat timing of both levels on the flow's extraction read
-43.3 ps, on the fetch ready path, and every partition pin but one within its budget
(``u_bank0/req1_valid`` -4.8 ps).

Synthesis at a shorter clock (run G4)
-------------------------------------

The synthesis estimate had called the ready cone and the window add met, so the top was synthesized at
773 ps and laid out at 833 ps. The netlist grew by 35 um2 and the ready cone kept its seven gates: the top
ended at -82.6 ps and flat timing at -56.5 ps, worse than G3. The setting was taken out again.

High effort in the top's layout (run G5)
----------------------------------------

The layout tool's repair was run at high effort in every stage of the top (``tools/top1200_settings.tcl``),
so that it rebuilds and places again the cones it repairs. The layout's input margin went from 40 to 10 ps,
since flat timing in G3 read the fetch inputs only 4 ps worse than the top alone. After the clock tree the
top stood at -4.4 ps (from -77.5 ps), and it ended at -9.9 ps with a TNS of -0.16 ns. Flat timing on the
flow's extraction read -1.4 ps, every partition pin within its budget (worst +46.7 ps), and hold +12.6 ps.
Sign-off's timing of the top alone read:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001703 ns (at least 0), fetch_rsp_ready to gen_response[2].u_output.rsp_response[86]$_DFFE_PP_/D; 3 of 20934 endpoints miss, by 0.002979 ns in all

The top's SLVT share rose to 27.1% (15,729 of 58,079 cells), near the limit of 28%, because the repair
buffers with SLVT cells. The partition holds 11.2% and the whole design 15.5%.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Run
     - Top setup (ps)
     - Top TNS (ns)
     - Flat setup (ps)
     - Change
   * - G2
     - -111.2
     - -17.3
     -
     - the grade's constraints after the tree
   * - G3
     - -79.0
     - -7.3
     - -43.3
     - SLVT clock trees at both levels
   * - G4
     - -82.6
     - -6.0
     - -56.5
     - synthesis at 773 ps (taken out)
   * - G5
     - -9.9
     - -0.16
     - -1.4
     - high effort in the top's layout, input margin 10 ps

Narrow-miss repair in the ECO (run G6)
--------------------------------------

The ECO stage on the routed top was given the repair's option that, at the end of a narrow miss, shortens
late nets and moves the clocks of late registers. It routed more rounds and ended at -9.7 ps in the flow,
with a TNS of -0.34 ns against G5's -0.16 ns. Flat timing read -0.9 ps and sign-off's timing -3.3 ps on 12
endpoints (against -1.7 ps on 3), so the option was taken out again.

Useful skew at the fetch output buffer (run G7)
-----------------------------------------------

Sign-off of G5 read the fetch output buffer's head registers 1.7 ps short as captures of
``fetch_rsp_ready`` and 64.9 ps early as launches of the response outputs, with the port registers 18.0 ps
from their mean of the 41.7 ps allowed. The grade's hook after the tree
(``flow/top1200/cts_finish.tcl``) therefore finds the registers that both capture ``fetch_rsp_ready`` and
drive ``fetch_rsp_rdata``, ``fetch_rsp_tag`` or ``fetch_rsp_status`` (140 of them, on 11 leaf nets) and
puts one SLVT buffer in front of their clock pins, before the repair that follows the tree. The top then
stood at +2.6 ps after the tree and ended at +11.3 ps, with hold at +14.2 ps. Flat timing on the flow's
extraction read +13.9 ps, with every partition pin within its budget (worst +17.7 ps) and hold +12.6 ps.

The ECO added 531 cells, and the top's SLVT share rose to 30.9% (19,102 of 61,768 cells), over the limit of
28%. The whole design held 16.8%.

SLVT recovery after the ECO (run G8)
------------------------------------

After the ECO's repair, the grade's recovery (``flow/top1200/slvt_recovery.tcl``) gives SLVT cells with
much setup slack their LVT twin, most slack first, until the share reaches 25%, and then puts SLVT back on
every path left under 10 ps and on the loads of its nets. Two first versions went wrong and are worth
recording. The first swapped cells with the database's own command, which the timer did not see until the
next extraction, and the clock tree's buffers were among the candidates, since a clock pin's slack is that
of the paths it launches. The top then ended at -8.7 ps with no cell put back. The recovery now swaps with
the timer's command and leaves every cell that drives a clock net or a clock pin alone. With a floor of 150
ps of slack it swapped 2,060 cells and put none back: the top ended at +11.2 ps and hold +14.2 ps, with
27.6% SLVT (17,042 of 61,768 cells).

Partition outputs at 560 ps (run G9)
------------------------------------

The second review (DR-35 in *Makiling-CMB design review*) showed that the output budget of 490 ps had been
read from the flat check's partition-side slack. The partition's outputs now leave the top 560 ps. G3's
partition reached its edge at most 240.4 ps after the mean, so it would have met that too, but the partition
was laid out again to the new budget: +33.1 ps and +12.4 ps in the flow, with a mean insertion delay of
209.9 ps. The recovery's floor went down to 60 ps, since its second pass protects every path: it swapped
6,961 cells, put 1 back, and left the top at 25.0% SLVT.

The top on the new partition ended at -22.7 ps, with the fetch output buffer's pointers and count in front
(``queue_count``, ``write_pointer``, ``read_pointer``). They capture ``fetch_rsp_ready`` as the head does, but
the skew of G7 reached only the head, so their capture clock stood 62 ps before the derated reference.

.. code-block:: text

   register                                   start            slack  skew   logic  buffer  wire  distance
   gen_response[2].u_output.queue_count       fetch_rsp_ready  -22.7  -61.9   62.5    91.1  33.8   162.3
   gen_response[2].u_output.rsp_response      fetch_rsp_ready  -20.8  -40.0   93.3    85.1  34.0   151.2

Skew on every register of the ready input (run G10)
---------------------------------------------------

The hook after the tree now clocks every register that captures ``fetch_rsp_ready`` one SLVT buffer later,
149 registers on 13 leaf nets, the head, its pointers and its count. The top stood at -5.8 ps after the tree
and ended at -1.9 ps (TNS -3.6 ps) in the flow, which times the inputs 10 ps late, with hold +13.4 ps. The
recovery swapped 4,440 cells, put 70 back, and left 25.1% SLVT (15,387 of 61,269 cells). Sign-off's timing of
the top alone passed every slack item:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 134 s

Flat timing of both levels, in the layout tool's timer on the flow's extraction, read -7.6 ps on
``fetch_rsp_rdata[116]``, whose required time there is 718.2 ps against 731.8 ps for the top alone: in this
run the mean over both levels' registers lies 13.6 ps before the top's own, so flat timing reads the top's
outputs that much worse and its inputs that much better. Every partition pin kept its budget (worst +5.2
ps), and flat hold read +12.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 14 26

   * - Run
     - Top setup, flow (ps)
     - Sign-off setup (ps)
     - Flat setup (ps)
     - Top SLVT
     - Change
   * - G5
     - -9.9
     - -1.7
     - -1.4
     - 27.1%
     - high effort in the top's layout
   * - G6
     - -9.7
     - -3.3
     - -0.9
     - 
     - narrow-miss option in the ECO (taken out)
   * - G7
     - +11.3
     - met
     - +13.9
     - 30.9%
     - one buffer of skew on the fetch head's clock
   * - G8
     - +11.2
     - 
     - 
     - 27.6%
     - SLVT recovery after the ECO
   * - G9
     - -22.7
     - 
     - 
     - 25.0%
     - partition outputs at 560 ps, laid out again
   * - G10
     - -1.9
     - met
     - -7.6
     - 25.1%
     - skew on every register of ``fetch_rsp_ready``

Fetch nets on M6 and M7 (run G11, in a build folder of its own)
---------------------------------------------------------------

The fetch port's nets cross the east channel unbuffered, about 94 ps of the ready path, and M6 has about
half of M4's resistance, so a run routed every net of a ``fetch_*`` port on M6 and M7 only. It stood at +6.2
ps after the tree, but some 300 nets on one horizontal layer through a 10 um channel did not route: the
extraction found 676 shorts and opens, and the ECO ended at -55.7 ps. The setting was taken out, and G10
stays the grade's best top.

Sign-off and own checks of G10
------------------------------

The sign-off command passed on both levels of G10, the partition as run G9 left it:

.. code-block:: text

   SIGNOFF PASS cmb_bank_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.036575 hold_slack_ns=0.011956 ... power_mw=26.729
   SIGNOFF PASS cmb_top_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.002972 hold_slack_ns=0.007733 ... power_mw=223.09 ... ir_drop_pct=1.8136

``make check-own-1200`` passed every own check but flat timing. The four-state reset run of both levels, the
shift of all 132 chains, the SLVT share (partition 12.6%, top 25.1%, overall 16.1%), the layout figures, the
IR split (2.26% per rail at most) and the outline passed. Flat timing on sign-off's extraction read:

.. code-block:: text

   FAIL flat func slow setup: WNS -12.7 ps, TNS -94.4 ps
   PASS flat func slow partition budgets: 0 of 5904 pins miss, worst 7.8 ps at u_bank6/rsp_grant[0]
   PASS flat func fast hold: WNS 12.0 ps, TNS 0.0 ps
   PASS flat shift slow setup: WNS 695.2 ps, TNS 0.0 ps
   FAIL flat shift fast partition budgets: 4 of 5904 pins miss, worst -6.7 ps at u_bank7/scan_in[9]

The func misses are the fetch port again, on both sides: ``fetch_rsp_rdata[116]`` at -12.7 ps and the
output buffer's ``write_pointer[1]`` at -6.3 ps. Flat timing counts the port budgets from the mean over both
levels' registers, which in G10 lies 13.6 ps before the top's own mean, and it takes the reference
register's early arrival for an output, where sign-off takes its late one. The head registers both capture
the ready input and launch the response outputs, so no skew closes both in flat timing. Restructuring the
output buffer, so that ``fetch_rsp_ready`` only selects between two values computed ahead of it, looked like
the lever left at this point. The shift misses are hold budgets at four partition scan inputs, driven from
the top's scan ports through one buffer.

With G10 the grade was not signed off. Three different attempts at the fetch port after G5 (skew on the
head in G7, on every register of the ready input in G10, and the fetch nets on M6 and M7 in G11) left the
flat miss. Run G12 (below) then found a cause that none of them had touched, the threshold of the flops.

``make handoff-1200`` built the grade's 40 views and their manifest, and ``make handoff-sdc-check-1200``
timed the handed-over constraints in sign-off's timer:

.. code-block:: text

   PASS handoff cmb_top func slow setup: own WNS 2.97 ps TNS 0.00 ps, hand-off WNS 2.97 ps TNS 0.00 ps
   PASS handoff: 8 of 8 runs timed, 0 with the two sets more than 0.1 ps apart, 0 with a negative WNS, 0 not timed

Not run for the grade at G10: a build from a clean clone with an empty build folder, ``signoff run
--release``, and ``make signoff-1200`` as one command (its steps were run one by one in the working build).
The release runs G13 and G16 later ran all three.

SLVT registers on the fetch port and scan hold floors (run G12)
----------------------------------------------------------------

Reading G10's flat paths again showed where the last picoseconds of the fetch port went. The worst path
started at an RVT head register:

.. code-block:: text

   467.9  467.9   clock network delay (propagated)
    95.8  563.7 v gen_response[2].u_output.rsp_response[128]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
    42.9  721.2 ^ fetch_rsp_rdata[116] (out)
          -12.7   slack (VIOLATED)

Synthesis gives every flop the first threshold named, and the layout's repair never resizes a scan flop,
so every register of the top was RVT or LVT, while the SLVT ``SDFHx1`` has about 30 ps less clock to
output and 14 ps less setup at the slow corner. The grade's hook after the tree now gives the SLVT twin to
every register on a fetch port path (494: the port register, the output buffer's head, its pointers and
its count, and the valid and ready logic), before the skew buffers of G10 go in. The SLVT recovery now
leaves flops alone, since a flop's output slack says nothing of the paths that it captures.

The four shift misses of G10 were scan inputs driven from the top's scan ports through one buffer. The
partition's view checks hold at its first scan flop, which the partition had already delayed, and allowed
the top an arrival about 65 ps before the budget. The top's layout now times the partitions at the fast
corner by a copy of that view whose ``scan_in`` hold checks stand at the mean clock arrival, 135.5 ps
(``flow/top1200/scan_hold_view.py``).

The top ended at +8.8 ps and hold +3.5 ps in the flow, with 1,565 hold buffers at global route against 984
in G10. The recovery found 33.1% SLVT before it and left 25.0% (15,633 of 62,534 cells). Flat timing on
sign-off's extraction of the top then passed in both modes:

.. code-block:: text

   PASS flat func slow setup: WNS 0.3 ps, TNS 0.0 ps
   PASS flat func slow partition budgets: 0 of 5904 pins miss, worst 29.9 ps at u_bank6/rsp_grant[2]
   PASS flat func fast hold: WNS 12.0 ps, TNS 0.0 ps
   PASS flat shift fast partition budgets: 0 of 5904 pins miss, worst 14.4 ps at u_bank4/req1_wdata[37]
   PASS flat: 4 of 4 runs timed, 0 misses

The worst flat path is now the ready input into the head (``rsp_response[4]``), 0.3 ps to spare, and the
response outputs keep more than that. The sign-off command then passed on the top, and its figures were
recorded:

.. code-block:: text

   figures: ... cell_area_um2=7843.2 ... power_mw=222.85 period_ns=0.833 setup_slack_ns=0.015147 hold_slack_ns=0.001672
   SIGNOFF PASS cmb_top_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make check-own-1200`` passed all seven own checks on G12 with the G9 partition (SLVT 12.6%, 25.0% and
16.1% overall, IR 2.26% per rail at most). Sign-off's hold at the top is +1.7 ps, from
``fetch_req_wdata[39]`` into the port register's skid entry (``skid_data[67]``), one of the registers made
SLVT.

The locked host budget of 333 ps differs from the 400 ps that the requirements give at 1.0 GHz (DR-43). The
same flat timing with the host ports at 400 ps misses by 37.6 ps on host 1's output buffer head and on
``host0_req_ready``, so G12 meets the locked figure and not the other.

Releases 1.0 and 1.1 were not rebuilt. The grade changed no file that their layout stages read: the make
rules of both levels take their new settings from variables whose defaults expand as before, so every stage
of both releases stayed up to date in the working build, and their four final DEFs (both levels of each
release) are byte for byte run T's. Their hand-off constraints are now written in sign-off's timer, which
run U checked on both releases (8 of 8 runs each).

Run G13, the first release run, repeated G9's partition and G12's top from a clean clone and gave SIGNOFF
PASS on both levels, with and without ``--release`` (run record *Release 2.0*). Run G16 superseded it
(below).

Host ports at 400 ps (runs G14 and G15)
---------------------------------------

The requirements give the host ports 400 ps outside the block, and the grade's limits 333 ps. The locked
figure is a lower bound on the constraints' delay, so constraints at 400 ps meet both. G12's layout, timed
flat at 400 ps, missed by 37.6 ps with a TNS of -1,469.0 ps. Most failing ends were the host response ready
into the output buffer's head, where the fetch port had needed the same two fixes, and the rest were
``host0_req_ready`` and ``host1_req_ready``:

.. code-block:: text

   Startpoint: host1_rsp_ready (input port clocked by clk)
   Endpoint: gen_response[1].u_output.rsp_response[31]$_DFFE_PP_
    458.5  458.5   clock network delay (propagated)
    400.0  858.5 v input external delay
    ...
     46.3 1199.2 v remap19257/Y (AO32x1_ASAP7_75t_R)
    378.2 1211.2   clock network delay (propagated)
          -37.6   slack (VIOLATED)

Run G14 timed the host ports at 400 ps in the grade's constraints. The hook after the tree gave the SLVT
twin to every register on a host or fetch port path (1,535, against 494 on the fetch port alone), and
clocked the 149 registers that capture each host's ``rsp_ready`` one buffer later, as the fetch port's.
The flow ended at +8.4 ps and hold +11.1 ps, and the recovery took the top from 29.4% to 25.0% SLVT
(14,558 of 58,235 cells). Sign-off passed every check of the top but the record (setup +10.6 ps, hold
+9.0 ps, cell area 7,453.4 um2 against the recorded 7,843.2 um2), and the host ports met 400 ps in flat
timing (worst input +9.6 ps at ``u_host1_port``'s port register, worst output +20.4 ps at
``host1_req_ready``, read from path reports of the host ports on the flat check's inputs, since the check
then gave no figure for each group of ports). Flat timing missed elsewhere, on two fetch inputs into the
port register:

.. code-block:: text

   FAIL flat func slow setup: WNS -4.3 ps, TNS -6.6 ps
   u_fetch_port.u_port_register.out_data[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1171.72 1175.99   -4.27 (VIOLATED)
   u_fetch_port.u_port_register.out_data[105]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1161.68 1164.02   -2.34 (VIOLATED)

The flow had that path at +10.8 ps. Flat timing took the inputs' reference 15.3 ps later than the top's
own mean (466.5 against 451.2 ps, late), while the layout's input margin was 10 ps, and sign-off's
extraction read the channel wire from ``fetch_req_wdata[0]`` and its two buffers 8 ps slower than the
flow's. Hold was not the bound there: the same end kept +35.4 ps at the fast corner. The grade's input
margin is now 25 ps.

Run G15 repeated G14 with that margin. The flow ended at -3.5 ps against the 25 ps input margin, which
sign-off and flat timing do not carry, and hold +10.0 ps, and the recovery took the top from 34.1% to 25.3%
SLVT (15,779 of 62,440 cells). Sign-off passed the top and was recorded, and all seven own checks passed:

.. code-block:: text

   figures: ... cell_area_um2=7725.8 ... power_mw=223.11 period_ns=0.833 setup_slack_ns=0.012343 hold_slack_ns=0.018029
   SIGNOFF PASS cmb_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func slow setup: WNS 5.8 ps, TNS 0.0 ps
   PASS flat func slow partition budgets: 0 of 5904 pins miss, worst 45.1 ps at u_bank7/rsp_grant[0]
   PASS flat func fast hold: WNS 12.0 ps, TNS 0.0 ps
   PASS flat shift fast partition budgets: 0 of 5904 pins miss, worst 17.1 ps at u_bank3/req2_wdata[105]
   PASS check-own: 7 checks

Path reports of the host ports on the same inputs gave +37.9 ps on their inputs (``u_host1_port``'s port
register) and +56.9 ps on their outputs (``host0_rsp_rdata[3]``) at 400 ps, and run V's flat check later
gave the same figures on G16's build. The worst flat path is again the fetch port's
ready into its output buffer's head (+5.8 ps), and the top's hold rose from +1.7 to +18.0 ps. Sign-off's
power reads 223.1 mW, 0.3 mW over G12's, for the SLVT port registers. The partition is G9's, unchanged.

Run G16, the release run, repeated G9's partition and G15's top from a clean clone of ``e9bf8a4`` and gave
SIGNOFF PASS on both levels, with and without ``--release`` (run record *Release 2.0*). Releases 1.0 and
1.1 stayed up to date in the working build, and their four final DEFs are still run T's.

Port figures in the flat check (run V)
--------------------------------------

The flat check now prints the worst slack of each group of the top's ports (host 0, host 1, fetch and APB,
in and out) for each mode and corner, so that the host figures above come from a committed check rather
than from path reports. Run V ran it on the final layouts of all three releases, with nothing rebuilt:
releases 1.0 and 1.1 in the working build, whose DEFs equal run T's, and release 2.0 in run G16's own build
folder, whose run gave the same figures as the working build's. Every run passed as before, with the same
WNS, TNS and partition pins. In ``func`` at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Worst setup slack
     - Release 1.0 (1,000 ps)
     - Release 1.1 (1,000 ps)
     - Release 2.0 (833 ps)
   * - host inputs (400 ps)
     - +50.6 ps (host 0)
     - +50.9 ps (host 0)
     - +37.9 ps (host 1)
   * - host outputs (400 ps)
     - +24.7 ps (host 0)
     - +35.7 ps (host 0)
     - +56.9 ps (host 0)
   * - fetch inputs (500 ps)
     - +11.5 ps
     - +11.9 ps
     - +5.8 ps
   * - fetch outputs (500 ps)
     - +0.5 ps
     - +11.4 ps
     - +15.5 ps

.. code-block:: text

   PASS flat func slow setup: WNS 5.8 ps, TNS 0.0 ps
     worst slack at the top's ports (setup):
     host0  input   190 ports  41.0 ps
     host0  output  142 ports  56.9 ps
     host1  input   190 ports  37.9 ps
     host1  output  142 ports  58.1 ps
     fetch  input   176 ports  5.8 ps
     fetch  output  142 ports  15.5 ps
   PASS flat: 4 of 4 runs timed, 0 misses

In all three releases the worst flat path is a fetch port path, an output in 1.0 and 1.1 and an input in
2.0. The grade's SLVT port registers and SLVT trees gave the outputs back what the shorter period took, and
the ready input into the output buffer's head stays the tightest path. G16's own flat check, which ran
before the port lines were added, gave the same WNS, TNS and partition pins. At the fast corner every
group keeps at least +23.4 ps of hold at the host and fetch ports in release 2.0.
