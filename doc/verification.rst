Makiling-CMB verification
=========================

Makiling-CMB is verified at the top level. One self-checking testbench, ``cmb_tb``, drives ``cmb_top`` with
all eight partitions through its three request ports and its APB port, and checks every response and
register against a reference model. The partition's sign-off configuration runs the same bench with the
partition instance named, so every copy of ``cmb_bank`` is exercised in place. A second, smaller bench,
``cmb_bank_tb``, drives one partition at its own pins for the rules that hold at the partition's edge. The
flush protocol and the bank pipeline are also model-checked, and the project's own scripts cover what the
sign-off command does not measure.

Reference model and cases
-------------------------

``model/cmb_model.py`` is a transaction model of *Makiling-CMB interface*. It holds the windows, every word
with its owner, private bit and error state per lane, the registers, the error counters and capture, the
epochs and the region clear, and it answers each request in the order in which it is applied. It has no
cycle timing. ``make model-tests`` runs its self-tests (``model/test_cmb_model.py``).

``model/make_cases.py`` writes one case file per run into ``tests/cases/`` (``workload.hex`` and so on). A
case is a script for the bench: requests with the cycle at which each may be presented, the status and data
that each response must carry, APB writes, reads and polls with their expected values, waits, resets,
``rsp_ready`` patterns, and reports with their thresholds. The generator applies every request to the model
as it writes it. Where the interface leaves the order between ports free, it applies both orders to copies of
the model and the case accepts either outcome. You regenerate the cases with ``python3 model/make_cases.py``,
or name the runs to write, and commit them with the generator.

The testbench
-------------

``tb/cmb_tb.sv`` reads the case named by ``+test=NAME`` and runs it at the ``clk`` period of
``+period_ns``, with ``apb_pclk`` at 100 MHz and out of phase with ``clk``. It checks the following in every
run:

- every read, flush and reserved operation gets exactly one response with the expected tag, status and data,
  and no other response appears
- a response holds its payload until ``rsp_ready``, except where a reset or the discard control may withdraw
  it
- no port accepts a request, and no ``req_ready`` is high, from the fourth ``clk`` edge after a core reset
  is asserted until the sweep ends, and a request marked as the first after a reset is taken in the first
  cycle that its port is ready
- every APB transfer completes within 200 ``apb_pclk`` cycles with the expected ``apb_pslverr`` and read data
- no port control output is unknown once the power-up reset has acted

The grade's bench (``grade/bench.patch``) applies the reset rule after every assertion, a pulse that one
edge samples included. Release 1.x's bench applies it only while the reset is held for four edges or more,
and between the release and the end of the sweep.

The bench also checks the turn order of a port's responses where a case marks reads with their bank. A
marked response must not come from the same bank as the port's previous marked response while another
marked bank still has responses outstanding. The case makes every marked response wait in its bank before
``rsp_ready`` rises, so the rule of *Makiling-CMB interface* (Response order) allows nothing else.

