Makiling-CMB specification
==========================

Makiling-CMB is the controller memory buffer of one controller in a dual-port NVMe SSD. Two PCIe functions,
one per host, and the controller's submission-queue fetch engine share 64 KB of SRAM. The SRAM is split into
eight banks of 8 KB, and each bank is a hardened partition (``cmb_bank``, instances ``u_bank0`` to
``u_bank7``) with its own request queues, arbiter, error correction and write-epoch counters. The top level
(``cmb_top``) holds the host address windows, the request and response crossbar, the flush logic and the
APB registers. The block is built in ASAP7 and runs at 1.2 GHz in releases 2.0 and 2.1 (`1.2 GHz grade`_) and at
1.0 GHz in release 1.x.

What you see at the ports and registers is specified in *Makiling-CMB interface*. The findings of the
design review with their fixes are in *Makiling-CMB design review*, the model checking of the flush protocol
and the bank pipeline in *Makiling-CMB model checking*, and the testbench and its runs in *Makiling-CMB
verification*.

Design
------

Data flow
~~~~~~~~~

Each of the three ports (host 0, host 1, fetch) is a valid and ready request link and a valid and ready
response link, one 128-bit beat per cycle. Source numbers are the same everywhere: 0 is host 0 (PCIe
function 0), 1 is host 1 (function 1) and 2 is the fetch engine.

A host request passes through the port register, the window check into the translation register, and the
half stage of the bank's spine half, which broadcasts the request to the four banks of that half, with one
valid per bank. A fetch request skips the window check. The bank queues the request, arbitrates, and
accesses its SRAM. A read result waits in the bank's response queue for that port until the return allocator
grants it, then travels on the bank's return bus to the port's output buffer.

The 16-bit buffer offset selects a byte with bits 3:0, the bank with bits 6:4 and one of 512 words in the
bank with bits 15:7. Consecutive 16-byte words therefore go to consecutive banks. This is the interleaving
of *Interconnect analysis and system integration for a RISC-V based System on Chip* (section 4.3, figure
4.4), at the granularity of one word. A stream of consecutive words from one port visits every bank in turn,
so three streams that start on different banks never meet on a bank. The sustained workload and the
fairness test take their cases from the same thesis (section 5.2, table 5.2): one requester against three
contenders, on the same bank and on different banks.

Bank partition
~~~~~~~~~~~~~~

A bank holds 512 words in two halves. Each half is a ``fakeram_256x128`` data macro beside a
``fakeram7_256x32`` that holds the check bits, the owner function and the private bit of each word. The four
macros sit behind the SRAM wrapper ``cmb_sram``. Word bit 8 selects the half.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - request queues
     - three FIFOs (``req0``, ``req1``, ``req2``), ``QUEUE_DEPTH`` entries each (6, range 2 to 6), 157 bits per
       entry
   * - arbiter
     - weighted round robin over the three queue heads, 4-bit weights from registers (0 acts as 1), one grant
       every cycle while any head is eligible
   * - error correction
     - SEC-DED (72,64) on each 64-bit lane, the upper lane's code also covering the owner and private bits
   * - read-modify-write
     - a write with any byte enable low reads the word, merges its bytes and writes it back three slots after
       its grant
   * - epoch counters
     - for each host function and each of two epochs, the number of accepted shared host writes not yet
       written or dropped
   * - response queues
     - one per port, 5 entries of 140 bits (data, tag, status)
   * - sweep and region clear
     - writes every word after each core reset, and a chosen range of words on request, as a fourth
       arbitration source of weight 1
   * - error events
     - one event register (corrected, uncorrectable, isolated read, isolated write) with source and word,
       at most one event per access

A request queue entry holds the write bit, the word, 128 bits of payload, the byte enables, the function,
the private bit and the epoch. Writes are posted and need no tag, so a read carries its tag in payload bits
9:0 and the entry has no tag field.

The pipeline is fixed. In the arbitration cycle the granted head drives the SRAM inputs through one register
(edge g, the grant). The SRAM is read or written at g + 1, the read data is registered at g + 2, and the
following cycle decodes and corrects it and writes the response queue at g + 3. A partial write takes two
SRAM slots, its read and its write-back, which is loaded into the SRAM input register at g + 3 and written at
g + 4. The arbiter grants nothing for the slot at g + 3. Decode, merge and re-encode share one cycle, and
the re-encode adds the check bits of the new bytes (made at the grant) to those of the kept bytes, so it
does not wait for the correction. The write-back distance is ``WRITE_BACK_DISTANCE`` (3) in
``cmb_bank_pkg``. Set to 4, it gives the re-encode a cycle of its own, and the hazard rules below still cover
every pending write-back. At a distance of 3 the partition met setup after global routing with 40.5 ps to
spare (run record *Clock tree and hold repair of the partition*), an estimate because it rests on the
abstract SRAM models.

Two hazard rules apply to a word with a pending write-back, and no access ever stalls for a hazard:

1. A read takes the newest merged word instead of the SRAM data.
2. A write, partial or full, is executed as a read-modify-write with its own byte enables. It merges onto
   the newest merged word and writes back after the older write-back. A full write converted in this way
   replaces data, metadata and error state and skips the isolation check, so the conversion keeps only the
   order.

For a request granted at g, the pending write-backs are those of the read-modify-writes granted at g - 1 and
g - 2, and the newest matching one wins. The one granted at g - 3 owns the slot at g, so nothing is granted
then. The bank keeps the last two merged words for forwarding, including the one written at the previous
edge.

Arbitration
^^^^^^^^^^^

The arbiter holds a pointer and the credit left in the pointer source's turn. Every cycle it grants the first
eligible source from the pointer on. A grant to the pointer source spends from its credit, and a grant to
another source starts that source's turn with its full weight (0 reads as 1, and the clear source always has
weight 1). A read-modify-write costs two, whether it is a partial write or a full write converted by hazard
rule 2. A grant that uses up the credit, or more, passes the turn to the next source with its full weight. The
arbiter is work-conserving, so a source with nothing eligible never holds the bank idle. The scheme is the
round robin of *A Survey of Cluster Based Multi-Processor system design with IP-Cores* (section 2.2), with
weights added per source.

A read is eligible only while its port's response queue has more free entries than reads of that port in
flight. A write, full or partial, needs no credit, and every head is ineligible in a reserved write-back slot.

Response queues
^^^^^^^^^^^^^^^

A read granted at edge 4 enters the response queue at edge 7 and leaves at edge 8 at the earliest. When a
port reads one bank back to back, the queue holds one entry and three reads are in flight at each grant, and
the rule needs more free entries than that, so the depth is five. With five entries a single port reading a
single bank is granted every cycle.

The return register (``rsp_data``, ``rsp_tag`` and ``rsp_status``) loads the head of the granted port's queue
at an edge with that port's ``rsp_grant`` bit high, and zero at every other edge, so that the top can combine
the banks' returns by OR. The top grants at most one port of a bank per cycle.

