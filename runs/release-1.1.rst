Release 1.1
===========

Release 1.1 makes one region clear with CLEAR_FIRST above CLEAR_LAST clear the wrapped range. The change
stands in ``eco/`` as patches of the RTL, the reference model and the bench, and as the gates of each
level's change (``eco/cmb_bank.gates.tcl``, ``eco/cmb_top.gates.tcl``). ``make eco-tree`` applies the
patches to a copy of the sources in ``build/eco/tree``. The released files stay as they are, and ``make
signoff`` still builds and signs off release 1.0.

Release 1.0 rebuilt (run P)
---------------------------

On a new machine, ``make signoff THREADS=8 TOP_THREADS=8`` rebuilt release 1.0 from the checkout of e3b245f
(run P). It gave SIGNOFF PASS at both levels, 29 checks for ``cmb_bank`` and 30 for ``cmb_top``, with the
figures of run O (partition setup +45.7 ps, hold +8.4 ps). The hand-off constraint check compared 8 of 8
runs within 0.1 ps. This database is the start of the ECO.

Partition change in metal (run Q)
---------------------------------

``make bank-eco11`` copies the final partition database into its own flow folder and runs
``flow/eco/spare_change.tcl``. The script found 222 free spare gates by query. It took three and moved the
D pin of ``u_clear.active`` to their output. The detailed router ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Spare
     - Master
     - Place (um)
     - Drives
   * - ``spare_19_inverter1``
     - INVx1_ASAP7_75t_R
     - 92.53, 56.56
     - ``eco_clear_requested``
   * - ``spare_19_aoi22``
     - AOI22x1_ASAP7_75t_R
     - 93.37, 56.30
     - ``eco_clear_next_n``
   * - ``spare_22_inverter2``
     - INVx2_ASAP7_75t_R
     - 93.31, 69.25
     - ``eco_clear_next``

Run Q timed the new logic without the extracted parasitics in its session, which gave the -44.4 ps of hold
that its first record reported for the whole partition. With ``extract_parasitics -for_timing`` the same
layout reads +42.1 ps of setup and +10.3 ps of hold for the whole partition in the ECO session, and
sign-off reads +48.0 ps and +8.4 ps (run S).

Top level change in spare cells (run R)
---------------------------------------

