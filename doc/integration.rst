Makiling-CMB integration notes
==============================

Makiling-CMB is delivered as one hardened block, ``cmb_top``, 256.608 x 514.080 um, that contains eight
copies of the hardened partition ``cmb_bank``, 100.278 x 118.530 um. It sits in the slot between the two PCIe
controllers on the west and the flash fabric on the east. This note lists what you need to place it in the
chip. The ports and registers are specified in *Makiling-CMB interface*, and the floorplan and budgets are
derived in *Makiling-CMB specification*. The outline, pins, bump plan and scan ports are the
same in every release. The figures below are release 1.0's (commit ``1a08124``, run O, a ``make signoff``
from a clean clone of that commit followed by ``signoff run --release`` at both levels, run record *Release
1.0*) unless another run is named, and section `Releases 2.0 and 2.1`_ gives the current release's.

Outline and pins
----------------

The die is 2.003 times as tall as it is wide. The partitions stand in two columns of four with a 56.052 um
spine between them, the west column R0 and the east column MY, and 9.918 um plain channels between the rows.
The top routes signals on M2 to M7 and its supply grid on M8 and M9. Positions are in um from the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 32 12 26 30

   * - Ports
     - Edge
     - Position
     - Time outside the block
   * - ``host0_*``
     - west
     - y 381.11 to 390.03
     - 400 ps of 1,000 ps
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - y 252.66 to 261.58
     -
   * - ``host1_*``
     - west
     - y 124.21 to 133.13
     - 400 ps of 1,000 ps
   * - ``fetch_*``
     - east
     - y 252.66 to 261.58
     - 500 ps of 1,000 ps
   * - ``apb_*``
     - east
     - y 252.66 to 261.58
     - 4.5 ns of 10 ns
   * - scan bits 0 to 55 (banks 0 to 3) and 112 to 121 (top)
     - north
     - x 100.78 to 155.83
     - 4 ns of 10 ns in shift
   * - scan bits 56 to 111 (banks 4 to 7) and 122 to 131 (top)
     - south
     - x 100.78 to 155.83
     - 4 ns of 10 ns in shift

Every input goes to a register and every output comes from a register. The constraints drive each input
with ``BUFx4_ASAP7_75t_R`` and load each output with 10 fF, and the minimum delay is 0 on every port. Each
budget counts from the mean clock arrival at the block's registers: the hand-off constraints name, for every
port, the register whose arrival is that mean at the corner, as a ``-reference_pin``. The partition's 754
pins stand on its east edge on M4 and M6 at a 0.151 um pitch, and its own budgets are in the specification
(Partition port budgets).

Hand-off views
--------------

``make handoff`` builds the following views in ``build/handoff/`` from a clean checkout, with a manifest
(``MANIFEST.tsv``) that names for each view the make target, the commit and build folder it came from, and
whether its figures rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``cmb_bank``
     - ``cmb_top``
   * - GDS
     - the partition, with the SRAM macros
     - the whole block, with the eight partitions merged
   * - LEF
     - abstract with every signal pin on the east edge, M1 to M6 used
     - abstract with the ports on the edges above, M1 to M9 used
   * - Liberty
     - slow (SS 0.63 V 100 C), fast (FF) and typical (TT)
     - slow, fast and typical
   * - netlist
     - gate level with scan chains and spare cells
     - gate level, partitions as instances ``u_bank0`` to ``u_bank7``
   * - SPEF
     - sign-off's extraction, slow, fast and typical
     - sign-off's extraction of the top's own nets, slow, fast and typical
   * - SDC
     - ``func`` and ``shift`` at each corner, stand-alone
     - ``func`` and ``shift`` at each corner, stand-alone

The constraints of the project measure each port budget's reference on the built clock tree. The handed-over
SDC has that reference written out as a plain ``-reference_pin`` for every port, so it needs nothing beyond a
timer. ``make handoff-sdc-check`` times each level with both sets, and passes when they give the same WNS,
TNS and port slack within 0.1 ps and neither misses (Hand-off constraints, below). The hand-off also
carries the partition budgets (``cmb_bank_budgets.toml``), both levels' pin assignment and floorplan
records, the bump plan and the flat timing reports of both levels.
The SPEF of each corner is the extraction that sign-off and the flat timing read. One set of extraction rules
serves every corner, so the three files are equal. The layout flow's own extraction is not handed over,
because it times the top's worst setup path about 39 ps worse (-9.2 ps on ``fetch_rsp_rdata[114]`` in run N).

Releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~

Releases 2.0 and 2.1 are the 1.2 GHz grade, with the same outline, pins, bump plan and scan ports. Release
2.1 repairs three faults at the ports (*Makiling-CMB specification*, 1.2 GHz grade), so take it in place of
2.0. Its partition is release 2.0's, and its top is laid out again. ``make
handoff-1200`` builds the same views in ``build/grade/handoff/``, and ``make handoff-sdc-check-1200`` checks
its constraints. Its ``clk`` runs at 833 ps in ``func``, and the fetch port keeps 500 ps. The host ports
take 400 ps outside the block in and out, as in release 1.x, and the grade's limits hold them to 400 ps, so
your transaction layer may use 400 ps. The partition's
budgets are the grade's own (``cmb_bank_budgets.toml`` in that hand-off): inputs arrive by 370 ps (valid,
grant, reset and scan) or 450 ps (request payload and settings), and outputs leave 560 ps outside. About a
quarter of the top's cells are SLVT, so its leakage is higher than release 1.x's.

