Makiling-CMB design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it
and recomputing its budgets. Every finding below was shown with a failing case, and the plan was changed.
Later changes were reviewed in the same way, and their cases follow the first eleven.

The last column names the test or run that covers each case and says whether it covers it now. Bench runs
carry the names of the testbench runs in *Makiling-CMB verification*. A case counts as covered once that test
or run passes on the current design. The bench runs pass on the current RTL and ``make model`` passes
(*Makiling-CMB model checking*, Results), so every row that rests on them alone is covered. The rows that rest
on layout runs name the run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A partial write P to a word reserves its write-back. A full write F to the same word is granted one
       cycle later and written first, then P's write-back overwrites it with the old word merged with P's
       bytes. F is lost, even after a flush that followed it.
     - high
     - A write granted while a write-back to its word is pending is executed as a read-modify-write onto the
       newest merged word, and a read takes the newest merged word. No access stalls for a hazard.
     - hazards run (P then F one, two and three cycles apart, from one port and from two, then a flush and a
       read), ``make model`` (bank pipeline model). Covered.
   * - DR-02
     - A port streams reads to one bank with ``rsp_ready`` low. The bank stops granting when its response
       queue is full, but reads already granted still arrive and are lost, and the allocator later grants
       entries that the queue never held.
     - high
     - A bank grants a port's read only while that port's response queue has more free entries than reads in
       flight. The allocator grants a port only while its output buffer has more free entries than grants
       in flight.
     - stalls run (every port and bank, ``rsp_ready`` low and then toggling, every tag answered exactly once),
       workload run. Covered.
   * - DR-03
     - Host 1 writes a secret to a word through a private window. Host 0, or the fetch port naming function
       0, writes one byte of it through a shared window. The read-modify-write makes the word host 0's and
       shared, and host 0 reads 15 bytes of the secret with status okay.
     - high
     - A partial write checks the metadata that it reads or takes from a pending write-back, and is dropped,
       counted and logged if the word is private to the other function. A write with no byte enable is
       dropped at the top. Full writes are not checked, and the windows keep them out.
     - isolation run (partial writes by host 0 and by the fetch port into host 1's private word, then reads
       by both functions). Covered.
   * - DR-04
     - After power-up every word holds random bits, and most lanes fail to decode. A host's first partial
       write finds the word uncorrectable and writes it back poisoned, so the host's later read returns
       uncorrectable. The kit's simulation models start unknown and OR new data into old.
     - high
     - Every core reset sweeps all 512 words of every bank with zero data, valid check bits, owner 0 and
       shared, with every request port not ready and a status bit showing it. The SRAM wrapper has its own
       simulation models with plain writes.
     - resets run (a partial write as the first access after each core reset), ``make check-fourstate`` (no
       unknown control output after reset, both levels). Covered.
   * - DR-05
     - Host 0 holds ``rsp_ready`` low in a failover, so its reads and a later write W wait in a bank.
       Firmware remaps the region to host 1 as private, and host 1 writes it. Host 0 recovers, and W
       overwrites host 1's data and marks it shared.
     - medium
     - Each host has a port enable, a response discard control and a count of accepted requests not yet
       retired. Firmware stops the port, sets discard, and waits for the count to reach zero before the
       remap.
     - failover run (host 1's data survives the remap). Covered.
   * - DR-06
     - ``rst_n`` falls just before an edge at which ``req_ready`` is still high. The host completes a
       transfer, and the port register resets at the same edge, so the request is lost without a response.
     - medium
     - Each reset is synchronized on assertion and release, ready falls one stage before the logic resets,
       and the interface states that a request accepted before ready falls may get no response.
     - resets run (each reset alone in mid-traffic, no handshake once the reset is sampled, an access in the
       first cycle after ready rises). Covered.
   * - DR-07
     - About 1,190 wires cross the spine beside its centre (510 request, 560 return, control). A 20 um spine
       has about 960 usable vertical tracks before its own cells, and M7 over a partition cannot reach the
       spine except through a row channel.
     - high
     - The return buses are combined for each port by AND and OR within each half, in a module of its own
       that synthesis keeps, and the spine is sized from its worst cut. The first global routes showed that
       the cut halfway up rows 2 and 3 (1,800 to 2,100 nets) binds, not the one beside the centre, so the
       spine is 56 um wide rather than 40.
     - global route of ``cmb_top`` with the partition's views (run record *Top spine cut and congestion*):
       exactly one combined bus per port crosses the centre, and the 56 um spine overflows by 256 tracks
       against 51,387 at 40 um, with 74% of the worst cut's tracks in use. Detailed routing then finished
       with no violation (run record *Top clock tree, routing and repair*). Covered.
   * - DR-08
     - A 97 x 97 um core with 3,300 um2 of cells reads 56% only against the core less the bare macros.
       Counting halos and pin-access channels the placeable area is full to 95%.
     - high
     - Utilization is measured against the placeable area (the core less the macros with halos and
       channels), and the core is derived from it, 98.12 x 116.37 um at the synthesized area in run N
       (101.8 x 112.1 um on the first outline, run record *Partition placement at a queue depth of six*).
     - floorplan of ``cmb_bank`` at 56.0% of the placeable area in the clean run N (run record *Outline at
       2:1, spare cells and the ECO stage*), and at 55.9% on the first outline (run record *Partition
       placement at a queue depth of six*), ``make bank-check`` (utilization and keep-outs). Covered.
   * - DR-09
     - Both host buses (about 664 wires) need the middle west channel, which has about 640 tracks. Spread
       over three channels, they run along the spine and add about 350 wires to the cut of DR-07.
     - high
     - Each port has its own channel, with its port register and window logic in the spine where the channel
       meets it.
     - global route of ``cmb_top`` (run record *Top spine cut and congestion*): the first route
       overflowed by 3,328 horizontal tracks in the fetch and APB channel until the channel rows were cut
       back to the spine, and the channels routed clean after that. Covered.
   * - DR-10
     - Port registers, translation, distribution stages, window tables and output buffers come to about
       6,250 flops, more than the area that the top's 14,000 cells were given.
     - medium
     - The top is sized from its own structure count (18,000 to 20,000 cells), and the number of stages is
       set by timing within the latency budget.
     - synthesis of ``cmb_top`` (``make top-synth``) in the clean run N: 25,239 cells and 7,956 flops,
       above the plan's count, in 4,015 um2 of cell area, 14% of the 56 um spine, and 7,687 um2 (27%) as
       routed (run record *Outline at 2:1, spare cells and the ECO stage*). Covered.
   * - DR-11
     - The partition holds about 5,000 flops, and its 360 SRAM input pins need several hold buffers each at
       the fast corner. Nine chains of 500 flops cannot hold 5,000 flops.
     - medium
     - The partition area counts its synthesized flops and the hold buffers on top of them, and the chain
       count follows the flop count (14 per partition at a queue depth of 6).
     - synthesis of ``cmb_bank`` (6,195 flops at a queue depth of 6), scan insertion (14 chains of 442 or
       443 flops) and the shift simulation of every chain of both levels (``make check-scan``, 132 chains)
       on the routed netlists of the clean run N (run record *Outline at 2:1, spare cells and the ECO
       stage*), and ``make bank-check`` (14 chains of at most 500 flops). Covered.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - A partial write P is pending on a word that is private to the other function or poisoned, and a full
       write F to that word is converted to a read-modify-write. F is then dropped by the isolation check
       or written back poisoned, although a full write must always land and repair the word.
     - high
     - A converted full write skips the isolation check and replaces data, metadata and error state. It
       keeps only the order of the write-backs.
     - hazards run (a full write after a partial write to a word private to the other function and to a
       poisoned word, then reads by both functions), ecc run, ``make model``. Covered.
   * - DR-13
     - With four entries, the credit rules of the response queue and of the output buffer allow a grant only
       while three are free, so one port reading one bank is granted three cycles in four.
     - medium
     - Both buffers hold five entries, which covers one entry held and three in flight at each grant.
     - workload run (one port reading one bank, for every port and bank, must reach 100%). Covered.
   * - DR-14
     - After a handover the region still holds the old host's words. The new owner reads the old owner's data
       with status okay, and its partial writes into words that the old owner left private are dropped as
       isolated.
     - high
     - A region clear rewrites a range of words in every bank as zero, owner 0, shared, with valid check bits.
       Each clear write acts as a full write on a fourth arbitration source, and the handover procedure
       clears the region before the new window is enabled.
     - failover run (the new owner reads zero, and its partial writes take effect after the clear). Covered.
   * - DR-15
     - The fetch engine writes into a host's private region on that host's behalf. Every write sets the private
       bit from the request, and the fetch port has none, so its writes make the words shared and readable by
       the other host.
     - high
     - The fetch port carries ``fetch_req_private``, written as the private bit of each fetch write.
     - isolation run (fetch writes with the private bit 0 and 1, then reads by both functions). Covered.
   * - DR-16
     - With two-stage reset synchronizers, the request ports' ready registers take their reset from the first
       stage, which can be metastable, and it can reach the ready registers of every port.
     - medium
     - Each reset passes three stages. The first feeds only the second, ready falls from the second, and the
       logic resets from the third.
     - resets run, and the clock-domain-crossing check of sign-off on ``cmb_top`` in top run G and in the
       clean run N, both of which gave SIGNOFF PASS (run records *Top grid, bumps and partition budgets* and
       *Outline at 2:1, spare cells and the ECO stage*). Covered.

Cases that held
---------------

The review also worked these through and found no fault: the partition pins on the spine edge (754 with the
present port list), one-cycle paths across the partition boundary at the slow corner (the tightest is
``rsp_read`` to the allocator's grant), the SRAM read into its register, a read latency of 10 to 11 cycles
with any added stage, back-to-back partial writes followed by a read, a flush with writes still in the
distribution stages, both hosts flushing at once, and the partition's own IR drop. Decode, merge and re-encode
in one cycle was estimated at about 990 ps in RVT cells at the slow corner, so that cone takes faster cells or
one more cycle. The partition met setup with it in one cycle after global routing, an estimate that rests on
the abstract SRAM models (run record *Clock tree and hold repair of the partition*).

Review of later changes
-----------------------

The changes since the first review (the 56 um spine, a queue depth of six, five-entry response queues and
output buffers, three-stage reset synchronizers, the region clear, ``fetch_req_private``, fourteen scan chains
per partition and the power-up order) were reviewed in the same way, against the requirements and these
documents alone.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - The spine, widened to 56 um by its worst cut, makes the die 264.17 x 497.07 um, 1.88 to 1, where the
       slot asks for about 2 to 1.
     - medium
     - Taller, narrower partitions (100.28 x 118.53 um, H = W + 18 um), sized by both floorplan generators
       from one outline file, restore 2 to 1 at 256.61 x 514.08 um (design review DR-25 to DR-29).
     - the clean sign-off run N (``make signoff`` from a clean clone) and ``make check-outline`` in it, run
       record *Outline at 2:1, spare cells and the ECO stage*. Covered.
   * - DR-18
     - A core reset shorter than an ``apb_pclk`` period is not seen by the APB side, which keeps its request
       high, so the core performs after the reset a register write that began before it (a window enabled
       after the reset).
     - medium
     - After every reset the core's register port stays closed until the APB side's view of the reset has
       come back through a synchronizer and its request has fallen, so the transfer ends with pslverr.
     - resets run (APB writes straddling core reset pulses of one to three cycles). Covered.
   * - DR-19
     - With the bump array placed from the die's west edge, the wider die leaves a 39 um east margin, and the
       grid drop at the north-east corner comes to about 8.6 mV against the 4 mV planned for M8 and M9.
     - medium
     - The bump array is centred on the die, 25 sites a rail at least 20 um inside every edge.
     - the top's drop with each bump fed over a 16 um pad: 3.44% on VDD and 3.90% on VSS with this array,
       and 1.35% and 1.18% with the bumps in column pairs beside the partitions' centre lines (run record
       *Top grid, bumps and partition budgets*). On the 2:1 die, with the pairs of DR-27, the sign-off of
       the clean run N reads 1.29% on VDD and 1.51% on VSS against 2% (run record *Outline at 2:1, spare
       cells and the ECO stage*). Covered.
   * - DR-20
     - The return path from bank 7 to host 0's output buffer is about 409 um, not 370, leaving 31 ps of the
       600 ps outside the partition, and ``cfg`` inputs from a register file at the spine's east edge could
       miss their 400 ps.
     - low
     - None yet; both meet at the top's routed timing by the partition's views. Flipping the south rows
       north to south would bring the return pins toward the centre.
     - flat timing of both levels (``make check-flat-timing``). The first run missed the budgets on 2,159
       of 5,904 partition pins. With the budgets of the specification and the registered settings, run G
       meets every pin in both modes at both corners, and the worst return pin has 52 ps left (run record
       *Top grid, bumps and partition budgets*). The clean run N meets every pin as well, with 106.0 ps
       left on the worst return pin and 56.3 ps on the worst ``cfg`` input (run record *Outline at 2:1,
       spare cells and the ECO stage*). Covered.
   * - DR-21
     - A region that wraps past offset 0xFFF0 gives CLEAR_FIRST above CLEAR_LAST, so the handover clears
       nothing and the new host reads the old host's data.
     - low
     - The handover procedure clears a wrapped region as two ranges.
     - interface specification, Region handover. Not covered, because no bench case hands over a wrapped
       region. The failover run shows only that a range whose first offset lies above its last clears
       nothing.
   * - DR-22
     - After ``rst_n`` is released, APB transfers can end with pslverr for up to about five ``apb_pclk``
       cycles, not three.
     - low
     - The interface states five cycles.
     - resets run (the bench waits 100 core cycles after each release). Covered.

The farthest ``rsp_grant`` (about 235 um, 355 ps of 400), the farthest ``rsp_read`` (234 um, 534 ps of 600),
the response queue and output buffer credit loops at five entries, the epoch and outstanding counter widths,
each reset alone edge by edge, a clear under full traffic, and the scan plan against the flop counts held.

Review of the closure changes
-----------------------------

The changes made to close the first full pass (registered weights and clear request in the partition, new
partition budgets, the output buffer's and the port registers' clock enables without the late port inputs)
were reviewed in the same way, by simulation of each buffer against its earlier version and a queue model
and by working the interface's rules through the extra registers.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - With clock enables that wait for no push, the half stages clock their data registers in every idle
       cycle (about 1,540 of 1,573 flops in the workload run against about 200), and an idle half copies the
       other half's requests to its four partitions' pins, which adds an estimated 2 to 3 mW to the spine.
     - medium
     - Only the port registers, whose ``in_valid`` comes from a pin, take the enables without it
       (``LATE_INPUT``). The half stages keep the push-qualified enables.
     - the top's power in sign-off: 185.0 mW with the change (run E) against 187.1 mW without it (run D),
       run record *Top grid, bumps and partition budgets*. Covered.
   * - DR-24
     - The first flat run's arrivals miss the new budgets on 307 partition pins, worst
       ``u_bank6/cfg_inject_first[7]`` at 665 ps against 550.
     - medium
     - The top's layout now times the partitions by a view raised to the budgets.
     - flat timing of both levels (``make check-flat-timing``) on the rebuilt top (run F): every partition
       pin meets its budget in both modes at both corners, and again in the clean run N (run record
       *Outline at 2:1, spare cells and the ECO stage*). Covered.

The output buffer, over six runs of 400,000 cycles with ``rsp_ready`` patterns, discard and resets in
mid-traffic, and the skid buffer, over four such runs with back-pressure and pushes in the cycle the stage
drains, matched their earlier versions every cycle with no loss, duplicate or reordering. A weight reaches the
partitions at least 35.9 ns before its APB write completes, and a clear's ``cfg_busy`` rises at least 33.9 ns
before the write that starts it completes, so the registers at the partition edge change no rule of the
interface. The four-state reset checks of both levels, the chain lengths (at most 443 flops) and the sum of
each budget, the partition's own need and the uncertainty against the period held as well.

Review of the outline change
----------------------------

The change that makes the die 2:1 (partitions 100.28 x 118.53 um, H = W + 18 um, one source for the spine,
channel and margins in ``flow/common/outline.py``) was reviewed against the requirements, the specification
and the change alone, by running both floorplan generators on the frozen partition netlist and on stub
abstracts of the old and new partition outlines.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The die came out 256.61 x 514.35 um, 131,986 um2, 14 um2 under the area goal of 132,000 um2, and
       neither generator checked the goal or the aspect. Eight more scan flops would widen the partition by
       one site and take the die to 132,042 um2 with no error.
     - high
     - The top's generator fails when the die is over 132,000 um2 or its aspect lies outside 2:1 within
       2%, and the partitions stand on the track step (DR-26), which gives 131,917 um2. The own outline
       check (``make check-outline``) holds the routed levels to the same bounds, and fails on the die of
       the first full pass.
     - floorplan of the top in runs H to N, and ``make check-outline`` in the clean run N. Covered.
   * - DR-26
     - The generator put the partitions on the 0.27 um row grid, and the placer moved them to the 0.192 um
       step of the M4 and M6 tracks, so the channel between rows 2 and 3 was built 10.11 um high, over the
       10 um of the requirements.
     - medium
     - The partitions stand on multiples of 0.192 um and the row pitch is a multiple of it, so every channel
       is 9.92 um as placed, and the plain bands and pin regions match the placed partitions.
     - floorplan of the top in runs H to N (channels 9.918 um as placed). Covered.
   * - DR-27
     - The bump pairs followed the west column's centre line every 40 um, which on the narrower die left the
       east pair 5 um (VDD) and 10 um (VSS) from the east partitions' centre line, and the worst distance
       from a strap's middle to a VSS bump grew from about 41 to 51 um. The drop figures of the
       specification came from the old die.
     - medium
     - One pair straddles each partition column's centre line and the other pairs stand evenly between them,
       at most 40 um apart. The static drop is measured again on the new die.
     - static drop of the top in the sign-off of the clean run N (1.29% on VDD, 1.51% on VSS), and the IR
       split (``make check-ir-split``) in it (1.61% and 1.88% per rail against 3%). Covered.
   * - DR-28
     - The top's generator still took a spine width on its command line, which the partition's generator
       never saw. With 40 um it made a die of 2.14 to 1 with no error.
     - low
     - The option is gone, so both generators take the spine width from the shared file alone, and the aspect
       check of DR-25 fails any other outline.
     - floorplan of the top in runs H to N, and in the clean run N the aspect check of DR-25, which passed
       at 2.003 to 1. Covered.
   * - DR-29
     - The specification kept figures of the old outline: the pin edge's track counts, the spine's area, the
       frozen netlist's cell and flop counts, and the longest port paths (250 um rather than 245, 380 um
       rather than 370 for the return data).
     - low
     - The specification gives the new figures. The return path's extra 12 um costs about 12 ps of the 70 ps
       that the path had left of its 600 ps budget.
     - flat timing of both levels in the clean run N (``make check-flat-timing``), which met setup by
       0.5 ps and every partition pin's budget. Covered.

