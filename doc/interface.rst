Makiling-CMB interface
======================

``cmb_top`` gives two hosts and the fetch engine access to 64 KB of shared buffer through three request and
response ports, and gives firmware its registers on APB. Every port except the APB group is clocked by
``clk``. This document states what you see at these ports and registers, and it is the reference for the
testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.2 GHz (1.0 GHz in release 1.x)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``host0_req_valid``
     - in
     - 1
     - request valid
   * - ``host0_req_ready``
     - out
     - 1
     - request ready, from a register
   * - ``host0_req_op``
     - in
     - 2
     - 0 read, 1 write, 2 flush, 3 reserved
   * - ``host0_req_addr``
     - in
     - 32
     - host byte address, bits 3:0 ignored
   * - ``host0_req_wdata``
     - in
     - 128
     - write data, byte i in bits 8i + 7 to 8i
   * - ``host0_req_be``
     - in
     - 16
     - byte enables of a write, bit i for byte i
   * - ``host0_req_tag``
     - in
     - 10
     - tag, returned with the response
   * - ``host0_rsp_valid``
     - out
     - 1
     - response valid, from a register
   * - ``host0_rsp_ready``
     - in
     - 1
     - response ready
   * - ``host0_rsp_rdata``
     - out
     - 128
     - read data, zero unless the status is okay
   * - ``host0_rsp_tag``
     - out
     - 10
     - tag of the request
   * - ``host0_rsp_status``
     - out
     - 2
     - status (see `Status codes`_)
   * - ``host1_*``
     -
     -
     - the same set for host 1 (function 1)
   * - ``fetch_req_valid``, ``_ready``, ``_op``, ``_wdata``, ``_be``, ``_tag``
     -
     -
     - as for a host
   * - ``fetch_req_addr``
     - in
     - 16
     - buffer offset, bits 3:0 ignored
   * - ``fetch_req_func``
     - in
     - 1
     - function on whose behalf the fetch engine acts
   * - ``fetch_req_private``
     - in
     - 1
     - private bit written with a fetch write
   * - ``fetch_rsp_valid``, ``_ready``, ``_rdata``, ``_tag``, ``_status``
     -
     -
     - as for a host
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address of a register, bits 1:0 zero
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer done, transfer error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 132
     - chain inputs, bits 14b + 13 to 14b for bank b, 131 to 112 for the top (131 on ``apb_pclk``)
   * - ``scan_out``
     - out
     - 132
     - chain outputs, the same split

Transfers
---------

A request or a response is transferred at a rising edge of ``clk`` at which its valid and ready are both
high. Once you raise a valid, you must hold it and its payload stable until the transfer. The block does the
same for ``rsp_valid``, except that a core reset or the discard control can withdraw a response, and it never
makes its ready depend on your valid. Each port accepts at most one request
and delivers at most one response per cycle.

Writes are posted and get no response. Every read, flush and reserved operation gets exactly one response
with the request's tag. Responses on one port can return in any order, so keep tags unique among your
outstanding requests if you need to match them. The block does not check tags.

A read with no contention takes 9 cycles on a host port and 8 on the fetch port, from the accepting edge to
the first edge with ``rsp_valid`` high (12 at most). A denied read, a reserved operation or a fetch flush is
answered after 5 cycles. A port streams one request per cycle as long as the bank at the head of its stream
has room and fewer than three of the port's responses made at the top wait. While three wait, a host port
holds every request and the fetch port its reserved operations and flushes. The port takes these responses
once per round over its sources (`Response order`_), so a stream that mixes them with reads can run below
one request per cycle. Three ports that stream consecutive words starting on different banks never meet on a
bank and all run at one request per cycle. When ports meet on a bank, the bank shares its cycles by the
weights in WEIGHTS, and a partial write counts twice. A port whose ``rsp_ready`` stays low stops only its own
responses, and later its own requests once its reads fill a bank queue or three of its denied reads, reserved
operations or fetch flushes wait for their responses.

Response order
~~~~~~~~~~~~~~

Responses do not follow the order of the requests, but a port takes them from their sources in turn. A
port's sources are the eight banks, in the order bank 0 to bank 7, then the responses that the top makes
itself (denied reads, reserved operations and fetch flushes), then its flush completion. A read's response
waits at its bank once the bank has read the SRAM for it, and each bank returns one port's responses in the
order in which it read them. In each cycle in which the port can take a response, it takes one from the first
source after the last one it took, going round in the order above, that has a response waiting and offers
it to this port. A bank with responses waiting for several ports offers them one port per cycle, in turn.

