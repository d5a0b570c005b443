Outline at 2:1, spare cells and the ECO stage
=============================================

The first full pass signed off both levels on a die of 264.2 x 497.1 um, 1.88 to 1 against the 2 to 1 that
the slot asks for, because the partition's floorplan generator still sized the partition for a 40 um spine
while the top's generator built a 56 um one (design review DR-17). This record covers the runs that moved
both levels to the 2:1 outline, added the spare cells and the ECO stage, and closed timing again. Each top
run is ``make top-layout TOP_THREADS=8``, and each partition run ``make bank-views bank-gds THREADS=8``.

Outline
-------

Both generators now take the spine width, channel height, margins and aspect from ``flow/common/outline.py``.
For a die twice as tall as it is wide, 4H + 3c + 2m = 2(2W + s) gives H = W + 18 um, and the partition's
generator sizes its core from that and the synthesized area at 56%::

   floorplan: 13737 cells, 6195 flops, 3136.3 um2 with scan flops, 4 macros
   floorplan: die 100.278 x 118.530 um, core 98.118 x 116.370 um, placeable 5605.1 um2, utilization 56.0%
   floorplan: 754 pins on the east edge, one each 0.151 um, M4 and M6 in turn

The review of the change (design review, DR-25 to DR-29) found the die 14 um2 under its area goal with no
check, and the channel between rows 2 and 3 built 10.11 um high because the placer moved the partitions to
the 0.192 um step of their pin tracks. The partitions now stand on that step, and the top's generator fails
an outline over 132,000 um2 or off 2:1 by more than 2%::

   floorplan: partition 100.278 x 118.530 um, die 256.608 x 514.080 um, 131917 um2, aspect 2.003
   floorplan: spine 56.052 um wide, channels 9.918, 9.918, 9.918 um