Epoch counters and retirement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A shared host write counts in its function's count for its epoch from the edge at which it enters the
request queue. ``epoch_zero`` bit 2f + e is a register that shows whether count (f, e) was zero before the
last edge, so it lags the count by one edge. A write leaves its count, and pulses ``epoch_retired``, at the
edge at which the SRAM is written: g + 1 for a full write, g + 4 for a read-modify-write. A partial write that
is dropped as isolated keeps its reserved slot but writes nothing, and it leaves its count at g + 4 like a
written one. Private host writes pulse ``epoch_retired`` without being counted, and fetch writes and clear
writes do neither. Each count is 4 bits, which covers a full queue and the pipeline behind it.

Errors seen by the bank
^^^^^^^^^^^^^^^^^^^^^^^

Every read and every partial write is decoded. A converted full write is not checked and reports nothing.
Each access reports at most one event, the first that applies of isolated, uncorrectable and corrected. A
read or write that takes a pending merged word instead of the SRAM data never reports a correction, because
the write that merged the word already did. A partial write that reads an uncorrectable lane writes that lane
back poisoned (two check bits flipped), even when the write replaces every byte of the lane, and only a full
write clears it.

An event is reported at the partition's pins for one cycle with ``err_valid`` high, and ``err_kind`` (0
corrected, 1 uncorrectable, 2 isolated read, 3 isolated write), ``err_source`` and ``err_word`` change at the
same edge. Between events the three hold their values, and a core reset clears them to zero. The top reads
them only together with ``err_valid``.

An injection is armed by a ``cfg_inject_arm`` pulse, which also latches the two bit positions and the
two-bit flag, so later changes of ``cfg_inject_*`` do not move an armed injection. It applies to the next full
write granted from a request queue, converted or not, and then the bank disarms. Clear writes never take it.

Region clear
^^^^^^^^^^^^

The partition registers ``cfg_clear_start`` and the range at its edge. The registered pulse loads the range
and starts the clear one cycle after the pulse reaches the partition, unless a sweep or a clear is running, in
which case it is ignored. Nothing starts when the first word is above the last. In release 1.1 (``eco/rtl.patch``) the top computes the wrap and sends a start only to the banks that a wrapped range reaches, and a bank then clears from its first word up to word 511 and on from word 0. Both levels change, because only the top sees the whole offsets and only the bank can clear a range that wraps in one pass. The partition's change is made in metal with three spare gates. The top's change needs a 12-bit compare of the offsets that the spare gates cannot carry at 1 GHz, so it is made with 124 new cells placed beside the logic they serve, while every cell of release 1.0 keeps its master and place (run record *Release 1.1*). Clear writes are granted one
word at a time as a fourth source and act as full writes. ``cfg_busy`` falls at the edge at which the last
clear write is granted, and that write reaches the SRAM one edge later, before any read granted afterwards.

Top level
~~~~~~~~~

Each port has a port register (a two-entry skid buffer) in the spine where its row channel meets it. For a
host, the window lookup of each request is taken in the cycle after the port accepts it, and its outcome
(match, buffer offset and private bit) is kept with the request while it waits in the port register. Every
request is therefore checked against the windows as they were when it was accepted. The translation is
registered in a translation register, which sits between the port register and the half stages. The fetch
port has no translation register, so its requests reach the half stages one cycle earlier. Each function has
eight windows with base, limit, target and enable, read, write and private bits. The lowest-numbered enabled
window that contains the address and permits the operation is used. A host read or write that no window
permits is denied at the top and never reaches a bank. A host write with no byte enable is dropped before the
window check, so it is never denied. The fetch port is trusted. It gives the buffer offset directly and
names the function on whose behalf it acts and the private bit of its writes.

Each port then has one half stage (a two-entry skid buffer) in each spine half, which broadcasts to that
half's four banks with one valid per bank. A port accepts requests in order, so it waits while the bank at
the head of its stream is full, and a full bank stalls only the ports that address it.

The return allocator near the spine centre keeps, for each port and bank, the count of responses that are in
the bank's response queue or on their way, from the ``rsp_read`` pulse that the bank sends when it reads the
SRAM for a read. Every cycle it matches at most one bank to each port and one port to each bank, round
robin, and only for a port whose output buffer has more free entries than grants to that port in flight.
Each bank keeps a pointer over the three ports and each port a pointer over its sources (the eight banks,
its local responses and its flush completion), and a grant moves both past the one granted. The order that
this gives a port is stated in *Makiling-CMB interface* (Response order).
The grant is registered and reaches the bank as ``rsp_grant``. Because a port takes at most one bank per
cycle, the return buses of each half's four banks are combined for each port by AND and OR with that port's
registered grant, in a module of its own (``cmb_half_combine``) that is placed beside its half, so one
combined bus per port crosses the spine centre.

Responses that the top makes itself (denied reads and reserved operations) wait in a queue of four tags per
port, and a flush completion waits in the flush control. Both are candidates of the allocator beside the
eight banks, so at most one response enters each output buffer per cycle. The output buffer holds five
responses, a head register that drives the port and four entries behind it. In release 2.1 each of its
registers takes one of two next values computed ahead of ``rsp_ready``, so that the port's late input only
selects between them.

Flush and epochs
~~~~~~~~~~~~~~~~

Each host has an open epoch bit, and every shared write that the host issues carries it. A flush closes the
open epoch when it leaves the port register, so later shared writes carry the other one. A flush held behind
an unfinished flush has closed nothing yet, so no write ever carries an epoch that a flush is still
draining. The flush travels as a marker down the host's stream behind every write accepted before it and
enters the half stages of both halves. When the marker has left both, every earlier write sits in a bank
queue and has been counted. The top then waits for the ``epoch_zero`` reports to catch up, waits until all
eight banks report the closed epoch's count at zero for that host, and sends the flush response (status okay,
data zero). A second flush from the same host waits in the port register until the first completes.

The report path is two registers, the bank's ``epoch_zero`` and the top's sample of it. The last write ahead
of a marker enters its bank queue at least one edge before the marker leaves its half stage. The flush
control records the marker's departure at the next edge and then waits one more edge before it reads the
reports, so every report that it reads already counts that write. This is the condition that *Makiling-CMB
model checking* (Decisions taken to write the models) proves: the wait after the markers have left must be at
least as long as the report path. The model also lets the marker enter the two halves in different cycles,
with the port register holding it until both have taken it. The RTL moves the marker into both half stages at
the same edge, which is one of the orders that the model covers.

The counters are kept per function, so the other host's traffic never holds a flush back beyond the share of
bank slots that the weighted arbiter gives it. Private host writes and fetch writes are not counted, so a
flush covers only the host's own shared writes.

Isolation
~~~~~~~~~

Every write sets the word's owner to the writer's function and its private bit to the request's. A read of
a word that is private to the other function returns zero data with status isolated. The fetch port is held
to the same rule with the function it names. A partial write checks the metadata that it reads, or takes
from a pending write-back, and is dropped as an isolated write if the word is private to the other
function. A full write is never checked, because it cannot read the word first, and the window tables keep
one function's full writes out of the other's private regions.

