Sign-off of the routed partition
================================

The partition was taken to GDS with the clock tree, global routing, detailed routing and fill stages
(``make bank-final bank-gds``) and signed off with ``signoff run signoff/cmb_bank.toml --out
build/signoff/cmb_bank``. Three runs decided something.

First run: the routed netlist was wrong
---------------------------------------

The layout met timing at both corners in both modes, routed without a violation and passed DRC and LVS,
but its netlist did not do what the RTL does::

   FAIL  equiv        fail outputs: 2 of 167 outputs differ from the synthesised netlist: epoch_zero[3], rsp_data[126]
   FAIL  rtl          fail registers: 4 of 6164 registers' next states differ from the RTL: u_epoch.count[3][2], ...
   FAIL  gatesim      fail final/test=workload: ... expected ... data 5a0939ed..., seen ... data 1a0939ed...
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[10], ...

Equivalence of the netlist after each stage placed the fault in the clock tree stage, and the scan
reordering alone, applied to the placed database after a tree, reproduced it. The script had moved the
last flop's path to ``scan_out`` by moving the first buffer on it, and on chain 8 that buffer also fed
``u_epoch.count[3][2]``'s function. Each ``scan_out`` now gets a buffer of its own beside the port, which
also cured the three unbuffered scan ports, and only buffers left driving nothing are removed.

The driver fight on ``scan_out[0]`` came from placement. Repair had joined the constant net behind the
scan outputs with the port net of ``scan_out[0]``, and after stitching that net still fed a constant
SRAM input (``u_meta/wd_in[18]``) under the port's name, so the netlist written from the layout showed
two drivers. The stitch now renames every net that keeps a scan port's name after the port has moved.
A second run found this still failing with the first, per-port rename, and was stopped.

The first run also missed the mutant score (25 of 30 caught, 83.3% against 85%). The testbench is not
part of the layout, and the third run on the same testbench passed this check.

Third run
---------

With both fixes, every check of the layout, timing and function passes. The only failure is the record
check, because ``runs/signoff.csv`` has no row for ``cmb_bank`` yet::

   ERROR record       error run: runs/signoff.csv has no row for cmb_bank: run once with --record, and commit it
   SIGNOFF FAIL cmb_bank (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - First run
     - Third run
   * - setup slack, functional mode, slow corner
     - +62.4 ps
     - +50.4 ps
   * - hold slack, fast corner (a scan input)
     - +8.7 ps
     - +9.4 ps
   * - hold slack, slow corner (a request input)
     - +26.2 ps
     - +26.3 ps
   * - clock latency and skew at the slow corner
     - 
     - 299 ps, 23 ps
   * - worst clock slew at a register
     - 
     - 24.9 ps
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - standard-cell area, utilization of the core
     - 3,542 um2
     - 3,564 um2, 62.3%
   * - placed cells (no fill or taps)
     - 
     - 18,873
   * - wire length
     - 
     - 186,556 um
   * - power in the workload run
     - not run
     - 22.1 mW (19.3 mW in the SRAMs)
   * - static IR drop (limit 1%)
     - not run
     - 0.33% (VDD), 0.31% (VSS)

The SRAMs see the clock 130 to 150 ps ahead of the registers at the slow corner (146 to 172 ps against
a mean register arrival of 299 ps), so their inputs meet hold by more than 330 ps without a hold buffer,
and the read data registers meet hold by 49.9 ps. Figures of paths into and out of the SRAMs, their power
and the IR drop that follows rest on the typical-only SRAM views and are estimates.

Not checked here
----------------

The layout picture and the views for the top (``build/bank/views``) were made from this layout, but the
views were not yet timed against the top. ASAP7 has no antenna rules, and the DRC deck ran on 36 of the
die's 132 windows.
