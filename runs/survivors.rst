Mutant survivors
================

The sign-off runs of releases 1.0 (run O), 1.1 (run T) and 2.0 (run G16) left the same four mutant
survivors: partition 30 and 96 and top 10 and 18. This record covers the checks that were written for them
and run W, which ran the sign-off command on all six configurations again with those checks, on the
released layouts.

Checks for the survivors
------------------------

Each check follows a rule that the design already kept and that the documents now state.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Survivor
     - Rule
     - Check
   * - top 18
     - a port takes its waiting responses from its sources in turn (*Makiling-CMB interface*, Response
       order)
     - ``cmb_tb`` stalls run: on each port, four reads each of banks 1 and 0 behind eight reads of bank 4
       with ``rsp_ready`` low must come back from banks 1 and 0 alternately
   * - partition 30
     - the partition's error report holds between events (*Makiling-CMB specification*, Errors seen by the
       bank)
     - ``cmb_bank_tb``, a bench of the partition at its pins, extra bench of the three partition
       configurations
   * - partition 96
     - a partition's request ports stay low through its reset and sweep (*Makiling-CMB specification*,
       Resets)
     - ``cmb_bank_tb``
   * - top 10
     - every gated register is a rising-edge register of ``clk``
     - own check ``make check-clock-gates``, a checker bound to every clock gate cell in the top bench's
       stalls and workload runs

The first idea for partitions 30 and 96 and for top 10 was a checker bound into the design from the top's
bench. The sign-off command refused it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 26 s
           fail bench/inside: 2 places where the bench reaches inside the design:
                tb/cmb_partition_checks.sv:47 bind cmb_bank, tb/cmb_clock_gate_check.sv:18 bind ICGx1_ASAP7_75t_R

The partition's rules therefore moved to a bench of the partition, whose pins are its own ports, and the
clock gate checker to an own check outside the command.

Each check failed once on its mutant before run W. The function checks of both levels on the new benches
(``signoff run ... --only lock,design,bench,coverage,mutants``) gave these verdicts:

.. code-block:: text

   cmb_top   18,all,caught,test=stalls,"rtl/top/cmb_return_allocator.sv:79: bit 0 of a constant inverted in 'port_priority[p]' ..."
   cmb_top   10,all,survived,,"rtl/common/cmb_clock_gate.sv:9: ... inverted at pin CLK of u_bank0.g_response[2].u_queue.u_fifo.g_entry[3].u_gate.u_cell"
   cmb_bank  30,all,caught,cmb_bank_tb.seed=1,"rtl/bank/cmb_access_pipeline.sv:426: u_pipeline.err_kind[0] inverted ..."
   cmb_bank  96,control,caught,cmb_bank_tb.seed=1,"rtl/bank/cmb_request_queue.sv:51: '!sweep' stuck at 1, in the logic of g_queue[2].u_queue.ready"

For top 10, a probe outside the project's tests compiled the sign-off command's mutated top with the clock
gate checker added and ran the stalls run. With no mutant on it passed. With mutant 10 on the checker failed
at the mutated gate, while the bench's own checks passed:

.. code-block:: text

   mutant 150 (none): exit 0, 0 gate errors, BENCH PASS
   mutant 10: exit 1, %Error: cmb_clock_gate_check.sv:12: Assertion failed in
     cmb_tb.dut.u_bank0.g_response[2].u_queue.u_fifo.g_entry[3].u_gate.u_cell.u_clock_gate_check

The own check's committed bad input (``tests/cases/checks/clock_gate_inverted.sed``) makes the same change
at entry 3 of every FIFO, and ``make check-clock-gates-case`` fails on it:

.. code-block:: text

   FAIL clock gates stalls: BENCH PASS, 671 gated clock edges while clk is low, exit 1
   PASS case clock-gate-inverted: the check failed as it must, exit 1

Run W
-----

Run W ran ``signoff run signoff/NAME.toml --record --out build/signoff/NAME`` for each configuration on
commit ``369de5b``'s sources, in the working build that holds the final layouts of all three releases.
The partitions ran beside the tops, and each top started after its partition's run had ended. No layout
stage ran. The six final DEFs are byte for byte those of runs T and G16, and run T's release 1.0 DEFs are
run O's:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Final DEF
     - SHA-256, first 16 digits
     - Equal to
   * - ``build/bank/final.def`` (1.0)
     - ``c7909c64ebe4351f``
     - run T's rebuild of release 1.0
   * - ``build/top/final.def`` (1.0)
     - ``c64276c1537e7aac``
     - run T's rebuild of release 1.0
   * - ``build/eco/bank/final.def`` (1.1)
     - ``da49186c4546c966``
     - run T
   * - ``build/eco/top/final.def`` (1.1)
     - ``ea6e10799e9fd55e``
     - run T
   * - ``build/bank1200/final.def`` (2.0)
     - ``38ad84d16c3cf65a``
     - run G16
   * - ``build/top1200/final.def`` (2.0)
     - ``d3d898a44177be6e``
     - run G16