Before a region moves from one host to the other, firmware stops the old host's port, discards its
responses, waits for its outstanding count to reach zero, and clears the region. The procedure is given in
*Makiling-CMB interface* (Region handover).

Error correction
~~~~~~~~~~~~~~~~

Each 64-bit lane has its own 8-bit SEC-DED code. A single-bit error is corrected and counted, and the read
returns okay. A read with an uncorrectable lane returns zero data with status uncorrectable, unless the upper
lane decodes and shows the word private to the other function, in which case isolated wins. A partial write
that reads an uncorrectable lane merges its bytes and writes the word back so that the bad lane still decodes
as uncorrectable. A full write always replaces data, metadata and error state, so it repairs a poisoned word.
An injection register flips one or two chosen bits of the codeword stored by the next full write of a chosen
bank.

Resets
~~~~~~

The block has two reset domains, ``rst_n`` for the core and ``apb_presetn`` for the APB slave. Each is
synchronized on assertion and on release by ``cmb_reset_sync`` (three stages), and the clocks run during
reset. The logic resets from the third stage. The synchronizer also gives an early output, which is low
while its second or its third stage is low. Every ``req_ready`` (host 0, host 1 and fetch) is gated by the
core's early output, so it falls with the second stage, and no request is ever accepted at an edge at which
the logic behind the port resets. The APB slave resets from the early output of its own synchronizer and
drops a waiting transfer from the second stage on. A transfer that the master starts after a reset that one
``apb_pclk`` edge samples gets wait states and then completes normally. Its write takes effect, and its read
returns the register's own value. Every flop has a synchronous reset or none, because no ASAP7 scan flop has
an asynchronous one.

The macros power up with random contents. Every core reset therefore starts a sweep that writes every word
of every bank in parallel with zero data, valid check bits, owner 0 and shared (512 cycles). No request port
is ready until the sweep ends.

A partition is a hardened block with pins of its own, and it keeps the same rule there. Its ``reqN_ready``
outputs are low from the edge after the first edge at which it samples ``rst_n`` low until the edge after
``cfg_busy`` falls at the end of its sweep, and ``cfg_busy`` is high from that first reset edge until the
sweep's last write is granted. A transfer at the first reset edge itself is lost with the reset, as a
request accepted before the reset is at the top. A reset of the APB domain alone leaves the core registers
and traffic untouched.

Test
~~~~

Every flop is scanned. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``cmb_clock_gate``, with test enable
driven by ``scan_en``. Synchronizers are behind ``cmb_sync`` (two flops). Scan is inserted after synthesis,
and the scan outputs are tied low in the RTL. The chain plan is in `Test plan`_.

Read latency
------------

The requirement is at most 12 cycles from the edge at which a port accepts a read to the first edge with
``rsp_valid`` high, without contention. A host read takes 9, which leaves 3 for stages that timing may add.
A fetch read has no translation register and takes 8. The workload run of the testbench measures every port
and bank and prints ``FIGURE read_latency_cycles 9``, the worst port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - request accepted into the port register
   * - 1
     - window check and translation registered (host only)
   * - 2
     - half stage of the bank's half of the spine
   * - 3
     - request written into the bank queue
   * - 4
     - arbitration, SRAM input register
   * - 5
     - SRAM read, ``rsp_read`` pulse
   * - 6
     - read data register, the allocator counts the response
   * - 7
     - decode and correction, response queue written, allocator grant registered as ``rsp_grant``
   * - 8
     - bank return register, grant registered beside the half's combine
   * - 9
     - output buffer head register, ``rsp_valid`` high

For a fetch read every event from the half stage on comes one edge earlier. A denied read or a reserved
operation is answered after 5 cycles: it leaves the port register into the local queue at edge 1, the
allocator counts it at 2 and grants it at 3, the local return register loads at 4 and the output buffer at 5.

Floorplan
---------

Die and placement
~~~~~~~~~~~~~~~~~

The die is a rectangle of about 257 x 514 um, narrow from west to east, in the slot between the PCIe
controllers on the west and the flash fabric on the east. The eight partitions stand in two columns of four,
with a vertical spine between the columns that holds all of the top's logic, and 10 um plain channels
between the rows. Counting rows 1 to 4 from the north, bank 2r + c sits in row r + 1, with c = 0 in the west
column and c = 1 in the east column. Banks 0 to 3 form the north half of the spine and banks 4 to 7 the south
half.

Every partition faces the spine with the edge that holds all its signal pins. The master has its pins on
its east edge. The west column is placed R0 and the east column MY, so one master serves every placement.

The outline follows from the partition's width W and height H, the spine width s = 56 um, the channel
height c = 10 um and the margin m = 5 um north and south of the partition columns:

* die width = 2W + s
* die height = 4H + 3c + 2m = 4H + 40 um

A die twice as tall as it is wide needs 4H + 40 = 2(2W + 56), so H = W + 18 um. Both floorplan generators
take s, c, m and the aspect from one file (``flow/common/outline.py``), and the partition's generator sizes
its core with this relation, so the two levels cannot disagree. The die's aspect must lie within 2% of 2:1
(1.96 to 2.04), and its area within the outline goals of the limits, 132,000 um2 for ``cmb_top`` and
12,000 um2 for ``cmb_bank``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - partition outline
     - 100.28 x 118.53 um (derived below)
   * - spine
     - 56 um wide, full height (derived below)
   * - row channels
     - 10 um, three between the four rows (9.92 um on the track step)
   * - die width
     - 2 x 100.28 + 56 = 256.56 um, 256.61 um on the site grid
   * - die height
     - 4 x 118.53 + 3 x 9.92 + 5.18 + 5 = 514.06 um, 514.08 um on the row grid
   * - die area and aspect
     - 131,917 um2, 2.003 to 1

Partition core
~~~~~~~~~~~~~~

The four macros stand in one row along the west side of the partition, away from the spine, each data macro
beside its check macro. A macro has all its pins on its left edge on M4 and blocks M1 to M4, so every macro
is placed MY with its pins facing east, and a 4 um pin-access channel free of cells lies beside each pin edge.
The pins rise there to M5 and M6, which pass over the next macro to reach the logic. Every other macro edge
has a 1 um halo. The pockets north and south of the 42 um check macros are blocked for placement, because
rows that narrow beside a macro get no well taps.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - macro area
     - 2 x 16.72 x 84 + 2 x 8.36 x 42 = 3,511 um2
   * - macro row width
     - 1 + 2 x (16.72 + 4) + 2 x (8.36 + 4) = 67.2 um, 67.6 um on the macro grid
   * - macro row height
     - 84 + 2 x 1 = 86 um
   * - area blocked by the macro row
     - 67.6 x 86 = 5,813 um2
   * - standard-cell area after synthesis, with scan flops
     - 3,136 um2 (13,737 cells, 6,195 flops, run N)
   * - placeable area at 56%
     - 3,136 / 0.56 = 5,600 um2
   * - core area
     - 5,813 + 5,600 = 11,413 um2