Three different gate designs were tried on the top's spares. None met timing, so the top's change was made
with new cells (run S).

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Design
     - Spares
     - Worst setup through the new logic, slow corner
   * - Wrap taken as the NOR of the eight 1.0 start terms, each gate on the free spare nearest its inputs
     - 70
     - -43.2 ps, timed without the extracted wires (the ECO session's own estimate)
   * - The same, with the last gates of each bank taking the spares nearest the start registers first and
       one load on each register output
     - 81
     - +57.7 ps without the extracted wires, -541.7 ps with them
   * - CLEAR_FIRST above CLEAR_LAST as a 12-bit comparison tree, with two gates after each 1.0 start term
     - 124
     - -2146.7 ps with the extracted wires

The 1.0 start terms reach the eight start registers with 129.6 to 195.5 ps of slack (a probe of release
1.0's database in the same session). The NOR design puts four gates after them, and with 62 spare clusters
spread over the spine those gates are 20 to 60 um apart. The start term of bank 2 arrived 62 ps later than
in 1.0 because of the new loads on the offset registers, and the four gates then took 83, 136, 179 and
126 ps. The comparison tree needs 32 AOI22 gates, and the spine holds 15 within 40 um of the offset
registers, so the tree reached spares up to 250 um away, with single stages of 400 to 560 ps. The design
review had predicted the second (DR-31).

Top level change in new cells and sign-off of both levels (run S)
------------------------------------------------------------------

``make top-eco11`` runs the same script with ``ECO_NEW_CELLS = 1``. Each gate of the comparison tree design
is a new cell at the centre of its inputs. The script removes the fill, legalizes the new cells with every
other cell LOCKED, fills the rows again, routes the changed nets incrementally and checks that no cell of
1.0 moved or changed its master. The top's sign-off configuration keeps placement, ports, pins, pin order,
outline and clock tree, and has goals of no cell removed, moved or resized and at most 124 added.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0 (run P)
     - Release 1.1 (run S)
   * - partition: cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (3 spares rewired)
   * - partition: nets rerouted, wire added
     - 
     - 8, 35.8 um
   * - partition: sign-off setup, hold
     - +45.7 ps, +8.4 ps
     - +48.0 ps, +8.4 ps
   * - partition: sign-off result
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` and ``goals`` added)
   * - top: cells added, removed, moved, resized
     - 
     - 124, 0, 0, 0 (30 INVx2, 6 BUFx2, 26 NAND2x1, 30 NOR2x1, 32 AOI22x1)
   * - top: nets rerouted, wire added (ECO session)
     - 
     - 206, 949.9 um
   * - top: worst setup and hold through the new logic (ECO session, extracted)
     - 
     - +33.8 ps, +76.2 ps
   * - top: whole-design setup and hold (ECO session, extracted)
     - -7.8 ps, +25.0 ps
     - -7.8 ps, +25.0 ps
   * - top: sign-off setup, hold
     - +29.9 ps, +20.1 ps
     - +29.1 ps, +20.3 ps
   * - top: sign-off result
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks (``frozen`` and ``goals`` in place of ``record``, which wrote its first figures)
   * - flat timing, func setup and hold (``make check-own-eco11``)
     - +0.5 ps, +10.1 ps (run O)
     - +11.4 ps, +10.1 ps
   * - flat timing, shift setup and hold
     - +713.9 ps, +10.1 ps (run O)
     - +713.9 ps, +10.1 ps
   * - partition port budgets in the flat run
     - every pin, worst +4.6 ps (run O)
     - every pin, worst +4.8 ps (``u_bank6/scan_in[6]``, shift hold)
   * - static IR drop per rail, VDD and VSS
     - 1.61%, 1.88% (run O)
     - 1.609%, 1.882%
   * - hand-off views, constraint check
     - 40 views, 8 of 8 within 0.1 ps
     - 40 views, 8 of 8 within 0.1 ps

The sign-off report lines of the two ECO configurations::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cmb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.029143 hold_slack_ns=0.020297 ...
    SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed on release 1.1 (``make check-own-eco11``): the four-state reset run of both levels'
patched RTL, the shift of all 132 chains, the SLVT share (0%), the layout figures, the flat timing with every
partition pin within its budget, the IR split and the outline. ``make handoff-eco11`` built the 40 views
with their manifest in ``build/eco/handoff/``, and ``make handoff-sdc-check-eco11`` compared 8 of 8 runs
within 0.1 ps. That check compared the two constraint sets with each other only, in the layout tool's timer,
and read the top's func setup at -4.80 ps with both. Timed as sign-off times them, both read +29.14 ps, and
the check now also fails on a negative slack (run record *Release 1.1 timing*).

The equivalence check proves each level's final netlist equal to the resynthesized patched RTL
(``make bank-eco11-synth``, ``make top-eco11-synth``) with scan held off. In the top's new cells the new
logic was placed between x 118.8 and 148.2 um and y 145.7 and 218.6 um, beside the offset registers and
the start registers. Release 1.1's bench adds no mutant survivor at the top (2 of 30, as in 1.0). The
partition keeps 29 of 30 and 19 of 20. Its control survivor is the fetch queue's ready held high during the
reset sweep (``cmb_request_queue.sv``), which no case catches. Release 1.0's report lists the same survivor
under the same number, so it is not new in 1.1 (*Makiling-CMB verification* says for each survivor whether
it can be seen at the top's ports).

In the same build folder ``make signoff THREADS=8 TOP_THREADS=8`` then signed off release 1.0 again with
the scripts of this commit: SIGNOFF PASS for ``cmb_bank`` (29 checks) and ``cmb_top`` (30 checks), every own
check passed, and the hand-off constraint check compared 8 of 8 runs within 0.1 ps. Its flat timing reads
+0.5 ps of func setup, as in run O. The worst flat path is the same in both releases, from
``gen_response[2].u_output.rsp_response[126]`` to ``fetch_rsp_rdata[114]``, and it reads 10.9 ps more in
1.1. Run U traced that gain to a change of the register that the port budgets count from, which takes
10.7 ps more reconvergence credit (run record *Release 1.1 timing*).

Release run (run T)
-------------------

The release run was one ``make signoff-eco11 THREADS=8 TOP_THREADS=8`` from a clean clone of commit
``85cfa4a`` with an empty build folder. It rebuilt release 1.0 to GDS at both levels, made both changes,
resynthesized the patched RTL, and ran the sign-off command on both ECO configurations, every own check on
1.1 and the hand-off. The final DEFs of both levels are equal to run S's, byte for byte, and so are the
records of the changes. Both sign-off runs gave SIGNOFF PASS with the figures of run S, 29 checks for the partition
and 30 for the top. The clone did not lie beside the lock folder when they started, so their ``lock`` check
was not applicable.
``signoff run --only lock`` on the same clone then passed for both configurations, and ``signoff run
--release`` on both configurations compared the lock and passed::

    SIGNOFF PASS cmb_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cmb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed (7 of 7, flat func setup +11.4 ps, every partition pin within its budget, IR per rail
1.609% and 1.882%), ``make handoff-eco11`` built the 40 views with their manifest, and the hand-off
constraint check compared 8 of 8 runs within 0.1 ps.

What failed or went unchecked
-----------------------------

Run S was made in the working build folder from the checkout of commit ``7785f78``, whose change script
later changed only a log message. Run T repeated it from a clean clone. In run T the partition's first
``--release`` run was stopped after six minutes and started again once the lock folder was reachable, and
the ordinary sign-off runs of both levels compared the lock in a separate run. The top's change is not metal-only: its 124 new cells
and the fill around them change the base layers, which the top's configuration states. The partition's
new mutant survivor has no better test yet.
