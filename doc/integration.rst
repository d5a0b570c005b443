Makiling-CMB integration notes
==============================

Makiling-CMB is delivered as one hardened block, ``cmb_top``, about 264 x 497 um, that contains eight
copies of the hardened partition ``cmb_bank``. It sits in the slot between the two PCIe controllers on the
west and the flash fabric on the east. This note lists what you need to place it in the chip. The ports and
registers are specified in *Makiling-CMB interface*, and the floorplan and budgets are derived in
*Makiling-CMB specification*.

Status
------

The block is not yet signed off. Until one sign-off run passes at both levels, every open item stands in
``signoff/pending`` with its best figure, and ``runs/`` holds the record of each run. Take the views below as
working views until then.

Hand-off views
--------------

The Makefile builds the following views for each level from a clean checkout.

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
     - abstract with the ports on the edges below, M1 to M9 used
   * - Liberty
     - slow (SS 0.63 V 100 C) and fast (FF) corners
     - slow and fast corners
   * - netlist
     - gate level with scan chains
     - gate level, partitions as instances ``u_bank0`` to ``u_bank7``
   * - SPEF
     - extracted at each corner
     - extracted at each corner, for the top's own nets
   * - SDC
     - ``func`` and ``shift``, with the partition budgets
     - ``func`` and ``shift``

The hand-off also carries the flat timing reports of both levels with extracted parasitics, the pin
assignment written by the floorplan scripts, and the constraints under ``constraints/``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - What the chip must provide
   * - ``clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``apb_pclk``
     - 100 MHz, with no phase relation to ``clk`` required, and 100 MHz in scan shift
   * - ``rst_n``
     - active low, asserted and released at any time, with ``clk`` running
   * - ``apb_presetn``
     - active low, asserted and released at any time, with ``apb_pclk`` running
   * - ``scan_en``
     - 0 in functional mode, 1 during shift

Both resets are synchronized inside the block, each in its own domain, so they need no timing relation to
either clock. At power-up only, hold ``apb_presetn`` low for at least five ``apb_pclk`` cycles before you
release ``rst_n`` (*Makiling-CMB interface*, Power-up). If the chip derives ``apb_pclk`` from ``clk``, deliver
the divided clock itself at the ``apb_pclk`` pin. The block treats the two clocks as asynchronous in every
case. After ``rst_n`` is released the request ports stay not ready for about 520 ``clk`` cycles while the
banks initialize their SRAM.

Ports and budgets
-----------------

Every input goes to a register and every output comes from a register. The constraints drive each input
with ``BUFx4_ASAP7_75t_R`` and load each output with 10 fF. Positions are in um from the south-west corner,
for the partition outline of 104.06 x 114.21 um and the 56 um spine of the specification. Each group lies
in a 10 um row channel or at an end of the spine.

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - Ports
     - Edge
     - Position
     - Time outside the block
   * - ``host0_*``
     - west
     - y 367.7 to 377.7
     - 400 ps of 1,000 ps
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - y 243.5 to 253.5
     -
   * - ``host1_*``
     - west
     - y 119.3 to 129.3
     - 400 ps of 1,000 ps
   * - ``fetch_*``
     - east
     - y 243.5 to 253.5
     - 500 ps of 1,000 ps
   * - ``apb_*``
     - east
     - y 243.5 to 253.5
     - 4.5 ns of 10 ns
   * - scan bits 0 to 55 (banks 0 to 3) and 112 to 121 (top)
     - north
     - x 104 to 160
     - 4 ns of 10 ns in shift
   * - scan bits 56 to 111 (banks 4 to 7) and 122 to 131 (top)
     - south
     - x 104 to 160
     - 4 ns of 10 ns in shift

In shift every port takes 4 ns of the 10 ns period outside the block. The minimum delay is 0 on every port.

Scan
----

The block has 132 scan chains, each with its own ``scan_in`` and ``scan_out`` bit, and each holds at most 500
flops of one clock domain. Bits 14b to 14b + 13 are the chains of bank b (442 or 443 flops each), bits 112 to
130 the top's ``clk`` domain (at most 414 flops each) and bit 131 its ``apb_pclk`` domain (89 flops). In
shift both clocks run at 100 MHz and ``scan_en`` is held at 1, which also opens every clock gate. The chain
lengths are printed by the scan stitching of each level.

Supply
------

VDD and VSS enter on M9 at 95 bump sites in pairs of columns, VDD at x = 51.5 + 40k and VSS at x = 56.5 + 40k
(k = 0 to 4), VDD at y = 23.54 + 50j (j = 0 to 9) and VSS at y = 48.54 + 50j (j = 0 to 8), in um from the
die's south-west corner. The chip must feed every site over a pad of at least 16 um. The static drop limit of
3% per rail is counted from the bump sites down, 2% in the top's grid and 1% inside each partition. The
block draws about 185 mW at 0.7 V in the workload run, or 5.3 mA per VDD site, and the macros count 3 mW
per ``fakeram_256x128`` and 1 mW per ``fakeram7_256x32``.

Estimates
---------

The SRAM macros are the kit's abstract ``fakeram_256x128`` and ``fakeram7_256x32``. Their Liberty views are
characterized at the typical corner only (0.7 V, 25 C), and the partition's constraints derate their delays by
10% early and late. Every figure that rests on them is an estimate: timing of paths into and out of the
macros, the macros' power and the IR drop that follows from it, and the macro area and pin positions. The run
records mark each such figure, and a real memory compiler's views must replace the abstract ones before tape
out.