A watchdog ends a run that stops making progress. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``,
and the bench prints each case title, each measurement and each failure as it goes.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Run
     - What it checks
     - Review rows
   * - workload
     - uncontended read latency on every port and bank, one port streaming interleaved addresses, three ports
       streaming interleaved addresses banks apart, one port reading one bank for every port and bank pair,
       three ports on banks of their own and on one bank, a host's latency among two streams, and a flush
       followed by reads of the streamed writes
     - DR-02, DR-13
   * - fairness
     - the shares of three ports on one bank for five weight settings, including partial writes and zero
       weights, within 3%, then partial writes from all ports on every bank within 5%, and read-back of the
       merged words
     -
   * - hazards
     - a partial write followed by a full write one, two and three cycles later from one port and from two,
       back-to-back partial writes followed by a read, a partial write followed by a read, and a full write
       after a partial write to a word that is private to the other function or poisoned
     - DR-01, DR-12
   * - flush
     - a flush followed by a read from the other host, both hosts flushing at once, a second flush held behind
       the first, flushes while the other host floods the bank, a flush that waits for every bank, host and
       epoch, and a flush after private writes
     -
   * - ecc
     - corrected and uncorrectable errors on reads and read-modify-writes, repair by a full write, one bit in
       each lane counted once, injection into a converted full write, arming banks one after another, every
       check bit of every bank, and isolation winning over a bad data lane
     - DR-12
   * - errors
     - one flipped bit in each lane at every data and check position of bank 0, a partial write merged
       onto a pending write-back whose lane was corrected, the error kind and address captured after each
       kind of error on a partial write and a read, and reads and a partial write of a word private to the
       other function whose upper lane is uncorrectable. The bench builds this run itself and has no case
       file.
     -
   * - isolation
     - partial writes by host 0 and the fetch port into host 1's private word, the private mark on a pending
       write-back, fetch writes with the private bit 0 and 1, private regions of both hosts, and a full write
       over a private word
     - DR-03, DR-15
   * - windows
     - register reset values, writable fields and unused bits, unmapped addresses, window hits, limits and
       permissions, first error capture and its re-arming, reserved operations and a fetch flush, read-only
       registers, writes with no byte enable, a window change during traffic and the port enable. The
       grade's sources add three window changes (window disabled, window enabled, target moved) while two
       requests wait in host 0's port register behind a full path
     -
   * - stalls
     - each port reading one bank with ``rsp_ready`` low, one host stalled while the other keeps full rate,
       every bank and port stalled and then toggled, random ``rsp_ready`` on all ports, and on each port
       four reads each of banks 1 and 0 queued behind eight reads of bank 4 with ``rsp_ready`` low, whose
       responses must then come from banks 1 and 0 alternately (*Makiling-CMB interface*, Response order)
     - DR-02
   * - failover
     - a host stalled with a write queued, the handover procedure with a region clear, the new owner reading
       zero and writing after the clear, the old host kept out, an empty range, ranges starting and ending in
       every bank, and a clear with traffic running
     - DR-05, DR-14
   * - resets
     - a core reset of 400 and of 12 cycles in traffic, APB transfers during a core reset, the first access on
       every port in the first ready cycle after the sweep, words reading zero after the sweep, an APB reset of
       40 and of 400 cycles in traffic, the first transfer after it, the core keeping its settings, and twelve
       APB writes each crossed by a core reset pulse of one to three cycles at a different point of the
       crossing, with the register read back after the sweep. The grade's sources add a core reset that one
       edge samples, in traffic on all three ports, and APB resets that one edge samples while a write or a
       read of CLEAR_FIRST waits 0 to 3 cycles in its access phase, each followed at once by a write or a
       read of WEIGHTS
     - DR-04, DR-06, DR-16, DR-18
   * - random (``+seed=1``)
     - ten segments of 200 random reads, writes and flushes on all ports, with random ``rsp_ready`` (70%
       high) and request gaps (15%), random weights and window changes, and the counters and outstanding
       counts read back after each segment
     -

Every run holds both resets low at power-up and releases the APB reset first, except the windows run, which
releases the core reset first, so both orders of *Makiling-CMB interface* (Power-up) are run.

Partition bench
~~~~~~~~~~~~~~~

``tb/cmb_bank_tb.sv`` instantiates ``cmb_bank`` alone and acts as the top around it. It presents requests on
the three request ports, counts the ``rsp_read`` pulses and grants each port's responses three cycles after
its pulse at the earliest, one port per cycle and round robin, holding grants back at random in some
phases. A reference of every word's data, owner, private bit and poisoning gives the response that each read
must return and the error event that each access must report. Each run goes through these phases:

- a power-up reset and its sweep, with a read presented on every port before the sweep ends
- full and partial writes from all three ports to words of their own, read back with 40% of grants held
- one injected bit (corrected), two injected bits in one lane (uncorrectable), and a word private to
  function 1 read and partly written by function 0 from the host and fetch sources
- a core reset of three cycles with the request and response queues full, its sweep with a read presented
  on every port, and reads of the swept words

At every falling edge of ``clk`` it checks the partition's pins against *Makiling-CMB specification* (Bank
partition and Resets): no ``reqN_ready`` high from the edge after the first reset edge until the edge after
``cfg_busy`` falls, each port's first request taken at its first ready edge, ``err_kind``, ``err_source`` and
``err_word`` unchanged between events and zero after a reset, every ``err_valid`` event as expected, and a
return bus of zero in every cycle without a grant. The bench fails when its pin checks sample fewer than 512
cycles of reset and sweep or fewer than 1,000 cycles between error events.

The partition's three sign-off configurations run it as an extra bench (``+seed=1`` and ``+seed=2``), so it
counts for their coverage and mutants. The sign-off command does not count an extra bench at a release.

Figures
~~~~~~~

The workload run prints two figures that the sign-off run reads.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Measured over
     - Requirement
   * - ``FIGURE port_rate_pct``
     - the lowest accepted request rate of the three ports while they stream interleaved addresses banks apart
     - 100
   * - ``FIGURE read_latency_cycles``
     - the longest uncontended read latency over every port and bank
     - at most 12

In the sign-off runs of both levels in the clean run N (run record *Outline at 2:1, spare cells and the ECO
stage*) the workload run printed 100 and 9 (24 uncontended reads of 8 to 9 cycles).