Both clock trees of the grade are built from SLVT buffers. In release 2.1's run G20 the mean arrival of
``clk`` at the port registers at the slow corner is 230.2 ps in ``cmb_bank`` and 383.6 ps in ``cmb_top``,
and the port registers lie within 20.4 ps and 27.3 ps of their mean. In the flat timing of run G20 the
host ports keep +25.2 ps on their inputs and +38.3 ps on their outputs at 400 ps, and the fetch port
+21.6 ps and +20.5 ps at 500 ps.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

Each port delay in the handed-over SDC counts from the clock pin of the register nearest the mean clock
arrival at that corner. Sign-off's timer (OpenROAD) takes that register's arrival on the path's own side,
the late one for setup and the early one for hold, with no credit for clock tree that the register shares
with the path. The project writes the hand-off constraints and checks them in the same timer and on the
same Liberty files, so each file names the register that sign-off names and gives sign-off's figures.

A timer that times the reference as a capture clock, with the early arrival for setup and a credit for the
common clock tree, reads an output budget tighter by the spread between the register's late and early
arrival, less that credit. For release 1.1 at the slow corner the layout tool's timer read
``fetch_rsp_rdata[114]`` at -4.80 ps that way, where sign-off reads +70.8 ps (run U, run record *Release 1.1
timing*). Sign-off counts from its register's late arrival, 44.9 ps after the mean, and the layout tool's
timer counted from its register's early arrival, 46.1 ps before the mean, with 15.4 ps of credit. If your
timer takes the early side, expect the top's output setup to read about 75 ps worse than in the table
below, and compare with the run record's report lines. The constraints that runs O and T handed over were
written in the layout tool's timer and name other registers, and run U wrote both releases' constraints
again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Release 1.1, slow corner, func (run U)
     - Sign-off's timer
     - Early side with credit
   * - top setup WNS
     - +29.1 ps (from ``fetch_rsp_ready``)
     - -4.8 ps (``fetch_rsp_rdata[114]``)
   * - ``fetch_rsp_rdata[114]``
     - +70.8 ps
     - -4.8 ps

The SPEF declares ``|`` as its divider, and the DEF's flat names hold ``/``. In OpenSTA or OpenROAD, set the
path divider to ``|`` (``sta::set_path_divider``) while you read it, or a third of the drivers lose some or
all of their parasitics. The kit's clock gates give their falling clock arc a condition that scan shift holds
true, and OpenROAD then passes no rising edge through a gate held open. Sign-off, and the project's
hand-off, time with that condition taken out of the Liberty files.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - What the chip must provide
   * - ``clk``
     - 1.0 GHz in functional mode (1.2 GHz in releases 2.0 and 2.1), 100 MHz in scan shift
   * - ``apb_pclk``
     - 100 MHz, with no phase relation to ``clk`` required, and 100 MHz in scan shift
   * - ``rst_n``
     - active low, asserted and released at any time, with ``clk`` running, and low across at least one
       rising edge of ``clk`` (a shorter pulse may be ignored)
   * - ``apb_presetn``
     - active low, asserted and released at any time, with ``apb_pclk`` running, and low across at least one
       rising edge of ``apb_pclk``
   * - ``scan_en``
     - 0 in functional mode, 1 during shift

The clock trees of both levels are built inside the block, so the chip delivers ``clk`` and ``apb_pclk`` at
their pins with no insertion of its own to balance.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock figure (run O)
     - ``cmb_bank`` alone
     - ``cmb_top``
     - Corner
   * - mean clock arrival of ``clk`` (insertion delay)
     - 333.7 ps
     - 625.5 ps
     - slow (SS)
   * - mean clock arrival of ``clk``
     - 166.3 ps
     - 325.3 ps
     - fast (FF)
   * - mean clock arrival of ``clk``
     - 225.9 ps
     - 433.2 ps
     - typical (TT)
   * - skew between registers of ``clk``
     - 35.8 ps
     - 43.3 ps
     - slow
   * - port registers from the mean
     - 17.4 ps
     - 21.7 ps
     - slow
   * - mean clock arrival of ``apb_pclk``
     - 
     - 222.2 ps
     - slow

The mean arrival is the mean clock arrival at the level's registers from its clock pin, from which every port
budget of that level counts, and the port skew is the largest distance of a port register from that mean.
At the top, the partitions' registers count into neither figure, since sign-off times the partitions by their
views.

