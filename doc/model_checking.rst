Makiling-CMB model checking
===========================

Two Murphi models check the parts of Makiling-CMB whose ordering rules are easy to get wrong: the flush and
epoch protocol between the top and the banks, and the bank pipeline with its same-word hazard rules. Both are
written from *Makiling-CMB specification* (sections *Bank partition* and *Flush and epochs*) at the smallest
size at which requests collide. They are checked by rumur, an explicit-state model checker, before and beside
the RTL of the units that they cover.

Running the models
------------------

You run both models from the repository root with ``make model``. The target installs Debian's ``rumur``
package when it is missing, generates C for each model in ``build/model/``, compiles it with ``cc -O2
-mcx16``, and runs each verifier with two threads and a limit of 300 seconds. It prints the state count of
each model and stops at the first model that reports an error, a deadlock, or that runs out of time. The
target is not part of CI.

``make model-variants`` runs the broken variants of both models listed below (each one edit of a copy of
the model) and fails if any of them is not caught.

The flush and epoch model
-------------------------

``formal/flush_epoch.m`` is a message model. Every step of every component is a separate rule, and rumur
tries every order of them, so the model covers every relative timing of the hosts, the distribution stages
and the banks.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - hosts
     - two, each issuing shared writes to either bank and flushes, at most one write and two flushes in flight
   * - port register
     - one entry per host; a flush closes the open epoch when it leaves it, and a second flush waits there
   * - distribution stages
     - one two-entry stage per host and half, in order; the flush marker enters each half separately
   * - banks
     - two, one per half, each with a two-entry queue per host served round robin
   * - epoch counts
     - per bank, function and epoch, raised when a write enters the queue and lowered when it is written
   * - drain reports
     - ``epoch_zero`` per bank, function and epoch, seen by the top ``REPORT_LATENCY`` clock edges late
   * - flush response
     - after both markers have left, ``FLUSH_WAIT`` edges, then all closed-epoch reports at zero

A clock rule moves the report pipeline and the flush wait timer one edge. All other rules may fire any
number of times between two clock edges. The model therefore lets a flush marker leave its stage in the same
cycle as the write ahead of it enters the bank queue, one edge earlier than the RTL can. The condition that it
proves, ``FLUSH_WAIT`` at least ``REPORT_LATENCY``, is one edge stricter than the RTL needs.

A run starts in one of two ways. In the first, both hosts write and flush freely, which covers both hosts
flushing at once. In the second, host 1 floods: its queue in every bank is never empty and its count never
reaches zero, and host 0 writes and flushes.

The model checks the following. A rule that receives a message that its state does not expect (a marker
outside a flush, a second marker in one half, a flush response without a flush) is an error.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - flush order
     - when the flush response is sent, no write of that host accepted before the flush is left in a stage
       or a bank queue (each such write is marked when the flush leaves the port register)
   * - one flush at a time
     - no marker is in flight while the host's flush is idle or waiting, and a flush starts only when no
       marker of the host is left in the stages
   * - epoch counts
     - every count equals the writes of that function and epoch in the bank queue, and never goes below zero
   * - no duplicate response
     - a response is sent only for an outstanding flush
   * - no lost response, no blocking
     - from every reachable state a state without an outstanding flush of each host can be reached, also while
       host 1 floods; a state with no way out is reported as a deadlock

The bank pipeline model
-----------------------

``formal/bank_pipeline.m`` is a cycle model of one bank. One rule is one clock edge, and its parameters
choose what each source offers and which response queue the top drains at that edge.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - sources
     - two, source 0 for function 0 and source 1 for function 1, each with a two-entry queue and a ready
       register
   * - words
     - one, with two data lanes of one bit, owner, private bit and an uncorrectable flag
   * - requests
     - reads, partial writes (source 0 to lane 0, source 1 to lane 1), full writes; source 1 writes private
       or shared, and its full writes may carry an injected uncorrectable error
   * - arbiter
     - weighted round robin with weights 2 and 1, a partial write charged two grants
   * - pipeline
     - SRAM input register, SRAM read at the next edge, read data register, decode or merge in the next
       cycle, write-back loaded into the SRAM input register in the third slot after the grant
   * - tables
     - write-back reservations for the next three slots, the pending write-backs (merges in flight and the
       write-back written at the previous edge), epoch counts per function and epoch
   * - response queues
     - one entry per source, with the read credit rule of the specification
   * - reference
     - one word that applies each granted request at its grant, with the word rules of the specification

A write's data and epoch are taken from the parity of its position in its source's stream, so two writes in
a row from one source always differ and both epochs are counted. At most three requests are in the bank
(queues and pipeline) at once.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - data, ownership and error state
     - whenever no write to the word is in flight, the SRAM word equals the reference word
   * - read data
     - every read returns the data and status that the reference held at its grant, so no read returns data
       older than a write of its own port accepted before it
   * - order
     - every source's requests are granted in the order in which they were accepted
   * - epoch counts
     - every count equals the counted writes still queued or in the pipeline and never goes below zero
   * - reserved slots
     - a write-back is loaded exactly in the slot that was reserved for it, and no grant is made in that slot
   * - no starvation
     - an eligible queue head waits for at most as many grants to the other source as that source's weight
   * - response queues
     - a read never finds its response queue full

Decisions taken to write the models
-----------------------------------

The specification left the following open, and the models fix them. The RTL must agree with each, or the
model must be changed with it.

- A flush closes its epoch when it leaves the port register. A flush held behind another flush has not closed
  anything yet, so writes never carry an epoch that an unfinished flush is still draining.
