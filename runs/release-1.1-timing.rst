Release 1.1 timing
==================

Every port budget of ``cmb_top`` and ``cmb_bank`` counts from the mean clock arrival at the level's
registers. The constraints turn that mean into a ``-reference_pin``, the clock pin of the register nearest
the mean, and the timer then counts each port delay from that register's clock arrival. In release 1.1
two figures moved although no cell of release 1.0 moved. The flat func setup of both levels rose from
+0.5 ps to +11.4 ps, and the hand-off constraint check read the top's func setup at -4.80 ps, where
sign-off reads +29.1 ps. Run U traced both to the register that a port delay counts from and to how the
timer takes its arrival, and the hand-off constraints are now written and checked in sign-off's own timer.
Run U read the working build and run T's build as they were, and rebuilt no level.

Flat timing's worst path
------------------------

The worst flat func path is the same in both releases, from
``gen_response[2].u_output.rsp_response[126]`` to ``fetch_rsp_rdata[114]``. Run U timed it again at the
slow corner in a session that reads the flat timing's inputs as it does, each release's sign-off netlists
and extraction, in the layout tool's timer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Report line (ps)
     - Release 1.0
     - Release 1.1
   * - data arrival
     - 1069.37
     - 1069.42
   * - reference register
     - ``u_bank0/g_queue[0].u_queue.u_fifo.g_entry[1].value[40]``
     - ``u_bank6/g_queue[0].u_queue.u_fifo.g_entry[2].value[16]``
   * - early clock arrival at the reference, next edge
     - 1584.46
     - 1584.81
   * - clock uncertainty
     - -30.00
     - -30.00
   * - reconvergence credit
     - 15.37
     - 26.05
   * - output delay
     - -500.00
     - -500.00
   * - data required
     - 1069.83
     - 1080.85
   * - slack
     - +0.46
     - +11.43
   * - mean clock arrival over both levels' registers
     - 635.945
     - 635.948
   * - mean clock arrival over the top's registers
     - 625.347
     - 625.381

The mean moved by 0.003 ps. That was enough to make another register the nearest one, since many lie
within 0.01 ps of it. The new reference shares the top's clock tree with the launching register down to
``clkbuf_4_1_0_clk``, where the old one left it after ``clkbuf_2_0_0_clk``, so the timer credits 10.7 ps
more of common clock path. That credit is the whole gain, and the remaining 0.3 ps is the reference's
arrival less the data's.

The rest was ruled out. The seven nets of the data path have the same capacitance and resistance in both
releases' extraction, and the launching register's clock nets differ by 0.003 fF at most, although 3,576
of the 61,402 nets that both releases share changed. Both releases were extracted by the same script and
rules, and the flat timing reads the partition's netlist and extraction, not its views. The reference
registers' arrivals inside the partitions moved by 0.01 ps at most.

Hand-off constraint check against sign-off
------------------------------------------

Run T's check timed the top in the layout tool's timer and read ``fetch_rsp_rdata[114]`` at -4.80 ps and
``fetch_rsp_rdata[46]`` at -1.83 ps, with the project's constraints and the handed-over ones alike.
Sign-off's timing session (OpenROAD) reads the same output at +70.8 ps. Run U repeated both sessions on
the check's own inputs, the DEF and Liberty files it names and the handed-over SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Report line (ps), release 1.1
     - Layout tool's timer
     - Sign-off's timer
   * - mean clock arrival over the top's registers
     - 625.381
     - 625.503
   * - reference register
     - ``gen_response[0].u_local.push_ready``
     - ``gen_response[1].u_output.gen_entry[2].value[20]``
   * - data arrival
     - 1069.42
     - 1069.55
   * - clock arrival at the reference, next edge
     - 1579.25 (early)
     - 1670.39 (late)
   * - clock uncertainty
     - -30.00
     - -30.00
   * - reconvergence credit
     - 15.37
     - 0.00
   * - output delay
     - -500.00
     - -500.00
   * - data required
     - 1064.62
     - 1140.39
   * - slack
     - -4.80
     - +70.83

The layout tool's timer treats the reference as a capture clock. It takes the register's early arrival for
setup and credits the clock tree that the register shares with the launching one. Sign-off's timer takes
the reference's arrival on the path's own side, the late one for setup, with no credit. On the same
inputs, OpenROAD reads the top at +29.14 ps and this output at +70.83 ps, as sign-off does. The same
session with its register in place of the layout tool's reads +72.13 ps, and the layout tool's timer with
sign-off's register reads +32.26 ps, so the timer and not the register accounts for the gap. Both
sessions read the same extraction, the partition's slow views and the same derates, and propagate every
clock, and ``TOP_INPUT_MARGIN`` is unset in both. Reading the SPEF again after the constraints, as sign-off
does, changed neither figure.