Utilization is standard-cell area over the placeable area, the core less the macro row with its halos and
channels. The standard-cell area is that of the synthesized partition at ``QUEUE_DEPTH`` 6 with every flop
counted as its scan twin. With H = W + 18 um from the die's aspect (Die and placement) and the core 2.16 um
smaller than the outline each way, W(W + 18) = 11,413 um2 gives a core of about 98.2 x 116.2 um. In the clean
run N (run record *Outline at 2:1, spare cells and the ECO stage*) the floorplan generator, which snaps the
macros and the core to the kit's grids, made a core of 98.12 x 116.37 um at the synthesized area, with a
placeable area of 5,605 um2 (56.0%) and a partition outline of 100.28 x 118.53 um (11,886 um2). The macro
row's 86 um then leaves about 15 um of rows north and south of it, and the 30 um east of it holds the queues
between the macros and the spine edge. The generator recomputes the core from the synthesized area, so these
sizes move with the netlist. On the first outline, from the netlist of the run record *Partition placement at
a queue depth of six*, it made a core of 101.8 x 112.1 um.

The hold buffers on the SRAM inputs and the ports, the clock tree and the spare cells come on top of this
area. In run N the routed partition held 3,646.5 um2 of cells after the ECO, 65% of the placeable area. On
the first outline, after the clock tree and global routing, the standard-cell area was 3,542 um2 with about
2,000 hold buffers, 63% of the placeable area (run record *Clock tree and hold repair of the partition*).

Queue depth
~~~~~~~~~~~

The customer's estimate was 21,000 cells per partition, and the architecture allows 2 to 6 entries per source
queue. Synthesis at each depth counted the following. The figures at depth 2 come from a trial synthesis
(``make bank-synth bank_PARAMETERS=QUEUE_DEPTH=2``), and those at depths 4 and 6 from the run record
*Partition placement at a queue depth of six*, which synthesized and placed the partition with each depth as
its default.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
   * - 2
     - 10,720
     - 4,280
   * - 4
     - 12,190
     - 5,216
   * - 6
     - 13,655
     - 6,164

Every depth stays below the estimate, so the default of ``QUEUE_DEPTH`` in ``cmb_bank`` is 6, the depth
nearest to it, and the top uses the default. The rates do not depend on the depth in this range, because
the queue runs at one transfer per cycle from two entries up. The frozen netlist at depth 6 counts 13,737
cells and 6,195 flops in run N.

The requirements estimate about 182,000 cells as placed (21,000 in each partition and 14,000 in the top's own
logic). The corrected planned size is the frozen design's count, from the clean sign-off run N (run record
*Outline at 2:1, spare cells and the ECO stage*):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Logic cells (sign-off, buffers and ties aside)
     - Cells as placed (with buffers, clock tree and spares)
     - Estimate
   * - ``cmb_bank``, each of eight
     - 13,722
     - 19,583
     - 21,000
   * - ``cmb_top``, own logic
     - 25,217
     - 59,087
     - 14,000
   * - all levels
     - 134,993 (``all_levels_cells``)
     - 215,751
     - about 182,000

The logic comes out about a quarter under the estimate, since the partition at ``QUEUE_DEPTH`` 6 is smaller
than planned, while the placed count is about a fifth over it, since hold buffers on the SRAM inputs, the
clock trees and the repair buffers of the spine add about 81,000 cells. The spare cells (296 in each
partition, 496 in the top) are in the placed counts only.

Spine
~~~~~

The spine is sized by the wires that cross it just beside its centre. Host 0's port meets the spine in the
north half and host 1's in the south half, and the fetch port at the centre, so at that cut three request
buses cross toward the far half and three combined return buses cross back.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Wires at the cut beside the centre
     - Count
   * - requests, 3 x 170 (valid, write, word, data, byte enables, tag, function, private, epoch, bank within
       the half)
     - 510
   * - returns after combining, 3 x 140 (data, tag, status)
     - 420
   * - control of four banks (ready, ``rsp_read``, ``rsp_grant``, busy, epoch and error reports, 30 per bank)
       and shared configuration (about 50)
     - about 170
   * - total
     - about 1,100

The vertical layers give 27.8 (M3), 20.8 (M5) and 15.6 (M7) tracks per um, 64 in all. About three quarters
of the M5 and M7 tracks are usable, and about half of M3 because the spine's own cells use it, which leaves
about 38 tracks per um. The cut beside the centre alone needs 1,100 / 38 = 29 um.

The centre is not the spine's worst cut, though. Each half stage broadcasts its 170 wires to both rows of its
half, so those 510 wires span the whole half wherever the stage stands. One row's return buses (280 wires)
run past the other row to reach the half's combines, and the other half's requests and returns pass through
as well. The top's global route with the partition's own views counted 1,800 to 2,100 nets across the spine
halfway up rows 2 and 3 (run record *Top spine cut and congestion*). At 38 usable tracks per um, 2,100
wires need 55 um, so the spine is 56 um wide. A 40 um spine overflowed by 51,387 tracks at global route with
the same netlist and views, and the 56 um spine by 256, with 74% of the worst cut's tracks in use.

The spine's area (56.05 x 514.08 um, about 28,800 um2) also holds the top's standard cells. The plan counted
18,000 to 20,000 cells against the customer's estimate of 14,000. In run N, synthesis of ``cmb_top``
(``make top-synth``) counted 25,239 cells and 7,956 flops in the top's own logic, with 4,015 um2 of cell
area, 14% of the spine. The routed top of run N, with its clock tree, repair buffers and spare cells, holds
7,687 um2 of cells, 27% of the spine. The flops are mainly the window tables, the port, half stage and output
buffer registers, and the skid buffers that each hold two full requests.

Channels and port pins
~~~~~~~~~~~~~~~~~~~~~~

Over a partition the top has only M7, which runs north and south and can drop to a pin only in the spine or a
channel, so every east and west wire crosses a column in a row channel. A 10 um channel has 27.8 (M2), 20.8
(M4) and 15.6 (M6) horizontal tracks per um, about 640 tracks. Each port gets its own channel.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Channel
     - Ports
     - Wires
     - Share of 640 tracks
   * - west, rows 1 and 2
     - host 0
     - 332
     - 52%
   * - west, rows 2 and 3
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - below 1%
   * - west, rows 3 and 4
     - host 1
     - 332
     - 52%
   * - east, rows 2 and 3
     - fetch, APB
     - 318 + 84
     - 63%

Each port's pins lie on the die edge within its channel, on M2, M4 and M6. The port register and window logic
sit where the channel meets the spine, so only translated requests and responses run along the spine. The
scan ports of banks 0 to 3 (bits 0 to 55) and of top chains 112 to 121 leave the north end of the spine, and
those of banks 4 to 7 (bits 56 to 111) and top chains 122 to 131 the south end (132 pins at each end, on M3,
M5 and M7).