While no other port reads the same banks, a waiting response is therefore passed over at most once by each
other source, and responses that wait in two banks come from the two banks alternately. Each port keeps its
own turn, so a port's order does not depend on where another port last took a response.

Address map
-----------

The buffer offset is 16 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Offset bits
     - Selects
   * - 3:0
     - byte within the 16-byte word (ignored in a request, the byte enables select bytes)
   * - 6:4
     - bank
   * - 15:7
     - word within the bank (512 words)

Windows
~~~~~~~

Each host function has eight windows. Window w has BASE[31:4], LIMIT[31:4] (inclusive), TARGET[15:4] and
enable, read, write and private bits. A host request hits window w when the window is enabled, BASE <=
addr[31:4] <= LIMIT, and the window permits the operation (read bit for a read, write bit for a write). The
lowest-numbered hit is used. The word offset is (addr[31:4] - BASE + TARGET) mod 4096, which gives offset
bits 15:4. A write through a window with the private bit set marks the word private to the host's function.

A host read or write with no hit is denied at the top and never reaches a bank. A denied read gets one
response with status denied and zero data. A denied write is dropped. Both are counted in COUNT_DENIED and
logged. A host write with no byte enable is dropped before the window check, so it is never denied, counted
or logged. A flush needs no window.

The fetch port uses no windows. The offset is ``fetch_req_addr[15:4]``, the requester function is
``fetch_req_func`` and a write's private bit is ``fetch_req_private``.

Requests that never reach a bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - host write with ``req_be`` all zero
     - dropped at the top before the window check, no error
   * - fetch write with ``req_be`` all zero
     - dropped at the top, no error
   * - reserved operation (op 3), any port
     - one response with status denied and zero data, not counted or logged
   * - fetch flush
     - one response with status denied and zero data, not counted or logged

Status codes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - okay
     - read data valid (a corrected single-bit error also returns okay), or a flush completed
   * - 1
     - denied
     - no window permits the read, a reserved operation, or a fetch flush
   * - 2
     - isolated
     - the word is private to the other function
   * - 3
     - uncorrectable
     - a lane of the word has an uncorrectable error

Data is zero with every status except okay, and a flush response always carries zero data.

Word contents and errors
------------------------

Each word holds 128 data bits, a SEC-DED code for each 64-bit lane, the owner function and the private bit.
The upper lane's code also covers the owner and private bits.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Access
     - Outcome
   * - any write that lands
     - sets owner to the writer's function and private to the request's private bit
   * - full write (all 16 byte enables)
     - replaces data, metadata and error state, never checked for isolation, so it repairs a poisoned word
   * - partial write (some byte enables low)
     - reads the word, merges the enabled bytes and writes the word back
   * - partial write, word private to the other function
     - dropped, counted in COUNT_ISOLATED, logged as isolated write
   * - partial write, a lane uncorrectable
     - merges its bytes and writes the word back so that the bad lane still decodes as uncorrectable, even
       when the write replaces every byte of that lane, counted in COUNT_UNCORRECTABLE and logged
   * - read, word private to the other function
     - zero data, status isolated, counted in COUNT_ISOLATED, logged as isolated read
   * - read, a lane uncorrectable
     - zero data, status uncorrectable, counted and logged
   * - read or partial write, single-bit error in one or both lanes
     - corrected, counted once in COUNT_CORRECTED and logged, and the read returns okay

The isolation check uses the metadata as decoded. When the upper lane decodes (with or without a correction)
and shows the word private to the other function, isolated wins over uncorrectable. When the upper lane is
uncorrectable the metadata is unknown, so the access is treated as uncorrectable and a partial write is not
dropped. Each access reports at most one error, the first that applies of isolated, uncorrectable and
corrected. An access that takes its word from a pending write-back (see `Requests that meet`_) reports no
correction, because the write that merged the word already reported it. A full write converted by the
hazard rule reports nothing.

After every core reset all words hold zero data, valid check bits, owner 0 and shared.

Registers
---------

