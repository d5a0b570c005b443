Release 2.0
===========

Release 2.0 is the 1.2 GHz grade: release 1.1's function laid out again at 833 ps in the same outline, on the
locked testbench. The runs that closed it are in the run record *1.2 GHz grade*. This record covers the
release run and compares the grade with release 1.1.

Release run (run G16)
---------------------

The release run was one ``make signoff-1200 THREADS=8 TOP_THREADS=8`` from a clean clone of commit
``e9bf8a4`` with an empty build folder and an empty home folder, with the lock folder beside the clone. It
made release 1.1's patched copy of the sources, synthesized and laid out both grade levels to GDS, ran the
sign-off command on both configurations, every own check on the grade, the hand-off views and their
constraint check. Both final DEFs are byte for byte those of the working build (partition of run G9, top of
run G15). The GDS files have the same sizes, and their records differ only in the dates of the library and
its cells.

.. code-block:: text

   figures: ... cell_area_um2=3628.4 ... power_mw=26.729 period_ns=0.833 setup_slack_ns=0.036575 hold_slack_ns=0.011956
   SIGNOFF PASS cmb_bank_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=7725.8 ... power_mw=223.11 period_ns=0.833 setup_slack_ns=0.012343 hold_slack_ns=0.018029
   SIGNOFF PASS cmb_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` (``record``) and the lock (``lock``). Every own
check passed on the grade:

.. code-block:: text

   PASS fourstate: 2 of 2 levels pass
   PASS scan cmb_top: 132 of 132 chains shift as stitched
   PASS slvt overall: 35395 of 218592 cells, 16.2% (at most 28%)
   PASS flat func slow setup: WNS 5.8 ps, TNS 0.0 ps
   PASS flat func fast hold: WNS 12.0 ps, TNS 0.0 ps
   PASS flat shift fast partition budgets: 0 of 5904 pins miss, worst 17.1 ps at u_bank3/req2_wdata[105]
   PASS ir rail VSS: partition 0.442% + top 1.813% = 2.255% (at most 3%)
   PASS outline
   PASS check-own: 7 checks

The hand-off built the grade's 40 views with their manifest, and its constraint check timed every run
clean, with the handed-over constraints equal to the project's:

.. code-block:: text

   handoff: build/grade/handoff/MANIFEST.tsv lists 40 views
   PASS handoff cmb_top func slow setup: own WNS 12.34 ps TNS 0.00 ps, hand-off WNS 12.34 ps TNS 0.00 ps
   PASS handoff cmb_top func fast hold: own WNS 18.03 ps TNS 0.00 ps, hand-off WNS 18.03 ps TNS 0.00 ps
   PASS handoff: 8 of 8 runs timed, 0 with the two sets more than 0.1 ps apart, 0 with a negative WNS, 0 not timed

``make signoff-1200`` ended with exit 0 after 58 minutes at 8 threads.

``signoff run --release`` then ran on both configurations in the same clone:

.. code-block:: text

   SIGNOFF PASS cmb_bank_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top_1200mhz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run G13 had released commit ``96b5819`` in the same way, with the host ports at the locked 333 ps, and
passed on both levels. It is superseded, because at the 400 ps of the requirements that top missed by
37.6 ps in flat timing (DR-43 in *Makiling-CMB design review*). Runs G14 and G15 closed the top at 400 ps
(run record *1.2 GHz grade*), and the partition did not change.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are run T's, release 2.0's run G16's. Slacks are the sign-off command's at each level
and the flat check's across both. Clock figures are the sign-off command's at the slow corner, the mean
arrival of ``clk`` at the level's registers and the spread of its registers. Power is that of the
testbench's workload run, and with the SRAMs' power count it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run T, 1,000 ps)
     - Release 2.0 (run G16, 833 ps)
   * - partition setup, hold
     - +48.0 ps, +8.4 ps
     - +36.6 ps, +12.0 ps
   * - top setup, hold (partitions by their views)
     - +29.1 ps, +20.3 ps
     - +12.3 ps, +18.0 ps
   * - flat func setup, hold
     - +11.4 ps, +10.1 ps
     - +5.8 ps, +12.0 ps
   * - flat shift setup, hold
     - +713.9 ps, +10.1 ps
     - +716.7 ps, +12.0 ps
   * - worst flat setup slack at the ports, func: host in, host out, fetch in, fetch out (run V)
     - +50.9, +35.7, +11.9, +11.4 ps
     - +37.9, +56.9, +5.8, +15.5 ps
   * - worst partition pin against its budget, flat
     - +4.8 ps (``u_bank6/scan_in[6]``, shift hold)
     - +17.1 ps (``u_bank3/req2_wdata[105]``, hold)
   * - SLVT share: partition, top, whole design
     - 0%, 0%, 0%
     - 12.6%, 25.3%, 16.2%
   * - partition: logic cells, placed cells, cell area
     - 13,820, 19,583, 3,646.5 um2
     - 13,764, 19,519, 3,628.4 um2
   * - top: logic cells, placed cells, cell area
     - 25,231, 59,211, 7,698.4 um2
     - 26,012, 62,440, 7,725.8 um2
   * - workload power: partition, top with its partitions
     - 22.3 mW, 185.6 mW
     - 26.7 mW, 223.1 mW
   * - static IR drop: partition, top
     - 0.37%, 1.51%
     - 0.44%, 1.81%
   * - static IR drop per rail, both levels: VDD, VSS
     - 1.609%, 1.882%
     - 1.932%, 2.255%
   * - clock insertion of ``clk``: partition, top
     - 333.7 ps, 625.5 ps
     - 230.2 ps, 393.4 ps
   * - clock skew: partition, top
     - 35.8 ps, 43.3 ps
     - 35.7 ps, 43.9 ps
   * - port registers from their mean: partition, top
     - 17.4 ps, 21.8 ps
     - 20.4 ps, 26.9 ps

The grade's speed came from SLVT cells rather than area. The partition's cells are 18.1 um2 smaller than
release 1.1's, and the top's are 27.4 um2 (0.4%) larger. The SLVT clock trees shortened the insertion
delays by 31% and 37%, which the derates charge to every port path. The host ports are timed at 400 ps in
both releases.

Releases 1.0 and 1.1
--------------------

The grade changes no file that release 1.0's or 1.1's layout stages read. In the working build every stage
of both releases, both levels and both changes, stayed up to date after the grade's last commit, and their
four final DEFs are byte for byte run T's. With run V, ``make bank-gds top-layout bank-eco11 top-eco11
bank1200-gds top1200-layout`` in the working build printed "up to date" on each of its 45 stage lines and
ran nothing, and the six final DEFs equal run T's and run G16's. After the commit of run V's check, whose
bad-input case changed a file in ``tests/``, the same command copied release 1.1's sources again and left
every layout stage of the three releases up to date.

What failed or went unchecked
-----------------------------

- The margins are small where the fetch port's 333 ps inside the block binds: flat func setup +5.8 ps on
  ``fetch_rsp_ready`` into the fetch output buffer's head. It repeats exactly at the pinned thread count,
  and a change in either level can take it.
- The layout's own figure for the top is -3.5 ps, against inputs timed 25 ps later than their budgets.
  Sign-off and the flat check, which carry no such margin, pass.
- The four mutant survivors of release 1.1 survive again (``doc/verification.rst``), and the locked bench
  gets no new case until the lock is lifted.
- Releases 1.0 and 1.1 were not rebuilt from a clean clone in this run, since none of their inputs changed.
- The port figures that the flat check prints since run V judge nothing of their own, since WNS covers
  every port. A session that prints fewer groups, or a group that matches no port, fails the check, which
  the bad-input case ``flat-missing-port-group`` showed once on the grade's build (a group ``host2``).