The pins on the longer edge (754 at a 0.151 um pitch, on M4 and M6 off the supply straps, the clock pin near
the edge's middle), the spine's worst cut and the channels' tracks (unchanged at 56 um and 637 tracks a
channel), the sites of each rail over each partition (four of each), the partition's own supply straps
(shorter, and one pair more), the distance from the partition's clock pin to its farthest register (163 um
against 164) and the utilization derivation held.

Review of the wrapped region clear (release 1.1)
------------------------------------------------

The change of release 1.1 (``eco/rtl.patch``) makes one clear with CLEAR_FIRST above CLEAR_LAST clear the
wrapped range. It was reviewed from the requirements, the specification and the patch alone. The per-bank
ranges were checked for all 16.7 million pairs of CLEAR_FIRST and CLEAR_LAST against the definition, and
found equal. With CLEAR_FIRST above CLEAR_LAST every bank's 1.0 range reads empty, and with it at or below
CLEAR_LAST the patch gives 1.0's ranges. Busy banks, traffic to the cleared words, a core reset during a
wrapped clear and STATUS[1] behave as for any other clear. The findings follow.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The two-word wrap 0xFFF0 to 0x0000 gives banks 1 to 6 a first word of 512 and a last word of -1.
       Taken modulo 512 words, that reads as the whole bank, and six banks would clear every word.
     - high
     - The top sends no start to a bank that neither part of a wrapped range reaches. Banks 0 and 7 are
       always reached.
     - the 1.1 bench's failover run (two-word wrap, banks 1 to 6 keep their data), which passes on the
       patched RTL and fails on 1.0's, and the equivalence of both levels' 1.1 layouts with the patched RTL
       in run S (run record *Release 1.1*).
   * - DR-31
     - A spare-cell copy of a 12-bit compare of CLEAR_FIRST with CLEAR_LAST, the per-bank empty tests and
       the muxes needs about 35 of the top's 62 spare clusters, spread over 290 um of the spine. Two 150 um
       nets driven by x1 spares leave about -286 ps of setup slack at the slow corner (estimate). Taking the
       wrap as the NOR of the eight 1.0 start terms instead puts four gates after terms that reach the start
       registers with only 130 to 195 ps of slack, and the extracted ECO session read -541.7 ps.
     - high
     - The top's change is made with new cells beside the logic they serve, with every cell of 1.0 held in
       place (an all-layer change). It computes the compare directly, so that only two gates follow each
       1.0 start term. The partition's change stays metal-only.

       A spare flop that registers the compare every cycle, so that the start registers see only its
       output, was not considered in the 1.1 work. Neither the run record, the change script, the
       specification nor the interface mentions it. It would have been sound. CLEAR_FIRST and CLEAR_LAST
       change only at a register write, and the APB slave raises the request of a write only after the
       previous write's acknowledge has crossed into ``apb_pclk`` and fallen again. Two writes therefore
       reach the core at least six ``apb_pclk`` cycles apart (60 ``clk`` cycles), and an APB reset between
       them only lengthens the gap. The flop lags the offset registers by one cycle, so it holds the new
       compare long before CLEAR_START arrives, and the path into it is an ordinary one-cycle path that
       needs no exception. The reach terms of banks 1 to 6 depend on the offsets alone as well and could be
       registered the same way.

       It would not have saved the spare-cell change. The compare still has to reach the flop in one cycle,
       and on the spares its tree ran single stages of 400 to 560 ps and missed the start registers by
       2146.7 ps (run R). It would have needed a multicycle path of a few cycles, proved by the spacing
       above and added to the functional constraints as an exception with its reason. Every spare cluster
       holds a flop, so one stands near the offset registers, but the change script takes no spare flop,
       the patched RTL would have had to carry the same register for the equivalence check, and the flop
       would sit on no scan chain. With new cells the compare meets one cycle into the start registers
       (+33.8 ps through the new logic in run S), so a flop would only have added margin. Neither form was
       timed.
     - the top's ECO run and the sign-off of ``signoff/cmb_top_eco.toml`` (run record *Release 1.1*).
   * - DR-32
     - Firmware written for 1.0 that computes CLEAR_LAST as CLEAR_FIRST plus the size less 0x10 for a
       region of size 0 clears nothing in 1.0 and the whole buffer in 1.1, the other host's regions included.
     - medium
     - The interface states the new rule and that a clear must never be started for an empty region.
     - *Makiling-CMB interface* (Region clear). Covered by the document only.
   * - DR-33
     - The interface, the specification and handover step 5 still said that nothing is cleared when
       CLEAR_FIRST is above CLEAR_LAST, so a bench written from them would expect nothing cleared in 1.1.
     - medium
     - The interface describes release 1.1 and states what 1.0 does instead.
     - *Makiling-CMB interface* (Region clear), and the 1.1 bench's wrapped cases. Covered.
   * - DR-34
     - The partition's change leaves its 9-bit compare of the first and last word unobserved, a small loss of
       stuck-at coverage in each partition.
     - low
     - None. The compare stays in the base layers of a metal-only change.
     - none. Not covered.

