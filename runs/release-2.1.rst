Release 2.1
===========

Release 2.1 is the 1.2 GHz grade of release 2.0 with three faults at the top's ports repaired, laid out
again. The repairs are patches in ``grade/`` that ``make grade-tree`` applies to a copy of release 1.1's
patched sources, so releases 1.0, 1.1 and 2.0 keep their own sources. Release 2.0's layout builds at commit
``27c393e`` with its own make targets. The partition's RTL did not change, and every grade run below
rebuilt it byte for byte as run G9 (``build/bank1200/final.def`` compared with ``cmp``).

Faults and their cases
----------------------

Each case was run on the old and the repaired sources in the simulator before the layout runs. Each fails on
the old sources and passes on the repaired ones.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and repair
     - Case and its failure on the old sources
   * - a core reset that one ``clk`` edge samples
     - the synchronizer passed the pulse through its three stages as one low cycle each, so its early
       output was high again at the fourth edge, at which the third stage resets the ports. The early output
       is now low while the second or the third stage is low, from a copy of the third stage.
     - resets: a one-edge pulse in traffic on all three ports. ``host0 req_ready high 2 edges after the reset
       release, 4 after the assertion``, on every port
   * - an APB reset that one ``apb_pclk`` edge samples
     - the slave reset from the third stage and kept the abandoned transfer's waiting state for three edges,
       so its acknowledge completed the next transfer with no wait state and no effect. The slave now resets
       from the early output.
     - resets: a write or a read of CLEAR_FIRST waiting 0 to 3 cycles, then a write or a read of WEIGHTS.
       ``apb read of 008: expected 00000456 ..., seen 00000123`` and ``expected 00000123 ..., seen
       00001110``
   * - the window check of a waiting host request
     - the port looked up the windows on its register's head every cycle, so a held request was checked
       against the table as it was when it left. Each request's outcome is now taken in the cycle after it
       is accepted and kept with it in the port register.
     - windows: two requests wait in host 0's port register behind a full path while a window is disabled,
       enabled or moved. The waiting read through the disabled window is answered denied, the read into
       the enabled window is answered, and the waiting writes land at the new target (10 failures)

The bench's reset rule also changed. It judged the ports from the fifth edge after a released reset and
failed an acceptance at edges 2 and 3, which the interface allows. It now judges them from the fourth edge
after every assertion.

Layout runs
-----------

G17 laid out the repaired sources with release 2.0's scripts. The flow's ECO ended at -24.6 ps (its figures
count the inputs 25 ps late), all of it on the fetch output buffer. Timed again with the grade's constraints
on the flow's extraction, the top showed two more misses that the flow had not seen:

.. code-block:: text

   GROUP fetch output -39.481445 fetch_rsp_rdata[122]
   GROUP host0 output -15.005187 host0_req_ready