Partition pins
~~~~~~~~~~~~~~

All 754 signal pins of ``cmb_bank`` lie on its east edge, ordered by the data flow from north to south:
``req0``, ``req1``, ``clk``, ``req2``, ``rsp``, ``cfg`` (with ``rst_n``), ``epoch``, ``err``, ``scan``. The
clock pin sits between the host groups and the fetch group, near the middle of the edge, to keep the
partition's own tree short.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Pins
   * - ``clk``, ``rst_n``
     - 2
   * - three request groups of 169
     - 507
   * - ``rsp_read``, ``rsp_grant``, ``rsp_data``, ``rsp_tag``, ``rsp_status``
     - 146
   * - ``cfg_*`` (weights, injection, clear, busy)
     - 50
   * - ``epoch_zero``, ``epoch_retired``
     - 6
   * - ``err_*``
     - 14
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 29
   * - total
     - 754

The 118.5 um edge has about 2,470 M4 and 1,850 M6 tracks. The pins alternate between the two layers at a
pitch of 0.151 um, 0.30 um on each layer, so one pin in six M4 tracks and one in four or five M6 tracks. The
top places each partition on a multiple of 0.192 um, the common step of the M4 and M6 tracks, so that every
pin stays on the top's tracks, which makes each channel 9.92 um.

Power grid and supply entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and bring their supply pins out on M6. The top routes signals up to M7 and its
grid on M8 (horizontal) and M9 (vertical), with VDD and VSS stripes 2 um wide at a 10 um pitch for each net.
A via stack from each M9 stripe to every M6 supply stripe of a partition that it crosses feeds the partition
every 10 um.

Supply enters on M9 at bump sites that stand in pairs of columns, a VDD column and a VSS column 5 um east
of it, because each partition draws its current over its M6 stripes about their middle. One pair straddles
the centre line of each partition column, and further pairs stand evenly between them, at most 40 um apart.
On the 256.6 x 514.1 um die that puts VDD at x = 51.5, 91.5, 131.5, 161.5 and 201.5 um and VSS 5 um east of
each, in um from the die's south-west corner. Along a column the sites stand 50 um apart and the rows are
centred on the die, VDD at y = 32.04 + 50j (j = 0 to 9) and VSS at y = 57.04 + 50j (j = 0 to 8), so the pads
of a pair are 25 um apart. That gives 50 VDD and 45 VSS sites, at least 20 um inside every edge. The top's
floorplan generator derives the sites from the outline and writes them to the sign-off configuration
(``make top-bumps``). Each column lies midway between two M9 stripes of its net, and each
bump lands on a 16 um pad that feeds both. With the same grid, a 50 um lattice of each rail offset by 25 um
(45 VDD and 40 VSS sites) read 3.33% on VDD, because its VDD columns missed the partitions' centre lines by
20 um and more, while these pairs read 1.35% on VDD and 1.18% on VSS (run record *Top grid, bumps and
partition budgets*).

Each stack from M5 to M8 in the spine has seven rows of vias, and each stack from M9 down to a partition's M6
stripe one column, because the kit limits M6 and M7 shapes to 0.64 um across and the stacks land on both.
The V6 cuts over a partition's M6 stripes are 0.288 um long and stand at a 0.34 um pitch along the stripe.

The static drop limit of 3% per rail is shared between the levels, because their drops add: 1% (7 mV of the
0.7 V typical supply) inside a partition from its M6 pins, and 2% (14 mV) in the top from the bumps to the
partition pins and the top's own cells.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - macros of one partition, the requirements' count for the drop (3 mW per 256x128, 1 mW per 256x32)
     - 2 x 3 mW + 2 x 1 mW = 8 mW
   * - SRAM macros of one partition in the workload run (run N)
     - 19.3 mW, an estimate
   * - one partition in the workload run, macros included (run N)
     - 22.3 mW
   * - eight partitions and the top in the workload run (run N)
     - 185.6 mW, 265 mA at 0.7 V
   * - current per VDD site (50 sites, run N)
     - 5.3 mA
   * - M6 sheet resistance in the drop analysis
     - 0.38 ohm/sq, 1.3 ohm/um on a 0.288 um partition stripe

The 8 mW row is the count that the requirements set for the drop, and the partition's sign-off limits state
it (``[power.macro_mw]`` in ``signoff/cmb_bank.limits.toml``). The workload figures come from
the sign-off runs of the clean run N (run record *Outline at 2:1, spare cells and the ECO stage*). Sign-off
adds that count to the power that the SRAMs' Liberty views give for the run, so the macros' 19.3 mW is
11.3 mW from the views and 8 mW from the count. The views are the kit's abstract models, characterized at
the typical corner only, so the figure is an estimate. In the top's sign-off figures ``macro_power_mw``
(178.4 mW) counts the eight partitions at 22.3 mW each, not the SRAMs.

The drop analysis draws each partition's current about the middle of its M6 stripes, and those stripes are
narrow, so the top's drop is set mostly by the way from the bumps to the partitions' centre lines. With M6
taken as nearly lossless the same grid read 0.77%, and with the via stacks nearly lossless 2.98% (run record
*Top grid, bumps and partition budgets*), which is why the bumps follow the partitions' centre lines rather
than a plain lattice. The power figures rest on the abstract SRAM models and the requirements' macro power, so
they are estimates.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare gates in their base layers, so that a later fix can be made in metal
alone. A cluster holds two inverters (``INVx1``, ``INVx2``), a ``NAND2x1``, a ``NOR2x1``, an ``AOI22x1``, a
``BUFx2``, a scan flop (``SDFHx1``) and a ``TIELOx1`` that ties every spare input low, the flop's data, scan
input and scan enable included. The flop's clock pin is on ``clk``, so the tree clocks it and timing finds no
unclocked register. The outputs are left open. Every spare instance and tie net is named ``spare_<n>_<kind>``
or ``spare_<n>_low``.