- The flush marker may enter the two halves in different cycles. The port register holds the flush until both
  halves have taken it, so no later request can pass it in either half.
- The top waits ``FLUSH_WAIT`` edges after both markers have left before it trusts the reports. The model
  needs ``FLUSH_WAIT`` of at least ``REPORT_LATENCY`` when the last write and the marker may leave their
  stage in the same cycle.
- A pending write-back is one whose merge has not yet been written. When a request is granted at edge t, the
  pending write-backs are those of the read-modify-writes granted at t-1 and t-2. The one granted at t-3
  owns slot t, so nothing is granted then. The newest pending write-back is the one granted at t-1.
- A forwarded word is taken at the decode or merge cycle from the write-back in the SRAM input register (one
  grant back) or from the write-back written at the previous edge (two grants back). So the bank must keep
  the last written write-back word for one cycle.
- A full write converted for a hazard is charged two grants, like a partial write, because it takes two
  slots.
- In the arbiter, a grant that uses up the rest of the pointer source's credit, or more, passes the turn to
  the other source with its full weight. When the pointer source has no eligible head, the other source takes
  the turn with its full weight.
- A dropped partial write keeps its reserved slot but writes nothing. Its merge result (the unchanged word) is
  still the newest word for later requests on that word. Its epoch count falls at the merge.
- A counted write leaves its epoch count when the SRAM is written (full write at the edge after its grant,
  read-modify-write at its write-back), or at the merge when it is dropped.
- The injected error applies to the next full write granted, whether or not it is converted.

What the models leave out
-------------------------

Both models were cut down to finish in under five minutes each.

.. list-table::
   :header-rows: 1

   * - Model
     - Left out
   * - flush and epoch
     - reads, private writes, the fetch port, the window check, the return allocator, eight banks (two are
       modelled), a second write in flight per host, and a report path of two registers. With
       ``REPORT_LATENCY`` and ``FLUSH_WAIT`` of 2 the model grew past 8.4 million states in five minutes and
       was stopped, so it runs with both at 1. The relation between them is the same at any length.
   * - bank pipeline
     - the fetch source, a second word (so the word address compare of the hazard check is not checked),
       region clear, the reset sweep, single-bit correction, the return allocator timing, more than three
       requests in the bank, queue depth 4 and response depth 5. Private full writes and source 0 private writes
       are left out by symmetry. Liveness properties were dropped because their
       proof took longer than the exploration, and the bounded wait on every eligible head replaces them.

What the models found
---------------------

Both models pass, so the protocol and the pipeline as written in the specification hold at these sizes. The
models did not find a fault in the plan. Each broken variant below is one edit, and ``make model-variants``
caught all nine. The trace
is given as the sequence of events, and the last column names the testbench case that should cover the same
sequence on the RTL.

.. list-table::
   :header-rows: 1

   * - Variant
     - Caught by and trace
     - Testbench case
   * - flush and epoch: no wait after the markers (``FLUSH_WAIT`` 0)
     - flush order. Host 1 floods. Host 0 writes to bank 1, then flushes. The marker leaves both halves
       while the write enters the bank 1 queue after the last clock edge, and the flush is answered with the
       stale zero report.
     - a host writes one word and flushes at once while the other host streams writes to the same bank, then
       reads the word right after the flush response
   * - flush and epoch: the top waits for the open epoch
     - flush order. Same sequence, with the open epoch's reports at zero.
     - the same case with writes after the flush in the same bank
   * - flush and epoch: host 1 has fixed priority in the banks
     - deadlock. Host 1 floods, host 0's flush waits for a write that is never served.
     - fairness run with one host streaming to one bank and the other flushing
   * - bank pipeline: no forwarding for reads
     - read data. Source 1 full write, partial write, then a read one cycle after the partial write's
       grant. The read returns the word before the partial write.
     - partial write then a read of the same word one and two cycles later, from one port and from two
   * - bank pipeline: a full write is never converted (DR-01)
     - SRAM word. Source 1 partial write P, two cycles later a full write F from the same port. F is written,
       then P's write-back overwrites it.
     - partial write then a full write one, two and three cycles later, from one port and from two, then a
       flush and a read
   * - bank pipeline: the oldest pending write-back is forwarded
     - read data. Full write, two partial writes back to back, then a read. The read misses the second merge.
     - two partial writes to one word in consecutive cycles, then a read one cycle later
   * - bank pipeline: a converted full write is checked for isolation
     - SRAM word. Source 1 writes lane 1 private, source 0 sends a full write that is granted while that
       write-back is pending. The full write is dropped, the reference replaces the word.
     - a full write through a window that overlaps the other function's private word, one cycle after that
       function's partial write, then reads by both functions
   * - bank pipeline: the arbiter ignores the reservation
     - reserved slots. Source 0 read, source 1 partial write, then a read granted in the write-back's slot.
     - back-to-back partial writes and reads from two ports to one bank
   * - bank pipeline: a partial write clears the uncorrectable flag
     - SRAM word. Source 1 full write, full write with an injected error, partial write. The merged word
       decodes clean.
     - error injection with two bits, then a partial write and a read (uncorrectable), then a full write and a
       read (okay)

Results
-------

The figures below are from ``make model`` with two threads on the build machine, so the run times vary with
its load.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - flush and epoch
     - 1,285,426
     - 6,616,148
     - 76 s
     - no error, liveness proved
   * - bank pipeline
     - 1,442,420
     - 11,341,880
     - 125 s
     - no error