Review of the 1.2 GHz grade (release 2.0)
-----------------------------------------

The grade's plan was reviewed twice, from the requirements, the specification and the plan with the grade's
locked limits. The first review recomputed the grade's budgets against release 1.x's measured figures
(DR-G1 to DR-G5). The second worked concrete cases through the specification's grade section (DR-35 on).

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-G1
     - The plan first scaled the fetch budget to 50% of 833 ps (417 ps). The fabric crossing takes 500 ps
       and does not speed up with the clock, so a block closed to 417 ps meets a 500 ps crossing at 916 ps and
       misses 833 ps by 83 ps at integration.
     - medium
     - The fetch budget stays 500 ps in and out, and 333 ps of the period is inside the block. The host
       budget keeps its 40% share (333 ps), since the adjacent transaction layers run at the same grade,
       and the grade's constraints time the host ports at the requirements' 400 ps (DR-43).
     - sign-off of ``cmb_top_1200mhz`` and the flat timing at the grade, whose constraints carry these
       budgets (*Makiling-CMB specification*, 1.2 GHz grade), both passing in the release run G16. Covered.
   * - DR-G2
     - 56% of the partition's 5,605.1 um2 of placeable area is 3,138.9 um2, and release 1.x's netlist is
       3,136.3 um2. One added stage on a 157-bit queue entry (57.2 um2) starts at 57.0%, and keeping 56%
       instead widens the die to about 132,900 um2, over its goal.
     - high
     - The grade's synthesized partition must not grow. Speed comes from cells of the same footprint at a
       lower threshold, and from sizing and buffering after placement.
     - the grade's partition floorplan: 3,130.0 um2 of cells, 55.8% of the same placeable area, outline
       held to release 1.x's (grade run G1). Covered.
   * - DR-G3
     - One register on the return bus makes host reads 10 cycles, fetch reads 9 and denials 6. The 12-cycle
       goal still passes, but the locked bench checks cycle timing at the ports and fails.
     - high
     - No register is added on a path that the ports can see. RTL changes are limited to restructuring inside
       a stage, register copies and logic moved across a register without a change at the ports.
     - the locked bench at 833 ps on the grade's RTL, which is release 1.1's unchanged (CI, and the grade's
       sign-off runs). Covered.
   * - DR-G4
     - Sign-off keeps port registers within 5% of the period of their mean (41.7 ps at 833 ps), and release
       1.0 used 21.7 ps at the top and 17.4 ps in the partition (run O). The fast corner halves skew that the slow
       corner added, against a flat hold margin of 10.1 ps, and moving the partitions' clock moves the flat
       run's port reference with it.
     - medium
     - Useful skew counts at about 20 ps at most, after threshold swaps and register placement.
     - sign-off's clock check and port skew figures of both grade levels (20.4 ps and 26.9 ps from the mean
       in the release run G16), and the flat timing at both corners (hold +12.0 ps). Covered.
   * - DR-G5
     - In the 1.0 flat run ``u_bank7/req1_valid`` arrives at 397.9 ps and the partition's valid and grant
       cones need about 510 ps, 908 ps in all. Keeping 1.0's budgets leaves the partition 383 ps (-127 ps),
       and scaling them by share misses on both sides.
     - high
     - The grade's boundary budgets are derived again from release 1.1's measured arrivals before the
       partition is closed alone, and the missing time is found on both sides.
     - the partition's sign-off at its budgets (``cmb_bank_1200mhz``, run G3) and the flat timing's partition
       pin check at the grade (every pin in the release run G16). Covered.
   * - DR-35
     - The output budget of 490 ps outside was read from the flat check's slack at ``cfg_busy`` (600 less
       101.4 ps), which measures the partition's own side. Re-timed at 833 ps, release 1.1's top needs 678 to
       712 ps outside on the return bus, ``rsp_read``, ``err_*`` and ``reqN_ready``, so a partition that just
       met 490 ps would break the top.
     - high
     - The output budget comes from the top's return path instead. The top closed on partition outputs that
       reach the edge at most 240.4 ps after the mean (runs G3 and G7), so every output now leaves the top
       560 ps and must arrive within 243 ps.
     - the partition's sign-off at 560 ps (runs G9 and G16) and the flat timing at the grade, every
       partition pin within its budget (runs G12, G15 and G16). Covered.
   * - DR-36
     - The fetch output buffer's head registers capture ``fetch_rsp_ready`` and launch ``fetch_rsp_rdata``,
       so moving their clock only moves slack between the two. On release 1.1's top at 833 ps all 141 sums of
       both slacks are negative (worst -196.6 ps), and with every top cell SLVT 10 still are. About 94 ps of
       channel wire in, 65 ps out and 53.5 ps of derates are fixed costs.
     - high
     - The top's layout repairs at high effort, which rebuilt the ready cone, and both trees are SLVT. Sign-off
       then read the launch side 64.9 ps early and the capture side 1.7 ps short (run G5), so one buffer of
       skew on the head's clock (run G7) closed both at sign-off. Flat timing, which counts from the mean over
       both levels' registers, also needed the SLVT twins of every register on a fetch port path (run G12).
       Restructuring the output buffer stays in reserve.
     - sign-off's timing and clock checks of the top and the flat timing at the grade (runs G5, G7 and G12,
       and the release run G16, flat func setup +5.8 ps). Covered.
   * - DR-37
     - The payload row named ``reqN_wdata`` as worst, but 1.1's partition spends 402.0 ps inside on
       ``reqN_epoch``, which misses by 19.0 ps at 450 ps (``reqN_private`` by 17.6, ``reqN_write`` by 9.7).
     - medium
     - The table names both. The grade's partition meets 450 ps on every payload pin with SLVT on the epoch
       cone.
     - the partition's sign-off at 833 ps (run G3). Covered.
   * - DR-38
     - The settings row took ``cfg_weight0``'s inside figure (239.3 ps). ``cfg_weight1`` needs 332.6 ps,
       so its sum is 826.5 ps, not 733.2 ps, and the top has to find 43.9 ps.
     - medium
     - The table carries the right figure. The top reaches every setting pin within 450 ps.
     - the flat timing's partition pin check at the grade (run G7, worst pin +17.7 ps). Covered.
   * - DR-39
     - ``rsp_grant`` (839.3 ps) and ``rst_n`` (840.6 ps) also exceed 833 ps, and the plan named only the
       valid bits and the write data.
     - low
     - The text names them. Both budgets stay at 370 ps.
     - the partition's sign-off (run G3) and the flat pin check (run G7). Covered.
   * - DR-40
     - The derate loss on a port path was given as a tenth of the insertion delay. Measured, it is 13 to 14%
       (86.5 ps of 625.5 ps on release 1.1, 53.5 ps of 410 ps on an all-SLVT top), because the reference
       and capture registers also sit off the mean.
     - medium
     - The specification gives 13 to 14%.
     - sign-off's port skew figure and the fetch paths of the grade's top. Covered by the document.
   * - DR-41
     - SLVT cells wear away hold at the fast corner: a partition input from 8.4 to 1.0 ps, the SRAM inputs
       from 75.9 to 35.2 ps and a top-to-partition path from 51.7 to 4.9 ps, against flat timing that reads
       hold inside a block 4 to 6 ps worse.
     - low
     - Hold repair runs at both corners with a 10 ps margin at the partition, and the top's threshold
       recovery only makes cells slower.
     - hold in the partition's sign-off (+12.4 ps, run G3) and the flat hold (+12.6 ps, run G7). Covered.
   * - DR-42
     - The plan's baseline figures were release 1.0's: flat setup +0.5 ps where release 1.1 has +11.4 ps,
       partition +46 ps where 1.1 has +48.0 ps.
     - low
     - None needed. The grade's budgets rest on 1.1's flat arrivals and partition needs, as the table says.
     - none. The grade's own runs replace these figures.
   * - DR-43
     - The grade's locked host budget is 333 ps, where the requirements give 400 ps at 1.0 GHz. At 400 ps the
       grade's top (run G7) would miss ``host1_req_op`` by about 12 ps, with +54.7 ps at 333 ps. Flat timing
       of run G12 at 400 ps misses by 37.6 ps, on host 1's output buffer head and ``host0_req_ready``.
     - low
     - The grade's constraints time the host ports at 400 ps, and the locked limits now give 400 ps as well.
       Every register on a host port path
       gets its SLVT twin after the tree, and the registers that capture each host's ``rsp_ready`` are
       clocked one buffer later, as the fetch port's are (run G14).
     - sign-off of ``cmb_top_1200mhz`` and flat timing at 400 ps in run G15 (host ports +37.9 ps in and
       +56.9 ps out) and in the release run G16. Covered.