The layout adds the spares after detailed placement and before the clock tree (``flow/common/spare_cells.tcl``,
sourced by each level's clock tree preparation). It takes 1% of the placed standard-cell area in clusters of
0.90 um2, places the cluster centres on a square grid over the open rows, and puts each cell in the nearest
free gap that fits it. The spares are fixed in place and marked dont_touch, so that later repair leaves them
alone. They are on no scan chain, and the scan checks leave them out.

The spares are not part of the design's size. The utilization of 56% at the floorplan is taken from the
synthesized netlist, so the spares come on top of it, as the hold buffers do, and add about 0.6 points to the
placed utilization. The synthesized cell counts and the planned size count no spare, while the final
netlists and sign-off's figures of the routed levels include them. Sign-off's structure check finds nothing
in them to allow, since an open output is no finding and a spare drives no port, so the configurations list
no ``[[allow]]`` entry for them. An entry that matches no finding fails that check.

Clocking and constraints
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Mode
     - Definition
   * - ``clk``
     - ``func``
     - 1,000 ps, setup at SS 0.63 V 100 C, hold at SS and FF
   * - ``apb_pclk``
     - ``func``
     - 10,000 ps, asynchronous to ``clk``
   * - ``clk``, ``apb_pclk``
     - ``shift``
     - 10,000 ps each, ``scan_en`` at 1

Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock, and the sign-off analysis adds 5% OCV.
In ``func`` ``scan_en`` is held at 0 by case analysis and in ``shift`` at 1. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output loads 10 fF.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - APB transfer into ``clk``
     - request level through ``cmb_sync``. Address, write data and direction are held stable from before the
       request until the acknowledge returns, and the core domain captures them when it sees the request.
   * - acknowledge and read data into ``apb_pclk``
     - acknowledge level through ``cmb_sync``. Read data are held stable in the core domain until the next
       request, and ``apb_pready`` follows the synchronized acknowledge.
   * - core reset state into ``apb_pclk``
     - level through ``cmb_sync``, so that transfers started during a core reset end with ``apb_pslverr``
   * - ``rst_n``, ``apb_presetn`` pins
     - asynchronous, into ``cmb_reset_sync`` of their own domain

The held buses and the synchronizer inputs are bounded with ``set_max_delay -ignore_clock_latency`` to one
``clk`` period, so that a bundle settles before the synchronized request or acknowledge can use it, and their
hold checks are removed with ``set_false_path -hold``. The reset pins get the same treatment. There is no
clock group and no blanket false path.

Port budgets outside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Mode
     - Time outside the block (input and output delay)
   * - ``host0_*``, ``host1_*``
     - ``func``
     - 400 ps of 1,000 ps (adjacent transaction layers)
   * - ``fetch_*``
     - ``func``
     - 500 ps of 1,000 ps (across the fabric)
   * - ``apb_*``
     - ``func``
     - 4.5 ns of 10 ns
   * - every port
     - ``shift``
     - 4 ns of 10 ns

The minimum delay is 0 on every port. Inputs go straight to registers and outputs come straight from
registers, so each port keeps the rest of the cycle inside the block.

The budgets count from the mean clock arrival at the registers. In flat timing that mean runs over both
levels' registers, and the partitions' registers outnumber the top's six to one, so it lay 29 ps after the
top's own mean in top run J (run record *Outline at 2:1, spare cells and the ECO stage*). The top's layout
therefore times the host and fetch inputs 40 ps later than the table (``TOP_INPUT_MARGIN`` in
``flow/top/config.mk``). Sign-off, the views and the hand-off read the table's figures.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition budget counts from the mean clock arrival at the partition's registers. The request payload
(``reqN_write``, ``reqN_word``, ``reqN_wdata``, ``reqN_be``, ``reqN_tag``, ``reqN_func``, ``reqN_private``,
``reqN_epoch``) and the settings from the register file (``cfg_weightN``, ``cfg_inject_*``, ``cfg_clear_*``)
arrive 550 ps after it, and every other input (``reqN_valid``, ``rsp_grant``, ``rst_n``, ``scan_en``,
``scan_in``) 450 ps after it. Every output must reach the partition edge 400 ps after it, leaving 600 ps
outside. The minimum is 0 both ways. In ``shift`` every partition port has 5 ns outside: the top's scan ports
take 4 ns outside the die, and the top's wire between its ports and the partition pins the rest. The figures
come from the distances in the floorplan and a planning figure of about 1 ps per um of repeated wire on M5
and M7 at the slow corner. Every path across the boundary runs from a register to a register, because every
partition output and every top signal into a partition comes from a register.

The first flat run (run record *Sign-off and flat timing of the top*) found the inputs reaching the
partitions up to 665 ps after the mean, where the budget was 400 ps for every input. The payload and the
injection settings go to queue entries or one pipeline register and need at most 350 ps inside, so their
budget moved to 550 ps. The weights and the clear range fed the arbiter and the clear engine directly, which
needed about 510 ps inside, so the partition now registers them at its edge, and they take the 550 ps budget
too. A setting written by APB reaches the partitions several cycles before any request that must see it, and
the APB transfer that starts a clear ends long after ``cfg_busy`` has risen, so the extra register changes no
rule of the interface. The valid bits, ``rsp_grant`` and ``rst_n`` feed the arbiter and the queue pointers,
which need about 510 ps inside, so they moved only to 450 ps. The top's layout times the partitions at the
slow corner by a copy of their timing view whose input checks are raised to these budgets
(``flow/top/budget_views.py``), so that its repair holds its own side of every budget, while its sign-off
reads the partition's own views. The same copy states the partition's mean register arrival (308.3 ps at the
slow corner in run N) as its insertion delay, in place of the latest, so that the top's clock tree brings the
partitions' registers level with its own on average. In top run E the view stated the latest (363 ps), the
partitions' registers were clocked about 56 ps before the top's, and flat timing, whose port budgets count
from the mean over all registers, then missed on the top's own port paths (run record *Top grid, bumps and
partition budgets*).