The move of about 30 ps from release 1.0 is the same effect as in the flat timing. In 1.0 the layout
tool's timer took ``gen_response[1].u_output.gen_entry[0].value[99]`` as the reference, which shares the
tree with the launching register down to ``clkbuf_7_3_0_clk`` and earns 51.15 ps of credit, and it read
this output at +33.39 ps (the top's WNS was +24.73 ps, on ``fetch_rsp_rdata[9]``). In 1.1 its reference
earns 15.37 ps. The credit lost 35.78 ps, the reference's early arrival 2.36 ps and the data 0.05 ps.

In shift mode a second difference appeared. The kit's clock gates give their falling CLK to GCLK arc a
condition that is always true once ``scan_en`` holds them open, and OpenROAD then drops their default arc,
so the registers behind a gate get no rising clock. Sign-off times with copies of the Liberty files without
that condition. With the kit's own files, OpenROAD read the partition's shift setup at 4513.88 ps and hold
at 4.90 ps, against sign-off's 4508.54 ps and 8.42 ps.

What changed
------------

The hand-off constraints are written and checked in OpenROAD on the Liberty files that sign-off reads, so
that each file names the register that sign-off names and times as sign-off does.

* ``signoff/checks/timer_libs.py`` writes copies of the Liberty files without the clock gates' condition.
* ``signoff/checks/handoff_sdc.tcl`` reads the SPEF with the divider that it declares and again after the
  constraints, and sets the analysis as sign-off does.
* ``signoff/checks/handoff_sdc.py`` fails a run whose WNS is negative with either set of constraints, as
  well as one where the two sets differ by more than 0.1 ps, and lists both in its table.
* ``mk/handoff.mk`` runs the writer (``flow/handoff_sdc.tcl``) and the check in OpenROAD, and
  ``HANDOFF_SDC_CHECK_OUT`` moves the check's output.
* ``make check-own-cases`` has a new case, ``handoff_tight_clock.sed``, which shortens the core clock in
  both sets of the partition's func constraints.

None of these is an input of a layout stage of either release.

Both hand-off cases, run with the commands of the make target on run U's hand-off of release 1.1, failed
as they must. The new one fails on the WNS alone, and the old one on both counts::

    FAIL handoff cmb_bank func slow setup: own WNS -252.01 ps TNS -940670.02 ps, hand-off WNS -252.01 ps TNS -940670.02 ps
      setup is missed: WNS below 0 ps
    FAIL handoff: 2 of 2 runs timed, 0 with the two sets more than 0.1 ps apart, 1 with a negative WNS, 0 not timed
    PASS case handoff-tight-clock: the check failed as it must, exit 1
    FAIL handoff cmb_bank func slow setup: own WNS 47.99 ps TNS 0.00 ps, hand-off WNS -892.81 ps TNS -17476.18 ps
    FAIL handoff: 2 of 2 runs timed, 1 with the two sets more than 0.1 ps apart, 1 with a negative WNS, 0 not timed
    PASS case handoff-input-delay: the check failed as it must, exit 1

Results
-------

Run U wrote each release's hand-off constraints again into a folder of its own and ran the check on them
(``make handoff-sdc-check``, and for 1.1 with release 1.1's folders as ``make handoff-sdc-check-eco11``
gives them). Both passed 8 of 8 runs with the two sets equal. The figures below are the project's
constraints, in ps, and each equals sign-off's to 0.01 ps. Before is the check of the same build in the
layout tool's timer (release 1.0 as signed off again in the working build, release 1.1 in run T). They
rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 15 15 15 15

   * - Level and mode
     - Corner
     - Check
     - 1.0 before
     - 1.0 run U
     - 1.1 before
     - 1.1 run U
   * - ``cmb_bank`` func
     - slow
     - setup
     - +47.00
     - +45.75
     - +31.04
     - +47.99
   * - ``cmb_bank`` func
     - fast
     - hold
     - +8.77
     - +8.42
     - +8.33
     - +8.42
   * - ``cmb_bank`` shift
     - slow
     - setup
     - +4508.16
     - +4506.30
     - +4508.13
     - +4508.54
   * - ``cmb_bank`` shift
     - fast
     - hold
     - +8.77
     - +8.42
     - +8.33
     - +8.42
   * - ``cmb_top`` func
     - slow
     - setup
     - +24.73
     - +29.90
     - -4.80 (TNS -6.63)
     - +29.14
   * - ``cmb_top`` func
     - fast
     - hold
     - +20.50
     - +20.12
     - +20.68
     - +20.30
   * - ``cmb_top`` shift
     - slow
     - setup
     - +713.91
     - +718.09
     - +713.91
     - +718.09
   * - ``cmb_top`` shift
     - fast
     - hold
     - +20.50
     - +20.12
     - +20.68
     - +20.30

Every TNS is 0 except where given. The corrected check fails the hand-off constraints that the build
folders hold, in all 8 runs of each release, because the layout tool's timer wrote them and they name its
registers. These are release 1.0's from its sign-off again in the working build and release 1.1's, which
are equal to run T's. None of them misses, and the top's func setup reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``cmb_top`` func, slow corner, setup WNS (ps)
     - Release 1.0
     - Release 1.1
   * - project's constraints
     - +29.90
     - +29.14
   * - constraints in the build folders
     - +30.28
     - +27.85
   * - constraints written again in run U
     - +29.90
     - +29.14

What was not checked
--------------------

* The hand-off folders of the build (``build/handoff`` and ``build/eco/handoff``) still hold the
  constraints that the layout tool's timer wrote. Run ``make handoff`` and ``make handoff-eco11`` to write
  them again.
* The flat timing still runs in the layout tool's timer, so its func setup of +0.5 ps and +11.4 ps rests on
  which register is nearest the mean and on the credit that it earns. It was not run in sign-off's timer.
* Timed from the mean itself (625.50 ps), ``fetch_rsp_rdata[114]`` in release 1.1 would have +26.0 ps.
  Sign-off counts from the reference register's late arrival, 44.9 ps after the mean, and the layout
  tool's timer from its early arrival with the credit, 30.8 ps before the mean. Which of these the
  specification means was not settled here, and no timer but these two was tried.
* The check times setup at the slow corner and hold at the fast one only, as before, and the typical
  corner has no hand-off constraints.
* Of ``make check-own-cases``, only the two hand-off cases ran, and CI was not run.
