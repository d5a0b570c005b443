Release 1.0
===========

Release 1.0 is commit ``1a08124``. Run O is its release run. The commit was cloned into an empty folder
with an empty build folder, and ``make signoff THREADS=8 TOP_THREADS=8`` rebuilt both levels to GDS with their
ECOs, ran the sign-off command on each level, the own checks, the hand-off views and the hand-off constraint
check. ``signoff run signoff/cmb_bank.toml --release`` and ``signoff run signoff/cmb_top.toml --release``
then ran side by side on the same build, each with its own output folder. The ``make signoff`` run took 76
minutes, and the release runs 51 and 56 minutes.

What changed since run N
------------------------

Run N (commit ``d358e89``, run record *Outline at 2:1, spare cells and the ECO stage*) signed off both levels.
The commits after it change the hand-off and the make targets, not the design or the layout scripts.

* The hand-off carries sign-off's extraction of each level at each corner. The flow's own extraction
  (``6_final.spef``), which run N handed over, timed the top's worst setup path at -9.2 ps on
  ``fetch_rsp_rdata[114]``. On sign-off's extraction the hand-off check reads +24.7 ps there.
* ``make handoff`` extracts a level and runs the flat timing where no sign-off run has done so since the
  layout changed, so it builds every view from a clean checkout.
* ``make top-layout`` builds the partition's views first, and sign-off of each level has a target of its
  own, so that ``make -n signoff`` only prints.

The final DEF and netlist of both levels are byte for byte those of run N (equal MD5 sums), so every layout
figure repeats run N's.

Sign-off
--------

Both levels passed, with the record of run N compared and not rewritten::

   SIGNOFF PASS cmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs on the same build::

   SIGNOFF PASS cmb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cmb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks::

   PASS check-own: 7 checks
   PASS flat func slow setup: WNS 0.5 ps, TNS 0.0 ps
   PASS flat func fast hold: WNS 10.1 ps, TNS 0.0 ps
   PASS flat shift slow setup: WNS 713.9 ps, TNS 0.0 ps
   PASS flat shift fast partition budgets: 0 of 5904 pins miss, worst 4.6 ps at u_bank6/scan_in[6]
   PASS scan cmb_top: 132 of 132 chains shift as stitched
   PASS ir rail VSS: partition 0.369% + top 1.513% = 1.882% (at most 3%)
   handoff: build/handoff/MANIFEST.tsv lists 40 views
   PASS handoff: 8 of 8 runs compared within 0.1 ps, 0 misses

Hand-off from a clean checkout
------------------------------

A second clean clone of ``1a08124`` with an empty build folder ran ``make handoff THREADS=8 TOP_THREADS=8``
alone. It built both levels, extracted each with ``signoff run --only parasitics``, ran the flat timing and
wrote all 40 views with their manifest in 44 minutes::

   SIGNOFF PARTIAL cmb_bank (not signed off): 1 passed; not run: lock, design, bench, ...
   SIGNOFF PARTIAL cmb_top (not signed off): 1 passed; not run: lock, design, bench, ...
   PASS flat: 4 of 4 runs timed, 0 misses
   handoff: build/handoff/MANIFEST.tsv lists 40 views

Its final DEF of the top equals run O's, and its constraints, Liberty views and flat budget reports are the
same files. The two GDS files hold the same layout (KLayout's layout comparison), and the SPEF files differ only
in their date line.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cmb_bank``
     - ``cmb_top``
   * - setup slack, sign-off
     - +45.7 ps
     - +29.9 ps
   * - hold slack, sign-off
     - +8.4 ps
     - +20.1 ps
   * - mean clock arrival of ``clk``, slow, fast, typical
     - 333.7, 166.3, 225.9 ps
     - 625.5, 325.3, 433.2 ps
   * - skew between registers, port registers from the mean (slow)
     - 35.8 ps, 17.4 ps
     - 43.3 ps, 21.7 ps
   * - mean clock arrival of ``apb_pclk`` (slow)
     -
     - 222.2 ps
   * - static drop (VDD, VSS)
     - 0.32%, 0.37%
     - 1.29%, 1.51%
   * - power in the workload run
     - 22.3 mW
     - 185.6 mW
   * - logic cells, placed cells
     - 13,722, 19,583
     - 25,217, 59,087 (134,993 and 215,751 over all levels)
   * - cell area
     - 3,646.5 um2
     - 7,686.7 um2
   * - lines and branches covered, mutants killed (all, control)
     - 100%, 100%, 29 of 30, 19 of 20
     - 100%, 99.7%, 28 of 30, 20 of 20
   * - hand-off timing on the handed-over parasitics, func setup and hold
     - +47.0 ps, +8.8 ps
     - +24.7 ps, +20.5 ps

The hand-off figures are the hand-off check's own timing, which differs from sign-off's by its timer and
derates, and which times the top with the partition's Liberty views.

Not checked
-----------

The gaps of the bench (``doc/verification.rst``) are unchanged. A region handover across offset 0xFFF0
(design review DR-21) has no bench case, and the mutant survivors of run N survive again.