Registers are 32 bits wide at byte offsets on APB. Unused bits read 0 and ignore writes. Every register
resets with the core domain (``rst_n``) to zero, except CONTROL, which resets to 0x3.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 56

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - STATUS
     - RO
     - [0] sweep done in every bank, [1] sweep or region clear busy in any bank, [2] host 0 open epoch, [3]
       host 1 open epoch, [4] host 0 flush pending, [5] host 1 flush pending. A flush is pending from the
       time it leaves the port register and closes the epoch until its completion is passed to the output
       buffer. A second flush held in the port register is not yet pending.
   * - 0x004
     - CONTROL
     - RW
     - [0] host 0 enable, [1] host 1 enable, [2] host 0 discard, [3] host 1 discard
   * - 0x008
     - WEIGHTS
     - RW
     - [3:0] host 0, [7:4] host 1, [11:8] fetch (0 acts as 1)
   * - 0x00C
     - OUTSTANDING0
     - RO
     - [15:0] host 0 requests accepted and not yet retired
   * - 0x010
     - OUTSTANDING1
     - RO
     - [15:0] the same for host 1
   * - 0x020
     - COUNT_CORRECTED
     - RW
     - [31:0] corrected errors, saturating, any write clears
   * - 0x024
     - COUNT_UNCORRECTABLE
     - RW
     - [31:0] uncorrectable errors, as above
   * - 0x028
     - COUNT_ISOLATED
     - RW
     - [31:0] isolated reads and dropped isolated writes, as above
   * - 0x02C
     - COUNT_DENIED
     - RW
     - [31:0] denied host reads and writes, as above
   * - 0x030
     - FIRST_ERROR_ADDRESS
     - RO
     - [31:0] the full host byte address of a denial, or the buffer offset of a bank error
   * - 0x034
     - FIRST_ERROR_INFO
     - RW
     - [0] valid (write 1 clears it), [3:1] kind, [5:4] source. Kind and source ignore writes, and clearing
       valid leaves them and FIRST_ERROR_ADDRESS as they were until the next capture.
   * - 0x040
     - INJECT
     - RW
     - [7:0] first bit, [15:8] second bit, [16] two bits, [26:24] bank, [31] arm (write 1, reads 0)
   * - 0x050
     - CLEAR_FIRST
     - RW
     - [15:4] first word offset of a region clear
   * - 0x054
     - CLEAR_LAST
     - RW
     - [15:4] last word offset, inclusive
   * - 0x058
     - CLEAR_START
     - WO
     - [0] write 1 to start the clear in every bank, reads 0
   * - 0x100 + 0x10w
     - H0_WINDOW_BASE w
     - RW
     - [31:4] base, w = 0 to 7
   * - 0x104 + 0x10w
     - H0_WINDOW_LIMIT w
     - RW
     - [31:4] limit, inclusive
   * - 0x108 + 0x10w
     - H0_WINDOW_TARGET w
     - RW
     - [15:4] target word offset
   * - 0x10C + 0x10w
     - H0_WINDOW_CONTROL w
     - RW
     - [0] enable, [1] read, [2] write, [3] private
   * - 0x200 + 0x10w
     - H1_WINDOW_* w
     - RW
     - the same four registers for host 1

FIRST_ERROR_INFO kinds are 0 corrected, 1 uncorrectable, 2 isolated read, 3 isolated write, 4 denied read
and 5 denied write, and its source is the port number (0 host 0, 1 host 1, 2 fetch). The capture holds the
first error after valid was cleared. When several errors arrive in one cycle, the lowest-numbered bank's is
captured, then host 0's denial, then host 1's, and every counter still counts each of them. A write that
clears valid or a counter in the same cycle as an error wins, so that error is neither captured nor counted
in the cleared counter. A bank error's buffer offset carries the word in bits 15:7, the bank in bits 6:4 and
zero in bits 3:0. A denial's address is the host address as sent, bits 3:0 included.

A write to a read-only register has no effect and ends without an error. An access to an offset not in the
table, or with ``apb_paddr[1:0]`` not zero, ends with ``apb_pslverr`` high, no effect and zero read data.

APB transfers
~~~~~~~~~~~~~

The slave follows the APB protocol with wait states. Every register access crosses into the ``clk`` domain
and back, so ``apb_pready`` rises a few ``apb_pclk`` cycles after the access phase starts. The number of wait
states depends on the phase of the two clocks and is not fixed. ``apb_pslverr`` is valid with ``apb_pready``.

A write to a window register or to an enable bit in CONTROL takes effect for every request accepted after
the transfer completes. A request accepted during the transfer can see the old or the new value, and a
request accepted before it started sees the old value. A discard bit acts on responses and takes effect
before the transfer completes, on every response not yet transferred, including those already waiting. A
write to WEIGHTS acts on the banks' grants, not on requests, and every turn that a bank's arbiter starts
after the transfer completes takes the new weight.

Outstanding count, enable and discard
-------------------------------------

OUTSTANDING counts every request that a host port accepted and that has not retired. A request retires as
follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Request
     - Retires when
   * - read, denied read, reserved operation
     - its response is transferred or discarded
   * - flush
     - its response is transferred or discarded
   * - write
     - it is written into the SRAM or dropped (isolated, denied or with no byte enable)