Both resets are synchronized inside the block, each in its own domain, so they need no timing relation to
either clock. Each reset alone does the following at the ports (*Makiling-CMB interface*, Resets):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - At the ports
   * - ``rst_n`` asserted
     - every ``req_ready`` is low from the fourth rising edge of ``clk`` after the assertion at the latest, a
       request accepted before that may be lost without a response, and ``rsp_valid`` falls. An APB
       transfer started while ``rst_n`` is low ends with ``apb_pslverr`` high and no effect, and one in
       progress at the assertion ends with or without it and never takes effect after the reset.
   * - ``rst_n`` released
     - the banks sweep their SRAM for 512 cycles, and the request ports become ready at the edge given in
       *Makiling-CMB interface* (Resets). Every window is disabled, so host requests are denied until
       firmware programs one. APB transfers end with ``apb_pslverr`` for up to five ``apb_pclk`` cycles.
   * - ``apb_presetn`` alone
     - the APB slave resets and a transfer in progress is abandoned. Core registers and traffic are
       untouched, and a transfer started after the release gets wait states and then completes.

At power-up, hold ``apb_presetn`` low for at least five ``apb_pclk`` cycles before you release ``rst_n``
(*Makiling-CMB interface*, Power-up). If the chip derives ``apb_pclk`` from ``clk``, deliver the divided clock
itself at the ``apb_pclk`` pin. The block treats the two clocks as asynchronous in every case.

Scan
----

The block has 132 scan chains, each with its own ``scan_in`` and ``scan_out`` bit, and each holds at most 500
flops of one clock domain. Bits 14b to 14b + 13 are the chains of bank b (442 or 443 flops each), bits 112 to
130 the top's ``clk`` domain (413 or 414 flops each) and bit 131 its ``apb_pclk`` domain (89 flops). In shift
both clocks run at 100 MHz and ``scan_en`` is held at 1, which also opens every clock gate. Every chain of
both levels shifts a pattern through from ``scan_in`` to ``scan_out`` in the project's shift simulation of
run O (``make check-scan``). The spare flops are on no chain.

Supply
------

VDD and VSS enter on M9 at 95 bump sites in pairs of columns, VDD at x = 51.5, 91.5, 131.5, 161.5 and
201.5 um and VSS 5 um east of each, VDD at y = 32.04 + 50j (j = 0 to 9) and VSS at y = 57.04 + 50j (j = 0 to
8), in um from the die's south-west corner. ``build/handoff/cmb_top/cmb_top_bumps.toml`` lists the feed points
under each pad. Feed every site over a pad of at least 16 um.

The block draws 185.6 mW at 0.7 V in the sustained workload run of sign-off (178.4 mW of it in the eight
partitions, 19.3 mW of each partition's 22.3 mW in its four SRAM macros, and 3.2 mW in the top's clock tree),
about 265 mA on each rail, or
5.3 mA per VDD site and 5.9 mA per VSS site. The static drop of that run is 1.29% on VDD and 1.51% on VSS in
the top's grid and 0.32% and 0.37% inside a partition, 1.61% and 1.88% per rail in all (``make
check-ir-split``).

The static drop limit of 3% per rail is counted from the bump sites down, 2% in the top's grid and 1% inside
each partition, with each ``fakeram_256x128`` drawing 3 mW and each ``fakeram7_256x32`` 1 mW.

Spare cells
-----------

Both levels carry spare gates for metal-only changes, named ``spare_<n>_<kind>``: 37 clusters in each
partition (296 cells) and 62 in the top's spine (496 cells), each of two inverters, a NAND2, a NOR2, an
AOI22, a buffer, a scan flop clocked by ``clk`` and a tie cell that holds every spare input low. They are
fixed in the base layers, about 1% of each level's cell area, and their outputs are open.

Estimates
---------

The SRAM macros are the kit's abstract ``fakeram_256x128`` and ``fakeram7_256x32``. Their Liberty views are
characterized at the typical corner only (0.7 V, 25 C), and the partition's constraints derate their delays by
10% early and late. Every figure that rests on them is an estimate: timing of paths into and out of the
macros (and so every setup and hold figure of the partition, its Liberty views and the flat timing), the
macros' power and the IR drop that follows from it, and the macro area and pin positions. The hand-off
manifest marks each view that rests on them, and a real memory compiler's views must replace the abstract
ones before tape out.

What was not checked
--------------------

* The partitions' register arrivals in the top's own sign-off come from their timing views, and only the
  project's flat timing reads both levels together. Its setup margin is the smallest of any check: +0.5 ps
  in release 1.0 (run O), +11.4 ps in release 1.1 (run T), +5.8 ps in release 2.0 (run G16) and +20.5 ps
  in release 2.1 (run G20).
* Metal fill was not inserted and density was not checked, because the flow defines no fill for its ASAP7 platform.
* Antenna rules were not checked, since the kit has none (sign-off marks the check not applicable).
* Dynamic IR drop and electromigration were not analysed. The static drop counts the macros' fixed power.
* Gate-level simulation ran without delays (sign-off's gatesim), so glitches and timing were judged by
  static timing alone.
* Release 1.1's partition change used three spare gates in metal. The top's change needed more than the
  spares could carry at 1 GHz and was made with new cells, every cell of 1.0 held in place (run record
  *Release 1.1*).