The same generator on the first pass's partition (104.058 x 114.210 um) stops with ``the die misses the
outline goal of 132000 um2 and 2:1 within 2%`` (aspect 1.880), and ``make check-outline`` fails on that die
(``tests/cases/checks/outline_first_pass.def``).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (flow)
     - Hold (flow)
     - Other
   * - placement
     - +53.0 ps
     - 
     - 59% (the flow's figure, cells and macros over the core)
   * - global route
     - +21.3 ps
     - 
     - overflow 1 track, 62.9% before detailed placement
   * - routed, extracted
     - +42.4 ps
     - +10.2 ps
     - no router violation
   * - ECO
     - +42.2 ps
     - +10.3 ps
     - nothing to repair: 0 cells added or resized, 0 nets rerouted

The spare cells took 37 clusters (296 cells, 33.4 um2, 1.00% of the cell area). The partition's whole
sign-off run on this layout gave SIGNOFF PASS with 29 checks, setup +45.7 ps and hold +8.4 ps.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree (flow)
     - Global route
     - Routed, extracted
     - After the ECO
   * - H
     - 2:1 outline, spare cells, ECO stage with 40 ps setup and 25 ps hold margins
     - -77.2 ps
     - -125.1 ps, overflow 1,131
     - -64.2 ps, TNS -759 ps
     - -46.5 ps, TNS -503 ps (57 cells added, 20 resized, 174 nets rerouted)
   * - I
     - run H with a make variable meant to let repair spend more area
     - -77.2 ps
     - 
     - -64.2 ps
     - stopped: every figure equal to run H's
   * - J
     - repair allowed to spend the spine's free area on slack in every stage (``tools/top_settings.tcl``)
     - +24.1 ps
     - +2.4 ps, overflow 650
     - +7.8 ps, hold +10.3 ps
     - +27.0 ps, hold +25.1 ps (1,780 cells added, 172 resized, 7,265 nets rerouted)
   * - K
     - run J's ECO again, keeping every round that gains
     - 
     - 
     - +7.8 ps
     - +27.2 ps, hold +25.1 ps (1,787 added, 187 resized, 7,505 rerouted)
   * - L
     - run J with the partition's mean arrival measured with the clock port's driver (334.7 ps)
     - -40.0 ps, TNS -136 ps
     - -67.2 ps
     - -36.9 ps, TNS -493 ps, hold -11.5 ps
     - stopped in the ECO
   * - M
     - run J with the core inputs timed 40 ps later than their budgets in every stage
     - +14.3 ps
     - -5.5 ps, overflow 650
     - +20.8 ps, hold +9.0 ps
     - -7.8 ps, TNS -18.6 ps, hold +25.0 ps (499 cells added, 87 resized, 4,779 nets rerouted)

Run H missed on three groups of paths. The worst ran from host 1's port register through the window match
to the enable of the clones of its stage clock gate: the port register sits behind its own clock gate and
was clocked at 840 ps, the clone at 626 ps, and the gate's enable setup took 111 ps::

   u_host1_port.u_port_register.out_data[159]$_DFF_P_/CLK    840.7
   clone_5_u_host1_port_u_stage_gate_u_cell/ENA             1631.5 arrival, 1506.4 required, -125.1

The others were the fetch port's output buffer (from ``fetch_rsp_ready``, -35.4 ps) and two window table
registers (-16.4 ps). After the tree, repair had stopped at -77 ps with three and a half times the top's cell
area free in the spine and reported that further steps gained less than they cost, at 1.4% of area for 1% of
the period. The spine's size is set by its wires, so area there costs little. Run I passed the setting as a
make variable, which the repair never read, and its figures equalled run H's to the last digit. Run J set
it in every stage through the flow's wire-value file (``tools/top_settings.tcl``), and the tree stage ended
at +24.1 ps.

The top's whole sign-off run on run J's layout passed every check but the record of the figures (setup
+9.4 ps, hold +24.1 ps, drop 1.51%, 185.7 mW, 134,993 cells over all levels). Flat timing of both levels then
missed setup by 5.3 ps on three input paths (``host0_rsp_ready`` into host 0's output buffer, the fetch
port register, the fetch output buffer)::

   clock network delay (propagated)   677.4   (reference of the port budgets, flat)
   input external delay               400.0
   gen_response[0].u_output.rsp_response[6]  clocked at 550.5, slack -5.3

In the top alone the same reference, the mean over the top's own registers, lay at 599 ps, so the flat
reference counted the inputs 78 ps later. The partitions' registers outnumber the top's six to one, and they
arrived later in the flat run than the budget view had promised the top's tree: the view's insertion delay
(308.3 ps) was measured without the clock port's driving cell, which sign-off and flat timing include
(333.7 ps in the partition's sign-off). Run L measured the partition's mean in a session of its own with
the full constraints, 334.7 ps at the slow corner.

Run L took the corrected mean into the budget view. The top's tree then kept its registers later to meet
the partitions' later registers, and its latency rose from 408 to 736 ps (run J) to 592 to 981 ps, with
183 ps between registers. Setup after the tree fell to -40 ps on host 0's stage gate clones, and the routed
layout missed by 37 ps with hold at -11.5 ps, so the run was stopped and the view went back to the mean
without the driver. Run K kept every round of the ECO that gained and ended 0.2 ps better than run J, so the
ECO stayed as it was, and the clean run below repeats run J.

Run M went the other way. The flat reference lay 29 ps after the top's own mean in run J (the partitions'
registers averaged 632.5 ps against the top's 599.1 ps, mid-way between early and late), so the top's layout
now times the host and fetch inputs 40 ps later than their budgets in every stage (``TOP_INPUT_MARGIN`` in
``flow/top/config.mk``, read by ``constraints/cmb_top_func.sdc``). Sign-off, the views, flat timing and the
hand-off leave it unset. Run M's figures above include the margin, and its ECO ended 7.8 ps short of it on
the fetch port's output buffer, after hold repair took the routed hold from +9.0 to +25.0 ps on the same
input paths. The sign-off parasitics of run M then gave flat timing that met::

   | func | slow | setup | 0.5 | 0.0 | 5904 | 0 | 52.1 ps at u_bank7/req1_valid |
   | func | fast | hold | 10.1 | 0.0 | 5792 | 0 | 11.3 ps at u_bank5/cfg_clear_last[8] |
   | shift | slow | setup | 713.9 | 0.0 | 5904 | 0 | 310.9 ps at u_bank2/scan_in[1] |
   | shift | fast | hold | 10.1 | 0.0 | 5904 | 0 | 4.6 ps at u_bank6/scan_in[6] |
   PASS flat: 4 of 4 runs timed, 0 misses

Flat setup holds by 0.5 ps only. The margin is the flat reference's offset with 11 ps to spare, and the ECO
could not reach it because the same input paths carry the hold margin.


Clean run N
-----------

Run N is ``make signoff SIGNOFF_ARGS=--record THREADS=8 TOP_THREADS=8`` in a fresh clone of commit
``d358e89`` with an empty build folder. It built both levels from synthesis to GDS, the ECOs included, ran
the partition's sign-off during the top's layout, then the top's sign-off, the project's own checks, the
hand-off and the hand-off constraint check. Its layouts equal runs H (partition) and M (top) stage for stage,
at the same thread counts. Every part passed::

   SIGNOFF PASS cmb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan cmb_top: 132 of 132 chains shift as stitched
   PASS fourstate: 2 of 2 levels pass
   PASS slvt overall: 0 of 215751 cells, 0.0% (at most 28%)
   PASS ir rail VDD: partition 0.321% + top 1.288% = 1.609% (at most 3%)
   PASS ir rail VSS: partition 0.369% + top 1.513% = 1.882% (at most 3%)
   PASS flat: 4 of 4 runs timed, 0 misses
   PASS outline
   PASS check-own: 7 checks
   PASS handoff: 8 of 8 runs compared within 0.1 ps, 0 misses

The record check was not compared, because the run wrote its figures to ``runs/signoff.csv``
(``--record``), where the outline, cell area and slack had moved. The partition's ECO changed nothing, and the
top's added 499 cells, resized 87 and rerouted 4,779 nets (``build/top/eco/changes.txt``). After run N, the
partition's release run (``signoff run signoff/cmb_bank.toml --release``, same clone and commit) gave
``SIGNOFF PASS cmb_bank: 29 passed``. The top's release run was started but stopped before its end, so it
gave no verdict. Run O later repeated the whole run with both release runs on one commit (run record
*Release 1.0*).

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass (runs G and the partition's sign-off)
     - Run N
   * - die of ``cmb_top``
     - 264.17 x 497.07 um, 131,310 um2, 1.88 to 1
     - 256.61 x 514.08 um, 131,917 um2, 2.003 to 1
   * - partition
     - 104.06 x 114.21 um, 11,884 um2
     - 100.28 x 118.53 um, 11,886 um2
   * - partition setup and hold (sign-off)
     - +36.0 ps, +9.4 ps
     - +45.7 ps, +8.4 ps
   * - top setup and hold (sign-off)
     - +27.2 ps, +24.0 ps
     - +29.9 ps, +20.1 ps
   * - flat setup and hold, ``func``
     - +11.2 ps, +10.3 ps
     - +0.5 ps, +10.1 ps
   * - static drop, top (VDD, VSS)
     - 1.35%, 1.18%
     - 1.29%, 1.51%
   * - power, workload run
     - 185.2 mW
     - 185.6 mW
   * - cells over all levels (logic, as placed)
     - 
     - 134,993 and 215,751

The hand-off check timed the top with the flow's own parasitics (``6_final.spef``, which ``make handoff``
hands over), and both constraint sets read -9.2 ps there on ``fetch_rsp_rdata[114]``, where sign-off's
extraction reads the top's worst setup at +29.9 ps. The hand-off therefore carries a SPEF that times the top
worse than sign-off does, which was not resolved in this run.