While a host's enable bit in CONTROL is 0, that host's ``req_ready`` is low and no request is accepted.
Requests already accepted go on. While a host's discard bit is 1, every response to that host is dropped
instead of being presented, including those already waiting in the five-entry output buffer or presented on
the port, and ``rsp_valid`` stays low. Each dropped response retires its request, whether it answers a read,
a flush, a denied read or a reserved operation.

Flush
-----

A flush from a host completes, with status okay and zero data, once every shared write that the host issued
before the flush has been written into the SRAM or dropped. Any request accepted on any port after the flush
response has been transferred sees those writes, unless a later write has changed the word since.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - the other host writes before, during or after the flush
     - not waited for, and its order against the flushing host's writes is free
   * - private writes of the flushing host
     - not waited for, though its own later requests to the word still see them in port order
   * - fetch writes on behalf of the flushing host's function
     - not waited for
   * - shared writes that the host issues after the flush
     - carry the new epoch, are not waited for, and can land before the flush response
   * - both hosts flush at once
     - each completes on its own writes alone
   * - a second flush from the same host
     - held in the port register until the first completes, and the host's later requests wait behind it

STATUS shows each host's open epoch and whether a flush is pending.

Requests that meet
------------------

Requests from one port to one 16-byte word take effect in the order in which the port accepted them. Between
ports the order is free, with two exceptions. A flush response orders the host's earlier shared writes
(`Flush`_), and a write is seen by every port once a later read of the same word from the same port has
returned its response. The second is the fetch port's only fence, because it has no flush and no outstanding
count. Every access sees a word as it was before or after each single write, never part of one write. The
table gives the outcome in each case where requests can meet on a word or a resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - one port, reads and writes to one word
     - acceptance order, so a read returns the word with every earlier write of that port applied
   * - two ports, one word
     - order free, each write lands whole in some order, and a read sees the word before or after each write
   * - two ports, partial writes to different bytes of one word
     - both land, in either order, and the word ends with both sets of bytes
   * - two ports, writes to the same bytes of one word
     - the one that executes later wins, and either can
   * - a partial write P and then a full write F to one word, one port, any spacing
     - F replaces data, metadata and error state, and later reads return F (hazard rule 2 keeps the order
       while P's write-back is pending)
   * - P then F, the word private to the other function
     - P is dropped and counted as an isolated write, F lands, and the word takes F's function and private bit
   * - P then F, the word poisoned
     - P reports uncorrectable, F lands and repairs the word, and later reads return F with status okay
   * - P then a read of the word, one port
     - the read returns the word with P merged (hazard rule 1)
   * - two partial writes from two ports to one word, one private to the other's function
     - order free: if the word is private to the second writer's other function when it executes, that
       write is dropped as isolated
   * - a full write from one function to a word private to the other
     - lands, because full writes are never checked, and the word takes the writer's function and private
       bit
   * - several ports on one bank
     - the bank grants by weighted round robin, each port's share set by WEIGHTS, a partial write costing
       two grants
   * - several banks returning to one port
     - the port takes one response per cycle, from its sources in turn (`Response order`_), and the order
       of its responses against its requests is free

Same-word hazards inside a bank follow two rules, whatever the ports involved. A read granted while a
write-back to its word is pending returns the newest merged word. A write granted while a write-back to its
word is pending merges onto the newest merged word and writes back after it. A full write converted in this
way skips the isolation check and replaces data, metadata and error state.

Region clear
------------

Writing 1 to CLEAR_START rewrites every word whose offset lies from CLEAR_FIRST to CLEAR_LAST, in every
bank, with zero data, valid check bits, owner 0 and shared. In release 1.1, a clear with CLEAR_FIRST above
CLEAR_LAST clears the wrapped range, every word from CLEAR_FIRST up to offset 0xFFF0 and from 0x0000 up to
CLEAR_LAST. Release 1.0 clears nothing in that case. Because any pair of offsets now names a range, you must
never start a clear for an empty region. STATUS[1] is high until every bank has finished. Traffic continues during the clear. Each clear
write acts as a full write and takes one bank slot as a fourth source of weight 1. Clear writes are not
counted in an epoch, report no error and do not take an armed injection. A bank that is still sweeping or
clearing ignores CLEAR_START, so wait until STATUS[1] reads 0 before you start another clear. STATUS[1] falls
once the last clear write has been granted, and that write is in the SRAM before a read of STATUS returns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a request to a word in the range, accepted before STATUS[1] is read back as 0
     - order free against that word's clear write, so a write can be erased by the clear or land after it,
       and a read returns the old or the cleared word
   * - a request accepted after a read of STATUS[1] returns 0
     - sees the cleared word, or what was written since
   * - a word outside the range
     - unaffected

Region handover
~~~~~~~~~~~~~~~

To move a region from one host to the other without letting the old host's queued requests reach it, you
follow these steps:

1. Clear the old host's enable bit in CONTROL and set its discard bit.
2. Wait until its OUTSTANDING count reads 0.
3. Disable the old host's window for the region.
4. Write CLEAR_FIRST and CLEAR_LAST, then write 1 to CLEAR_START.
5. Wait until STATUS[1] reads 0. In release 1.0, a region that wraps past offset 0xFFF0 is cleared as two
   ranges, its upper part up to 0xFFF0 and its lower part from 0x0000, with steps 4 and 5 for each. In
   release 1.1 one clear serves any region.
6. Enable the new host's window.
7. If the old host stays in use, clear its discard bit and set its enable bit again.

When the count reads 0, every request of the old host has retired, so none can reach the region after step 3.

ECC injection
-------------

Writing INJECT with bit 31 set arms the bank in bits 26:24. The bank is armed while the transfer is under
way, two to four ``apb_pclk`` cycles before ``apb_pready``, so a full write that the bank grants before the
transfer completes can take the injection. The first full write that the bank grants from a request queue
once it is armed has bit ``first`` of its stored codeword flipped, and bit ``second`` too when bit 16 is set.
The bank then disarms. A full write converted by hazard rule 2 counts.
Partial writes, clear writes and the reset sweep do not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bit position
     - Codeword bit
   * - 0 to 63
     - data, lower lane
   * - 64 to 127
     - data, upper lane
   * - 128 to 135
     - check bits of the lower lane
   * - 136 to 143
     - check bits of the upper lane

Positions above 143 are reserved, and the two positions must differ when bit 16 is set. One flipped bit, or
one in each lane, is corrected on every later read of the word. Two in one lane make it uncorrectable. The
bank takes the bit positions when it is armed, so a later INJECT write that arms another bank leaves them
alone, and arming a bank that is already armed replaces them.

Resets
------

Each reset is synchronized on assertion and on release inside the block, and the clocks must run during
reset. A reset takes effect once one rising edge of its clock samples it low, and a shorter pulse may be
ignored.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - every ``req_ready`` is low from the fourth rising edge of ``clk`` after the assertion at the latest,
       and every ``rsp_valid`` from the fifth, which withdraws a response not yet transferred. A request
       accepted before that can be lost without a response, and no request is accepted at an edge at which
       the logic behind the port is in reset. Every request in flight is lost.
   * - ``rst_n`` held low
     - every core register holds its reset value, and every APB transfer started while ``rst_n`` is low ends
       with ``apb_pslverr`` high, no effect and zero read data
   * - ``rst_n`` released
     - the banks sweep every word (512 cycles), STATUS[0] rises, and every ``req_ready`` is first sampled
       high at the 518th rising edge of ``clk`` after the first edge that samples ``rst_n`` high. Every
       window is disabled, so every host read and write is denied until you program one.
   * - ``apb_presetn`` alone
     - the APB slave resets. A transfer in progress is abandoned, and a write in it may or may not take
       effect. Core registers, counters and traffic are untouched, and a transfer started after the release
       completes normally, with wait states until the slave answers again (see below).

An APB transfer in progress when ``rst_n`` is asserted never takes effect after the reset. If the core has
not performed it, it ends with ``apb_pslverr`` high, however short the reset. If the core has performed it,
it can end with or without ``apb_pslverr``, even while ``rst_n`` is still low. The reset clears its write as
it clears every earlier one, and a read that ends without ``apb_pslverr`` returns the value read before the
reset. After every core reset the core's register port stays closed until the APB side has seen the reset
through its synchronizer and dropped its request.

After ``rst_n`` is released, APB transfers therefore end with ``apb_pslverr`` until the reset has crossed
into the APB domain and the release has crossed back, up to five ``apb_pclk`` cycles. After ``apb_presetn``
is released, the slave waits for its own reset synchronizer (three ``apb_pclk`` cycles) and then two more
cycles, in which the core's reset state passes its synchronizer, before it answers a transfer. A transfer
started in that time gets wait states and then completes normally.

Power-up
~~~~~~~~

At power-up the APB side holds an unknown transfer until its own reset has acted. Hold ``apb_presetn`` low
for at least five ``apb_pclk`` cycles before you release ``rst_n``, so that the core never takes that state
for a register write. The two resets may then be released in either order.