Each report's list of inputs names the same digests.

Every configuration gave SIGNOFF PASS, with the slacks of runs T and G16. The verdicts and the mutant lines
of each report:

.. code-block:: text

   SIGNOFF PASS cmb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     mutants/all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
     mutants/control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: all: 96.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS cmb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     mutants/all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     mutants/control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   SIGNOFF PASS cmb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     (mutants as cmb_bank)
   SIGNOFF PASS cmb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
     (mutants as cmb_top)
   SIGNOFF PASS cmb_bank_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     (mutants as cmb_bank)
   SIGNOFF PASS cmb_top_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     (mutants as cmb_top)

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Setup, hold (ps)
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``cmb_bank``, ``cmb_bank_eco``
     - +45.7, +8.4; +48.0, +8.4
     - 100%, 100%
     - 30 of 30
     - 20 of 20
   * - ``cmb_bank_1200mhz``
     - +36.6, +12.0
     - 100%, 100%
     - 30 of 30
     - 20 of 20
   * - ``cmb_top``
     - +29.9, +20.1
     - 100%, 99.7% (290 of 291)
     - 29 of 30
     - 20 of 20
   * - ``cmb_top_eco``, ``cmb_top_1200mhz``
     - +29.1, +20.3; +12.3, +18.0
     - 100%, 99.7% (292 of 293)
     - 29 of 30
     - 20 of 20

``--record`` wrote ``runs/signoff.csv`` again with the same content, since the recorded figures (timing,
power, cells, wire length) did not move. The own checks then ran on each release (``make check-own``,
``check-own-eco11``, ``check-own-1200``), now eight with the clock gate check, and all eight passed on each with the figures of runs O, T and G16
(flat func setup +0.5, +11.4 and +5.8 ps).

Survivors before and after
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Survivor
     - Runs O, T, G16
     - Run W
     - Caught by
   * - partition 30
     - survived
     - caught
     - ``cmb_bank_tb`` (extra bench)
   * - partition 96
     - survived
     - caught
     - ``cmb_bank_tb`` (extra bench)
   * - top 18
     - survived
     - caught
     - ``cmb_tb``, stalls run
   * - top 10
     - survived
     - survived
     - the own check ``make check-clock-gates``, outside the command's draw

The partition's control survivor at a release stays: the command counts an extra bench only outside
``--release``, and its notes give 96.7% and 95.0% for the top-level bench alone, above the bars of 85% and
70%. In the partition draw, the numbers 10 and 18 are other mutants, caught by the isolation run.

Layout stages
-------------

A dry pass over every layout stage of the three releases, which computes each stage's digest as the flow
does and runs nothing, found three stages whose inputs changed in content. ``top-budget-views`` of releases
1.0 and 2.0 and ``top1200-scan-hold-view`` read the partition's configuration, which gained the extra bench.
Their scripts, run into a scratch folder, wrote views byte for byte equal to the built ones, so every later
stage stays up to date. ``top-eco`` of release 2.0 reads ``flow/top1200/slvt_recovery.tcl``, whose restore
loop now fails the stage when its twentieth round still restores cells. Run G16's log shows the loop
settled in its second round, so the change alters no result:

.. code-block:: text

   slvt recovery: 5682 cells with over 60 ps of setup slack made LVT, 14289 could be
   slvt recovery: round 1 made 169 cells SLVT again
   slvt recovery: round 2 made 0 cells SLVT again
   slvt recovery: 15779 of 62440 cells SLVT after, 25.3%

After run W the grade top was laid out again from its routed database with the new script (``make
top1200-layout``, the partition and every stage before ``top-eco`` up to date), with the released folder kept
aside. The recovery settled in round 2 with the same counts, and the final DEF and netlist are byte for byte
run G16's. The GDS differs only in its library dates (same size), so run G16's GDS was put back, which keeps
the file that run W signed off. ``top-budget-views`` of release 1.0 was run as well and wrote the same view.
A second dry pass then found every layout stage of the three releases up to date.

.. code-block:: text

   final.def  new d3d898a44177be6e  G16 d3d898a44177be6e
   final.v    new 4d928c85f0b7aee1  G16 4d928c85f0b7aee1

What failed or went unchecked
-----------------------------

- Survivor 10 stays a survivor in the sign-off command's figures of ``cmb_top``, ``cmb_top_eco`` and
  ``cmb_top_1200mhz``. Only the own check, which the command does not run, sees it.
- ``signoff run --release`` was not run again. At a release the command leaves the partition's extra bench
  out, so survivors 30 and 96 count there as before (96.7% and 95.0%, both above their bars).
- The turn order check covers two banks with no other port reading them. Turns among more banks, with the
  local responses or flush completions, and with several ports on one bank are stated in *Makiling-CMB
  interface* (Response order) and not checked.
- The partition bench drives no region clear, no epoch inputs and no scan. Those stay with the top's bench.
- The hand-off views were not built again, since no layout or constraint changed.