``host0_req_ready`` started at the third reset stage, which drives every reset of the core, so the new
early output hung on its buffer tree (release 2.0's layout had +50.9 ps there). The fetch outputs were
missed because the routed database kept the reference register that the flow chose on the placed tree, about
35 ps after the routed mean, so the ECO saw the outputs that much easier than sign-off does. For G18 the
early output took a copy of the third stage, and the grade's ECO hook reads the constraints again before
it repairs.

G18 gave +8.1 ps of setup and +10.1 ps of hold in sign-off, and ``host0_req_ready`` +42.7 ps. Its full
sign-off passed every check but ``levels``, because the partition's GDS had been written again after the
partition's own sign-off. The flat check, now with hold at the slow corner and setup at the fast one, met
both new runs but missed func setup at the slow corner:

.. code-block:: text

   FAIL flat func slow setup: WNS -12.5 ps, TNS -210.8 ps
   | func | slow | hold | 34.1 | 0.0 | 5792 | 0 | 46.2 ps at u_bank4/cfg_clear_first[8] |
   | func | fast | setup | 99.9 | 0.0 | 5904 | 0 | 172.4 ps at u_bank0/rsp_data[120] |

The miss ran from ``fetch_rsp_ready`` through a buffer, an inverter, an AND with the head's idle state and
a second inverter into the buffer tree that fans the input out to the 149 registers of the fetch output
buffer. The head registers launch the response outputs too, which kept 19.0 ps, so more useful skew could
not pay for it. For G19 each register of the output buffer takes one of two next values computed ahead of
``rsp_ready``, with the idle case folded into the value for ``rsp_ready`` low, so the input only selects.
A proof that matched the registers by name showed the old and new next-state functions equal (1,312
``$equiv`` cells proven, none unproven).

.. list-table::
   :header-rows: 1

   * - Figure
     - G17
     - G18
     - G19
   * - flow ECO, setup (with the 25 ps input margin)
     - -24.6 ps
     - -8.8 ps
     - +23.1 ps
   * - sign-off, setup and hold of ``cmb_top_1200mhz``
     - not run
     - +8.1 ps, +10.1 ps
     - +29.6 ps, +12.9 ps
   * - flat func setup at the slow corner
     - not run
     - -12.5 ps
     - +20.5 ps
   * - flat hold at the slow corner, setup at the fast corner
     - not run
     - +34.1 ps, +99.9 ps
     - +34.1 ps, +113.3 ps

Release run (run G20)
---------------------

The release run was one ``make signoff-1200 THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone
of commit ``40dcae9`` with an empty build folder and an empty home folder, with the lock folder beside the
clone. It made the grade's copy of the sources, synthesized and laid out both grade levels to GDS, ran the
sign-off command on both configurations, every own check on the grade, the hand-off views and their
constraint check, and ended with exit 0 after 77 minutes. Both final DEFs are byte for byte those of the
working build (partition of run G9, top of run G19). The record option wrote the top's new figures to
``runs/signoff.csv``; the partition's are unchanged.

.. code-block:: text

   figures: ... cell_area_um2=3628.4 ... power_mw=26.729 period_ns=0.833 setup_slack_ns=0.036575 hold_slack_ns=0.011956
   SIGNOFF PASS cmb_bank_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8312.2 ... power_mw=223.36 period_ns=0.833 setup_slack_ns=0.029572 hold_slack_ns=0.012914
   SIGNOFF PASS cmb_top_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the grade, the flat timing with its four runs in each mode:

.. code-block:: text

   PASS fourstate: 2 of 2 levels pass
   PASS clock gates: 2 of 2 runs with every gated clock rising only with clk (release 2.0)
   PASS scan cmb_top: 132 of 132 chains shift as stitched
   PASS slvt overall: 35523 of 219783 cells, 16.2% (at most 28%)
   | func | slow | setup | 20.5 | 0.0 | 5904 | 0 | 43.6 ps at u_bank0/req1_valid |
   | func | fast | hold | 12.0 | 0.0 | 5792 | 0 | 4.4 ps at u_bank5/req0_wdata[5] |
   | func | slow | hold | 34.1 | 0.0 | 5792 | 0 | 40.7 ps at u_bank4/req0_wdata[10] |
   | func | fast | setup | 113.3 | 0.0 | 5904 | 0 | 173.3 ps at u_bank6/rsp_data[52] |
   | shift | slow | setup | 682.9 | 0.0 | 5904 | 0 | 336.0 ps at u_bank3/scan_in[0] |
   | shift | fast | hold | 12.0 | 0.0 | 5904 | 0 | 4.4 ps at u_bank5/req0_wdata[5] |
   | shift | slow | hold | 34.1 | 0.0 | 5904 | 0 | 40.7 ps at u_bank4/req0_wdata[10] |
   | shift | fast | setup | 849.5 | 0.0 | 5904 | 0 | 638.0 ps at u_bank3/scan_in[0] |
   PASS flat: 8 of 8 runs timed, 0 misses
   PASS ir rail VSS: partition 0.442% + top 1.813% = 2.255% (at most 3%)
   PASS check-own: 8 checks

The clock gate check names its release 2.0 because the grade's own checks share that setting; it ran on
release 2.1's sources. The hand-off built 48 views (the flat reports now come in four runs a mode) and its
constraint check timed every run clean:

.. code-block:: text

   PASS handoff cmb_top func slow setup: own WNS 29.57 ps TNS 0.00 ps, hand-off WNS 29.57 ps TNS 0.00 ps
   PASS handoff: 8 of 8 runs timed, 0 with the two sets more than 0.1 ps apart, 0 with a negative WNS, 0 not timed

``signoff run --release`` then ran on both configurations in the same clone, each with an output folder of
its own, and compared both with the figures just recorded:

.. code-block:: text

   SIGNOFF PASS cmb_bank_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The function figures of the release: coverage of the top 809 of 809 lines and 330 of 331 branches, of the
partition 290 of 290 and 108 of 108; mutants of the top 29 of 30 and 20 of 20 (survivor 10, as before), of
the partition 30 of 30 and 20 of 20.

.. list-table:: Release 2.0 (run G16) against release 2.1 (run G20)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - top setup, hold (sign-off)
     - +12.3 ps, +18.0 ps
     - +29.6 ps, +12.9 ps
   * - flat func setup at SS, hold at FF
     - +5.8 ps, +12.0 ps
     - +20.5 ps, +12.0 ps
   * - flat hold at SS, setup at FF
     - not run
     - +34.1 ps, +113.3 ps
   * - top cell area
     - 7,725.8 um2
     - 8,312.2 um2
   * - top SLVT share
     - 25.3%
     - 25.0%
   * - top port registers from their mean (SS)
     - 26.9 ps
     - 27.3 ps
   * - power at the workload (estimate)
     - 223.1 mW
     - 223.4 mW

Flat runs of releases 1.0 and 1.1 (run X)
-----------------------------------------

The flat check now also times hold at the slow corner and setup at the fast corner, so releases 1.0 and 1.1
were built again in the working build (``make bank-gds bank-views top-layout top-views``, then release 1.1's
changes on those databases) and signed off with ``make signoff-bank``, ``signoff-top``,
``signoff-bank-eco11`` and ``signoff-top-eco11``. All four gave SIGNOFF PASS with their ``record`` check
comparing every figure with ``runs/signoff.csv``, so the rebuilds equal runs O and T. A first try of the
release 1.1 top ran beside the release run's top and lost a routing tile to the machine's memory limit; it
was stopped and run again alone. The flat check then gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - func setup at SS, hold at FF
     - +0.5 ps, +10.1 ps
     - +11.4 ps, +10.1 ps
   * - func hold at SS, setup at FF
     - +25.2 ps, +198.2 ps
     - +25.5 ps, +192.2 ps
   * - shift setup at SS and FF, hold at FF and SS
     - +713.9, +860.7, +10.1, +25.2 ps
     - +713.9, +860.7, +10.1, +25.5 ps
   * - worst partition pin
     - +4.6 ps (``u_bank6/scan_in[6]``, shift hold at FF)
     - +4.8 ps (the same pin)

Neither release's hand-off was built again, so their handed-over flat reports still hold two runs a mode.