Running it
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - What it runs
   * - ``make test``
     - the model self-tests, then the sign-off function checks (lock, design, bench, coverage, mutants) of
       both levels, as CI does
   * - ``signoff run signoff/cmb_top.toml --only design,bench``
     - the bench alone, every run in a two-state simulation, about a minute
   * - ``make bench-simulator``
     - every run in the four-state simulator with the project's SRAM models, one after another, with a log
       per run in ``build/bench-simulator/``
   * - ``make model-tests``
     - the reference model's self-tests

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage of the RTL over all runs, and draws mutants (one
operator, condition, constant or register changed) that the runs must catch. The partition is measured
through the top-level bench and its own bench together.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - ``cmb_bank``
     - ``cmb_top``
   * - lines
     - 100% (288 of 288)
     - 100% (779 of 779)
   * - branches
     - 100% (108 of 108)
     - 99.7% (290 of 291)
   * - mutants, all logic
     - 30 of 30 caught (29 by the top-level bench alone)
     - 29 of 30 caught
   * - mutants, control logic
     - 20 of 20 caught (19 by the top-level bench alone)
     - 20 of 20 caught

The figures come from run W (run record *Mutant survivors*), in which all six configurations passed, and
releases 1.0, 1.1 and 2.0 gave the same figures. A release run (``signoff run --release``) counts the
top-level bench alone, so the partition's figures there are the bracketed ones. On the RTL alone you run the same checks with
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``. The branch of ``cmb_top`` that
the runs do not reach is a saturated error counter (``cmb_error_log``). The survivors of both draws are
listed below.

What is not covered
-------------------

Release 1.0's, 1.1's and 2.0's sign-off runs left four survivors under the same numbers: partition 30,
partition 96, top 10 and top 18. Run W (run record *Mutant survivors*) ran every configuration again with
the checks below and no layout stage run again. The table gives each survivor, the rule that it breaks, the
check that now catches it and that check's result on the mutant.

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Survivor
     - Rule it breaks
     - Check
     - Result
   * - partition 30, ``cmb_access_pipeline.sv:426``, ``err_kind[0]`` inverted where the error register
       holds its value
     - the partition's error report holds between events (*Makiling-CMB specification*, Errors seen by the
       bank)
     - the partition bench's pin check
     - caught by ``cmb_bank_tb`` in all three releases
   * - partition 96, ``cmb_request_queue.sv:51``, ``!sweep`` stuck at 1 in the fetch queue's ready
     - a partition's request ports stay low through its reset and sweep (*Makiling-CMB specification*,
       Resets)
     - the partition bench's pin check
     - caught by ``cmb_bank_tb`` in all three releases
   * - top 10, ``cmb_clock_gate.sv:9``, clock inverted at the gate of bank 0's fetch response entry 3
     - every gated register is a rising-edge register of ``clk``
     - ``make check-clock-gates`` (own check)
     - survives the sign-off command's draw, fails the own check
   * - top 18, ``cmb_return_allocator.sv:79``, host 1's return picked with host 0's round-robin mask
     - a port takes its waiting responses from its sources in turn (*Makiling-CMB interface*, Response
       order)
     - the turn order check of ``cmb_tb``
     - caught by the stalls run in all three releases

The top's bench cannot see survivors 30 and 96. The top opens its ports three edges after every bank has
shown idle and resets every stage in front of the banks, so no request reaches a bank during its sweep, and
the error log reads a bank's kind only with its ``err_valid``. A partition is a hardened block with pins of
its own, so the partition bench checks the rules at those pins. The sign-off command counts that bench for
coverage and mutants, but not at a release, so ``signoff run --release`` on a partition configuration still
counts 29 of 30 and 19 of 20.

Survivor 10 loads one FIFO entry at the falling edge of ``clk`` instead of the next rising edge, with the
same enable and data. The entry is read one edge after it is written at the earliest, and its enable and
data come only from registers of ``clk``, so at zero delay no output changes for any input timing. A
checker bound to the clock gate cells shows it, but the sign-off command fails a bench that binds anything
inside the design (``bench/inside``), and it simulates mutants without the RTL's assertions. The checker
therefore runs in the own check ``make check-clock-gates``, which runs the top bench's stalls and workload
runs in the four-state simulator with ``tb/cmb_clock_gate_check.sv`` bound to every ``ICGx1_ASAP7_75t_R``.
It passes on the RTL of all three releases. It fails on its bad input, a copy of ``cmb_fifo.sv`` that
clocks entry 3 of every FIFO with the inverted ``clk``, on which the bench's own checks still pass. In run W
a probe outside the project's tests also compiled the sign-off command's mutated design with that checker
and ran the stalls run: the checker failed at ``u_bank0.g_response[2].u_queue.u_fifo.g_entry[3]`` with
mutant 10 on and passed with no mutant on. Survivor 10 stays in the command's figures.