.. list-table::
   :header-rows: 1
   :widths: 28 32 12 28

   * - Path
     - Distance
     - Outside
     - Budget
   * - ``rsp_grant`` from the allocator near the centre to a row 1 or row 4 partition
     - up to 250 um along the spine
     - 345 ps
     - input at 450 ps
   * - ``reqN_*`` payload from a half's last stage to its four banks
     - up to 125 um, fan-out of four
     - 245 ps
     - input at 550 ps
   * - ``reqN_valid`` from a half's last stage
     - up to 125 um
     - 245 ps
     - input at 450 ps
   * - ``cfg_*`` from the register file to all eight banks
     - up to 250 um, fan-out of eight
     - 365 ps
     - input at 550 ps
   * - ``rsp_read`` to the allocator
     - up to 250 um, then the match logic
     - 545 ps
     - 600 ps after output
   * - ``rsp_data``, ``rsp_tag``, ``rsp_status`` through the half's AND-OR to the farther port's output
       register
     - up to 380 um (about 310 um from the middle of a far partition's edge)
     - 530 ps
     - 600 ps after output
   * - ``reqN_ready`` to the half's last stage
     - up to 125 um, then the stage's ready logic
     - 285 ps
     - 600 ps after output

The input figures add 60 ps of clock-to-output at the launching register and 40 to 60 ps for the fan-out to
the wire. The output figures add the receiving logic (the allocator's match about 240 ps, AND-OR and buffer
select about 100 ps) and 60 ps of setup and uncertainty. The tightest are ``rsp_read`` into the allocator and
the return data to the farther host, which is why the allocator sits near the spine centre and the AND-OR of
each half near the centre of its half.

Inside the partition an input keeps about 490 ps (390 ps for the payload and settings) after setup and
uncertainty for the wire from the spine edge to its first register and, for ``rsp_grant``, the select of a response queue head into the return register.
An output keeps 400 ps for clock-to-output and up to 105 um of wire to the edge. The top's clock tree must
balance each partition's ``clk`` pin against the top's registers, counting the partition's own insertion
delay, because every budget is taken from one clock edge on both sides.

Test plan
---------

Each chain holds at most 500 flops of one clock domain. A partition at ``QUEUE_DEPTH`` 6 has 6,195 flops in
the clean run N (run record *Outline at 2:1, spare cells and the ECO stage*), so it has 14 chains
(``BANK_SCAN_CHAINS`` in ``cmb_pkg``) of 442 or 443 flops. The first netlist at that depth had 6,164 flops in
chains of 440 or 441 (run record *Partition placement at a queue depth of six*). A depth of 4 would have
fitted 12. The top has 20 chains of its own (``TOP_SCAN_CHAINS``). In run N, 19 hold its 7,855 ``clk`` flops,
413 or 414 each, and one holds the 89 flops of the APB slave on ``apb_pclk`` (the top's scan stitching in
``make top-place``). Release 2.1's top has 416 or 417 in each of those 19. Synthesis counts 12 more ``clk`` flops, bit 168 of both registers of the skid buffer in
each of the six half stages, which the layout removes as unused at the floorplan before the scan flops go in.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Scan bits
     - Domain
     - Chains
   * - 14b to 14b + 13
     - ``clk``
     - the 14 chains of bank b (b = 0 to 7)
   * - 112 to 130
     - ``clk``
     - the top's own logic
   * - 131
     - ``apb_pclk``
     - the APB slave
   * - total
     -
     - 132 ``scan_in`` and 132 ``scan_out`` ports

In ``shift`` both clocks run at 100 MHz, every port takes 4 ns of the 10 ns period outside the block, and
``scan_en`` is held at 1. Every clock gate passes the clock while ``scan_en`` is high. The flops are
swapped to their scan versions after the floorplan and stitched by location after the first global
placement, and a shift simulation through every chain checks the stitching.

1.2 GHz grade
-------------

Release 2.0 is release 1.1's function at 1.2 GHz (833 ps) at the slow corner, and release 2.1 is the same
grade with three repairs at the top's ports, laid out again: the early reset output of both synchronizers
(`Resets`_), the window lookup kept with each waiting request (`Top level`_), and an output buffer whose next
state ``rsp_ready`` only selects. The die, the partition
outline, the eight placements of one partition master, the macros, the port edges, the read latency limit and
the sign-off rules are those of release 1.1, and levels, modes, clocks and port prefixes keep their names.
The grade is signed off as ``cmb_bank_1200mhz`` and ``cmb_top_1200mhz``, whose limits differ from release
1.0's in two ways. The period of ``clk`` in ``func`` is 833 ps with the same uncertainty. The SRAMs' power
count scales with the clock, to 3.6 mW per ``fakeram_256x128`` and 1.2 mW per ``fakeram7_256x32``, so the
drop split of 1% and 2% holds on a higher current. The host ports keep 400 ps outside the block in and out, as in release 1.x, because the adjacent
transaction layers take that much, and the grade's limits and constraints both give 400 ps. The fetch port keeps its 500 ps, because the fabric crossing is a
wire that does not speed up with the clock, so that only 333 ps of the period is inside the block there. APB
and scan shift stay at 100 MHz.

You build the grade from release 1.1's patched copy of the sources with the grade's own patches in
``grade/`` applied to a further copy (``make grade-tree``), with its own
constraints (``constraints/cmb_bank_1200mhz_func.sdc``, ``constraints/cmb_top_1200mhz_func.sdc``; the shift
constraints are release 1.0's), its own layout settings (``flow/bank1200``, ``flow/top1200``, which include
release 1.0's and change what the grade needs), and the make levels ``bank1200`` and ``top1200``
(``make bank1200-gds``, ``make top1200-layout``). Release 1.0's and 1.1's files and stages are not touched.

Bounds
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Bound
     - Figure
     - Consequence
   * - Area
     - 56% of the partition's 5,605.1 um2 of placeable area is 3,138.9 um2, and release 1.x's netlist is
       3,136.3 um2. One added stage on a 157-bit queue entry (57.2 um2) starts at 57.0%, and keeping 56%
       instead widens the die to about 132,900 um2, over its goal.
     - The grade's synthesized partition must not grow. Speed comes from cells of the same footprint at a
       lower threshold, and from sizing and buffering after placement.
   * - Cycles
     - The testbench is locked as release 1.1 runs it and checks cycle timing at the ports. One register on
       the return bus makes host reads 10 cycles and denials 6.
     - No register is added on a path that the ports can see. Logic may be restructured inside a stage,
       a register copied for fan-out, or logic moved across a register without a change at the ports.
   * - Skew
     - Registers on port paths must lie within 5% of the period of their mean (41.7 ps). Release 1.0 used
       21.7 ps at the top and 17.4 ps in the partition (run O), and release 1.1 21.8 ps and 17.4 ps (run T).
     - Port registers are held to 41.7 ps from their mean. Useful skew there is spent from what release 1.x
       left, and moving the partitions' clock also moves the flat run's port reference.

Period budget
~~~~~~~~~~~~~

A register-to-register path at the slow corner spends the 833 ps as follows. Clock-to-output is that of
``SDFHx1`` with a light load, and setup that of the same flop at a sharp edge.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - RVT
     - SLVT
     - Note
   * - clock to output
     - 97.6 ps
     - 58.0 ps
     - launching register
   * - setup time
     - 20 to 40 ps
     - 20 to 35 ps
     - grows with the data slew
   * - setup uncertainty
     - 30 ps
     - 30 ps
     - limit
   * - derates on the clock paths
     - 5% early and late on the unshared part of both clock paths
     - 
     - about 20 ps between neighbouring registers
   * - logic and wire
     - about 660 ps
     - about 700 ps
     - the rest

A port path pays more for the derates than a path between registers. Its budget counts from the mean clock
arrival at the level's registers, and the mean shares no part of the register's own clock path, so the
derates cost it 13 to 14% of the whole insertion delay, because the reference and the capturing register
also sit off the mean (86.5 ps of 625.5 ps on release 1.1's top). At 833 ps that loss binds at the fetch port, whose
paths keep only 333 ps inside the block. Both levels therefore build their clock trees from SLVT buffers,
which shortened the partition's mean insertion delay from 292 to 213 ps at the slow corner (grade runs G1 and
G3, run record *1.2 GHz grade*), and the top's from 648 to 395 ps (grade runs G2 and G5).

The grade's layout times the host and fetch inputs 25 ps later than their budgets (``TOP_INPUT_MARGIN`` in
``flow/top1200/config.mk``), because flat timing took their reference 15.3 ps after the top's own mean in
grade run G14, and sign-off's extraction read the fetch port's channel wires 8 ps slower than the layout's.

Partition port budgets at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived again from release 1.1's measured boundary: the arrival that the top
reached at each class of partition input in release 1.1's flat timing (run T), and the time that the 1.1
partition needed inside, both at 1.0 GHz. A class fits at 833 ps where the two add up to at most 833 ps. The
valid bits need about 57 ps more than that, the write data 44 ps, the grant and the reset 6 to 8 ps, so both
levels give up part of it. The flat check measures an output only on the partition's side, so the output
budget comes from the top's return path instead: at 833 ps the top closed its return bus and allocator on
partition outputs that reach the edge at most 240.4 ps after the mean (grade runs G3 and G7), which leaves
it 560 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 12 18 16

   * - Partition pins
     - Top's arrival (1.1)
     - Needed inside (1.1)
     - Sum
     - Grade budget (outside)
     - Left inside
   * - ``reqN_valid``
     - 398.1 ps
     - 491.5 ps
     - 889.6 ps
     - input at 370 ps
     - 463 ps
   * - ``rsp_grant``
     - 348.6 ps
     - 490.7 ps
     - 839.3 ps
     - input at 370 ps
     - 463 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 358.7 ps
     - 481.9 ps
     - 840.6 ps
     - input at 370 ps
     - 463 ps
   * - request payload, by sum (``reqN_wdata``)
     - 488.7 ps
     - 388.7 ps
     - 877.4 ps
     - input at 450 ps
     - 383 ps
   * - request payload, by inside (``reqN_epoch``)
     - 390.4 ps
     - 402.0 ps
     - 792.4 ps
     - input at 450 ps
     - 383 ps
   * - settings (``cfg_weight1``)
     - 493.9 ps
     - 332.6 ps
     - 826.5 ps
     - input at 450 ps
     - 383 ps
   * - outputs (``rsp_data``, then ``cfg_busy``)
     - 
     - 240.4 ps at 833 ps (G3)
     - 
     - output, 560 ps outside
     - 273 ps

The minimum is 0 both ways, and ``shift`` keeps 5 ns outside at every partition port, as in release 1.0.
``signoff/cmb_bank_1200mhz.toml`` states the same budgets for sign-off.

Thresholds
~~~~~~~~~~

Both levels are synthesized from RVT, LVT and SLVT cells together. Synthesis prices a cell's leakier twin as
slightly larger, so it takes SLVT only on cones that need the speed, and the SLVT twin has the footprint of
the RVT cell, so the area and the utilization do not move. The partition synthesized at 833 ps came out at
3,130.0 um2 with 869 SLVT cells of 13,779 (6.3%, grade runs G1 and G16), against 3,136.3 um2 and none for
release 1.x (run T), and the routed partition held 2,175 SLVT cells of 19,465 (11.2%, grade run G3). The
limit is 28% of the cells at each level and over the whole design, which ``make check-slvt`` measures. The
flops stay mostly RVT (58 of 6,195 are SLVT in the partition), and the shift paths keep their hold repair at
the fast corner as in release 1.0.

Synthesis gives every flop the first threshold named, and the layout's repair does not resize scan flops, so
the top's hook after the tree (``flow/top1200/cts_finish.tcl``) gives its SLVT twin to every register on a
path of a host port or the fetch port, the registers that capture their inputs and those that launch their
outputs (1,535 in grade run G15). The twin has the same footprint. At the slow corner it saves about 30 ps
of clock to output and 14 ps of setup, which the fetch port's 333 ps inside the block needs once the flat
run counts from the mean over both levels, and the host ports' response ready at 400 ps.

The ECO on the routed top reads the grade's constraints again before it repairs, so that the port budgets
count from the routed tree's mean arrival as sign-off's do. The routed database otherwise keeps the
reference register chosen on the placed tree, which stood about 35 ps after the routed mean in grade run G17.

The top's repairs buffer with SLVT cells, which took its share to 30.9% in grade run G7. After the ECO on
the routed top, the grade's recovery (``flow/top1200/slvt_recovery.tcl``) gives SLVT cells with more than
60 ps of setup slack their LVT twin, most slack first, until 25% of the cells are SLVT, and then puts SLVT
back on every path under 10 ps and on the loads of its nets. The clock tree and the flops are left as they
are, since a flop's output slack says nothing of the paths that it captures. In run G15 the top held 25.3%
SLVT (15,779 of 62,440 cells) after the recovery, from 34.1% before it.

Clock plan
~~~~~~~~~~

The trees are built as in release 1.1, from SLVT buffers (``CTS_ARGS`` in the grade's settings). The partition
keeps its SRAM clock pins off the tree until it stands. The top's tree balances the partitions' clock pins
against its own registers by the partition's mean insertion delay, which the budget view states.

Three places take useful skew, one for each port's response ready. The input crosses a 100 um channel,
which holds no rows, and fans out to every bit of the output buffer's head, so it is the port's tightest
input. After the tree, the grade's hook (``flow/top1200/cts_finish.tcl``) finds every register that
captures ``fetch_rsp_ready``, ``host0_rsp_ready`` or ``host1_rsp_ready`` (149 a port: the head, its
pointers and its count) and clocks it one SLVT buffer later, about 25 ps at the slow corner, before the
repair that follows the tree. The head's launch to the response outputs pays for it. Sign-off holds every
port register within 41.7 ps (5% of the period) of the mean, and in release 2.1's run G20 the top's port
registers lay within 27.3 ps of it and the partition's within 20.4 ps.

Scan inputs of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's scan input must not change before the partition's mean clock arrival in ``shift`` at the fast
corner (its budget's minimum of 0), and the flat run measures it at the top's driver. The partition's own
timing view allows less, because its hold check ends at the first scan flop, which the partition's hold
repair has already delayed, so the top's hold repair left four scan inputs short of the budget in grade run
G10 (worst 6.7 ps). The grade's top therefore times the partitions at the fast corner by a copy of the fast
view whose hold checks on ``scan_in`` are raised to the mean clock arrival plus the budget's minimum
(``flow/top1200/scan_hold_view.py``, 135.5 ps in run G12). The functional inputs keep the view's own checks,
because delay cells there would sit on the paths that setup binds. Sign-off and the hand-off read the
partition's own views.

Floorplan
~~~~~~~~~

The outline, the macro rows, the pins, the spine regions and the bump plan are release 1.x's. The
partition's floorplan generator is held to release 1.x's core width (``flow/bank1200/floorplan.py``), so a
netlist that shrinks does not shrink the die. The port registers stay in the spine where their channels meet
it, because the channels hold no rows.

Order of the levers
~~~~~~~~~~~~~~~~~~~

1. SLVT cells on the critical cones, chosen by synthesis at 833 ps.
2. SLVT buffers in both clock trees, which shorten the derate loss of every port path.
3. Sizing, buffering and rebuilding of logic by the layout's repair at 833 ps.
4. SLVT twins for the registers on the fetch port's paths.
5. Useful skew at port registers: one SLVT buffer on each port's response ready registers, which left the
   top's port registers 27.3 ps from their mean in run G20, within the 41.7 ps that sign-off allows.
6. RTL restructuring inside a stage, within the cycle bound, where a placed report shows a path that the
   other levers cannot close. Release 2.1 used it once, for the output buffer's next state (run G19).