The capture order of several errors in one cycle is judged at the ports. Which cycle each error reaches the
error log was seen once by a copy of the bench that looked inside the design, which is not kept.

The errors run now also checks several errors in one cycle (three banks and both hosts' denials) with the
capture order and every counter. The flush run checks STATUS[5:4] high during flushes and low after. The
resets run asserts ``apb_presetn`` with a write or a read in flight and checks the first transfer after it.
The failover run hands over a region that wraps past 0xFFF0 as two ranges (DR-21) and checks requests inside
a range while it is cleared against the interface's table. All twelve runs pass on the released RTL.

``make bench-depth`` runs the workload case at partition queue depths 2 and 4 on a copy of the partition RTL
that differs only in its ``QUEUE_DEPTH`` default. At both depths, and at 6, it printed a port rate of 100%
and a read latency of 9 cycles.

Release 1.1's bench (``eco/bench.patch`` with ``eco/model.patch``) checks wrapped clears in every bank,
including the two-word wrap 0xFFF0 to 0x0000, wraps whose upper or lower part misses banks, a wrap of all but
one word and a handover with one clear. ``make eco-tree`` applies the patches to a copy of the sources and
writes design descriptions whose runs read the patched cases (``+cases=`` names their folder), so that the
sign-off configurations ``signoff/cmb_bank_eco.toml`` and ``signoff/cmb_top_eco.toml`` test release 1.1.
CI runs the patched model's self-tests and the function checks of both (``make eco-model-tests``,
``eco-function-bank``, ``eco-function-top``), and every run passes. On the released RTL the 1.1 failover
run fails, as it must.

Model checking
--------------

Two Murphi models check the flush and epoch protocol and the bank pipeline with its hazard rules. ``make
model`` runs both (outside CI), and ``make model-variants`` requires each deliberately broken variant to be
caught. *Makiling-CMB model checking* describes the models, what they leave out, the decisions that they
fixed and their results.

The project's own checks
------------------------

``make check-own`` runs every check below to its end and fails if any fails. ``make check-own-cases`` runs
each check on a bad input, where it must fail. The scripts are in ``signoff/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - What it checks
     - Bad input
   * - ``check-fourstate``
     - a four-state simulation of the RTL of each level through reset and the sweep, which fails when a
       control output is unknown after reset has acted
     - the request queue's ready register without its reset
   * - ``check-clock-gates``
     - the top bench's stalls and workload runs in the four-state simulator with a checker bound to every
       clock gate cell, which fails when a gated clock rises while ``clk`` is low
     - a copy of ``cmb_fifo.sv`` that clocks entry 3 of every FIFO with the inverted ``clk``
   * - ``check-scan``
     - a shift simulation of the stitched netlist of each level, in which a random pattern must leave every
       chain after exactly its length, with the expected number of scan ports and every scan flop on a chain
     - one chain link cut
   * - ``check-slvt``
     - the SLVT share of the cells of each level and of the whole design, at most 28%
     - the partition's scan flops mapped to SLVT
   * - ``check-layout-figures``
     - utilization against the rows, the clock tree, and insertion delay and skew at the slow and fast
       corners of each level, failing where no tree was built
     - the placed partition, before its tree
   * - ``check-flat-timing``
     - timing of the top with all eight partitions from both levels' extracted parasitics, with WNS and TNS
       per mode for setup and hold at both the slow and the fast corner, each partition pin's slack against
       its budget in each of these runs, and the worst slack of each
       group of the top's ports (host 0, host 1, fetch, APB, in and out)
     - missing parasitics, and a tightened clock
   * - ``check-ir-split``
     - the static IR drop of the partition (at most 1%) and of the top (at most 2%) on each rail, and their
       sum (at most 3%)
     - a partition report over its share, and a missing report
   * - ``check-outline``
     - the die area of each level against its outline goal (12,000 um2 for the partition, 132,000 um2 for the
       top), and the top's aspect, 2:1 within 2%
     - the die of the first full pass, 1.88 to 1 (``tests/cases/checks/outline_first_pass.def``)

``make bank-check``, which CI runs, holds the placed partition and its flow settings to the floorplan and
scan targets: utilization of the placeable area, keep-outs, pin side and layers, macro orientation, 14 chains
of at most 500 flops, and routing layers.

In the clean run N (run record *Outline at 2:1, spare cells and the ECO stage*) every own check passed on the
routed levels, and ``make check-own`` passed all seven. In run W (run record *Mutant survivors*) all eight,
with the clock gate check, passed on each of the three releases.
