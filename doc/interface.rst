Celaeno-LPM interface
=====================

Celaeno-LPM answers IPv4 longest-prefix-match lookups for four pipes. This page
gives everything that can be seen at the ports of the top level
``celaeno_lpm`` and of the hardened partition ``lpm_pipe``, and every register
that the ring can reach, so that the block can be verified from it. Sizes and
the reasons behind them are derived in the specification.

Clocks, resets and cycles
-------------------------

``core_clk`` runs at 1.2 GHz (833 ps) and ``ring_clk`` at 250 MHz. The two
are asynchronous. Either clock may run slower, at any ratio to the other.
Every port is sampled on, and changes after, the rising
edge of its clock. A pipe transfer takes place at a rising edge of
``core_clk`` at which valid and ready are both high. When this page counts
cycles, cycle 0 is the cycle that ends with the accepting edge, and "cycle
N" is the cycle that ends N edges later. A response that is "seen in cycle 12"
is sampled high at the twelfth edge after the accepting edge.

``core_rst_n`` and ``ring_rst_n`` are active low. Each is synchronized by
two flip-flops in its own domain, so it may change at any time. A reset must
stay low for at least three cycles of its own clock.

Top-level ports
---------------

K is the pipe number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 833 ps, enters at the northeast corner
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, active low
   * - ``ring_clk``
     - in
     - 
     - ring clock, 4 ns, enters on the south edge
   * - ``ring_rst_n``
     - in
     - async
     - ring-domain reset, active low
   * - ``pK_req_valid``
     - in
     - core
     - a lookup is offered
   * - ``pK_req_ready``
     - out
     - core
     - the unit accepts a lookup at this edge if one is offered
   * - ``pK_req_addr[31:0]``
     - in
     - core
     - IPv4 destination address
   * - ``pK_req_tag[11:0]``
     - in
     - core
     - tag, returned with the result
   * - ``pK_rsp_valid``
     - out
     - core
     - a result is presented, for one cycle; there is no ready
   * - ``pK_rsp_hop[11:0]``
     - out
     - core
     - next hop; 0 when ``pK_rsp_miss`` is high
   * - ``pK_rsp_tag[11:0]``
     - out
     - core
     - the tag of the lookup
   * - ``pK_rsp_miss``
     - out
     - core
     - no route matched
   * - ``ring_in_valid``
     - in
     - ring
     - a ring word is present
   * - ``ring_in_data[15:0]``
     - in
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - ring
     - forwarded ring word is present
   * - ``ring_out_data[15:0]``
     - out
     - ring
     - forwarded ring word
   * - ``scan_en``
     - in
     - 
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in[26:0]``
     - in
     - 
     - scan chain inputs; held at 0 in functional operation
   * - ``scan_out[26:0]``
     - out
     - 
     - scan chain outputs

Scan chains 4K to 4K+3 belong to partition ``u_pipeK`` and run straight from
the top ports to the partition's pins. Chains 16 to 25 are the top's own
``core_clk`` chains and chain 26 is its ``ring_clk`` chain. The RTL drives
``scan_out`` low and the chains are stitched in the physical flow, so in
functional operation ``scan_out`` shows the last flop of each chain and has
no meaning.

Lookup port
-----------

A pipe offers a lookup by raising ``pK_req_valid`` with the address and tag.
The requester may change or withdraw an offer that has not been accepted,
because the unit samples ``pK_req_addr`` and ``pK_req_tag`` only at the
accepting edge.

``pK_req_ready`` is registered. It is low while any of the following holds,
and high otherwise:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Note
   * - the pipe is not enabled
     - from every core reset, and from the start of a CLEAR or BIST START,
       until an ENABLE command executes
   * - the core domain is in reset
     - ready is low in every cycle in which the logic behind the port is in
       reset
   * - 32 lookups of this pipe are in flight
     - the reorder buffer has 32 slots; a slot is freed when its result is
       presented
   * - 16 lookups of this pipe hold a request credit
     - every lookup takes a credit when it is accepted; a shallow lookup
       returns it three cycles later, a deep lookup when its request leaves
       the pipe's request pool at the top
   * - the write slot of an L1 write
     - exactly one cycle for each L1 word write, the same cycle on all four
       pipes

Results leave each pipe in the order in which its lookups were accepted, at
most one per cycle. Between results, ``pK_rsp_hop``, ``pK_rsp_tag`` and
``pK_rsp_miss`` hold the last result; a core reset may change them without
a result. Without an earlier lookup of the same pipe still waiting,
a shallow result is seen in cycle 5 and a deep result in cycle 13. A result
that waits for an earlier one is presented in the cycle after it at the
earliest. Deep lookups wait in the request pool when several pipes want one
bank, so a deep result may take longer than 13 cycles under contention.

Result rules
------------

The first-level table (L1) has 8,192 16-bit entries, selected by
``addr[31:19]``. Each partition holds its own copy, and every L1 write is
made in all four copies.

.. list-table:: L1 entry
   :header-rows: 1

   * - Kind
     - Bit 15
     - Bit 14
     - Bits 13:12
     - Bits 11:0
   * - Shallow
     - 0
     - route valid
     - reserved, 0
     - next hop
   * - Deep
     - 1
     - reserved, 0
     - reserved, 0
     - bit 11 reserved (0); bucket pointer in 10:0, bank in 10:8, row in 7:0

An L1 word holds four entries. Word index ``addr[31:21]`` selects the word,
and entry ``addr[20:19]`` occupies word bits ``16e+15:16e``.

A bucket is a 256-bit word in one of eight banks. It holds ``PIVOTS`` pivots;
``PIVOTS`` is 6 in this release. Pivot ``k`` occupies bucket bits
``40k+39:40k``, and bucket bits from ``40*PIVOTS`` upward are ignored.

.. list-table:: Pivot
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - suffix, compared with ``addr[18:0]``
   * - 23:19
     - length L, the number of suffix bits compared, 0 to 19
   * - 24
     - valid
   * - 36:25
     - next hop
   * - 39:37
     - reserved, ignored

A pivot matches an address when it is valid, L is 19 or less, and its suffix
bits 18 down to 19-L equal the same bits of the address. A pivot of length 0
matches every address that reaches its bucket. A length of 20 to 31 never
matches. The result is the following:

* a shallow entry with route valid 1 gives its next hop; with route valid 0
  it gives a miss;
* a deep entry gives the next hop of the matching pivot with the greatest
  length, and a miss when no pivot matches;
* two matching pivots of equal length are not expected from software; the
  lower-numbered pivot then wins;
* a miss presents ``pK_rsp_hop`` as 0.

Example: the address 10.1.128.9 (0x0A018009) has L1 entry index
``addr[31:19]`` = 0x140, word index 0x050 (macro 0, row 0x50) and entry 0.
If that entry is 0x8312, it is deep and points at bank 3, row 0x12. The
address's ``addr[18:0]`` is 0x18009, whose bit 18 is 0, so a pivot with
suffix 0x00000 and length 1 matches it and one with suffix 0x40000 and
length 1 does not.

Ordering and shared resources
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - several pipes on one bank in a cycle
     - the bank grants one request a cycle, in a pipe order that moves on
       by one every cycle; each pipe's results stay in its own acceptance order, and the order
       between pipes is free
   * - the same address on several pipes
     - every pipe gets the same result; the pipes are independent
   * - a lookup and an L1 write in the same cycle
     - no lookup is accepted in the write slot; a lookup accepted before the
       slot reads the old entry and one accepted after it the new entry
   * - lookups around a four-copy flip
     - the write slot is the same cycle on all four pipes, so lookups
       accepted in one cycle on different pipes see the same entry, and no
       pipe sees the old entry after any pipe has seen the new one
   * - a bucket write and a lookup on one bank
     - the write takes the bank first and the lookup reads in a later cycle;
       the 256-bit word is written at once, so a lookup sees the whole old
       or the whole new bucket
   * - an install whose L1 entry points to the new bucket
     - the bucket is written before the L1 word, so every lookup that reads
       the new entry reads the new bucket
   * - a bucket write after an L1 write that moved entries away from the
       bucket
     - the bucket write waits 96 cycles after the L1 write, so every lookup
       that read the old entry has read the bucket before it changes
   * - ring commands during CLEAR, BIST or either reset
     - commands execute one at a time in their order of arrival; those
       behind a CLEAR or BIST START wait in the 32-word command FIFO, and a packet
       that does not fit there is dropped (reason 2); see the reset sections
       for resets

Ring
----

The ring carries 16-bit words at 250 MHz. A packet is a run of consecutive
words with ``ring_in_valid`` high; packets are separated by at least one idle
word (valid low). Every input word is presented on ``ring_out_valid`` and
``ring_out_data`` one ``ring_clk`` cycle later, changed only as described
here. The unit has no address straps: the ring master addresses a unit by
the number of units the packet must pass first.

.. list-table:: Header word (the first word of a packet)
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - opcode
   * - 11
     - T, taken: set by the addressed unit when it consumes the packet
   * - 10
     - D, dropped: set by the addressed unit when it cannot take the packet
   * - 9:8
     - drop reason: 1 unknown opcode, 2 command FIFO full, 3 core domain in
       reset
   * - 7:4
     - hop count
   * - 3:0
     - pair count of a POLL; 0 otherwise

The unit handles a packet by its header:

* T or D already set: the packet is forwarded unchanged.
* Hop count above 0: the header is forwarded with the hop count one less, and
  the rest of the packet unchanged.
* Hop count 0: the packet is addressed to this unit. The unit forwards the
  whole packet, with T or D (and the reason) set in the header, so the
  master sees every packet come back marked. A POLL is answered as described
  below. Any other packet is consumed, meaning that its words are copied to
  the core domain, or it is dropped: for an opcode not listed below
  (reason 1), when the command FIFO cannot hold the packet's full length
  (reason 2), or while the core domain is in reset or its FIFO is still
  being reset (reason 3). Where several reasons apply, reason 1 is given
  before 3, and 3 before 2.

A consumed packet whose length is not its opcode's length is discarded by
the core domain and counted in FRAME_ERRORS. The unit decides at the header
only, so such a packet still comes back with T set.

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 16 10 66

   * - Op
     - Name
     - Words
     - Words after the header, and action
   * - 1
     - L1 WRITE
     - 7
     - sequence, word index (10:0 = ``addr[31:21]``), data bits 15:0 to
       63:48; writes the L1 word in all four copies
   * - 2
     - BUCKET WRITE
     - 19
     - sequence, bucket pointer (10:0), data bits 15:0 to 255:240; writes
       the bucket
   * - 3
     - INSTALL
     - 24
     - sequence, bucket pointer, 16 bucket data words, word index, 4 L1 data
       words; a bucket write and then an L1 write, as one command
   * - 4
     - CLEAR
     - 2
     - sequence; writes zero to every L1 word of every copy and every bucket
   * - 5
     - BIST START
     - 2
     - sequence; runs March C- on all 40 macros
   * - 6
     - ENABLE
     - 2
     - sequence; enables the four pipes
   * - 7
     - READ
     - 2
     - register address (7:0); queues the register's value for a POLL
   * - 8
     - POLL
     - 1 + 2n
     - n blank word pairs, n in header bits 3:0; answered in the ring domain
   * - 9
     - SET SEQUENCE
     - 2
     - value; sets LAST_SEQ to it

Unused bits of index, pointer and address words must be 0 and are ignored.

Sequence numbers
~~~~~~~~~~~~~~~~

Commands 1 to 6 carry a 16-bit sequence number. Such a command executes only
if its number is LAST_SEQ + 1 (modulo 65,536); any other is refused without
effect and counted in SEQ_ERRORS. LAST_SEQ takes the command's number when
the command has completed. It has no reset, so it survives a core reset and
powers up unknown; the master sets it with SET SEQUENCE before the first
command. A command lost to a full FIFO, a reset or a bad frame therefore
blocks every later command until it is sent again, and the master resends
every command from LAST_SEQ + 1 on. READ, POLL and SET SEQUENCE carry no
sequence number.

After SET SEQUENCE the master reads LAST_SEQ back and sends the first
sequenced command only when it shows the value set. Otherwise a lost SET
SEQUENCE can let a later command run ahead of an earlier one, when LAST_SEQ
happened to power up one below it. LAST_SEQ moves on the edge after which no
reset can stop the command's last table write (one edge before the L1 macro
write of an L1 WRITE or INSTALL, the bank write of a BUCKET WRITE, or the end
of a CLEAR or BIST run). It therefore never shows a command that a reset
could still stop, and a command that has moved it always lands.

Execution
~~~~~~~~~

Consumed commands execute one at a time, in order, including READ. A
command that finds no earlier one executing starts one ``ring_clk`` cycle
and four to five ``core_clk`` cycles after the ``ring_clk`` edge that
samples its last word. The core side takes one word per ``core_clk`` cycle,
so with ``core_clk`` slower than ``ring_clk`` a command of n words starts
no earlier than the (n + 4)th ``core_clk`` edge after the ``ring_clk`` edge
that follows its header.

* L1 WRITE waits until every earlier bucket write has been written. It then
  takes one write slot on all four pipes and completes.
* BUCKET WRITE waits until 96 core cycles have passed since the write slot of
  the latest earlier L1 write. It then writes the bank and completes.
* INSTALL does both, in that order.
* CLEAR and BIST START first disable the pipes and wait until no lookup is in
  flight in any pipe, so every accepted lookup returns its result from the
  tables as they were. CLEAR then writes zero to every L1 word (eight macros
  of a partition in parallel, 256 cycles) and every bucket (eight banks in
  parallel). BIST START runs March C- on every macro at once and leaves every
  table at zero. The pipes stay disabled until an ENABLE.
* ENABLE enables the pipes; ready rises within 8 cycles if nothing else holds
  it low.
* READ waits for space in the four-entry response queue, then queues its
  register's value.
* SET SEQUENCE sets LAST_SEQ.

POLL
~~~~

A POLL addressed to this unit (hop count 0) comes back with T set. For each
of its n word pairs, the unit takes the oldest queued READ result, if any, and
writes it over the pair as it forwards it: the first word becomes
``{1'b1, 7'b0, address[7:0]}`` and the second the value. A pair for which no
result is queued is forwarded unchanged, so a master that sends blank pairs
as zero sees bit 15 of the first word low. A POLL must carry exactly 2n words
after its header; a shorter one may lose a result. POLL works while the core
domain is in reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Name
     - Content
   * - 0x00
     - ID
     - 0x4C50
   * - 0x01
     - LAST_SEQ
     - sequence number of the last completed command
   * - 0x02
     - STATUS
     - bit 0 enabled, bit 3 a BIST run has completed since the last core
       reset, bit 4 that run passed; other bits 0. A READ executes in order
       after every earlier command, so it never sees a CLEAR or BIST in
       progress
   * - 0x03
     - BIST_FAIL
     - bits 4:0: engine failed in the last run (0 to 3 the partitions, 4 the
       banks)
   * - 0x04
     - BIST_MACRO
     - lowest failing macro of each engine, 0 for an engine that passed:
       bits 2:0 partition 0, 5:3
       partition 1, 8:6 partition 2, 11:9 partition 3, 14:12 the banks
   * - 0x05
     - SEQ_ERRORS
     - commands refused by the sequence check, saturating at 0xFFFF
   * - 0x06
     - FRAME_ERRORS
     - consumed packets that the core side discarded, for their length or
       because a reset cut them while they were being assembled, saturating
       at 0xFFFF. Words still waiting in the command FIFO when a ring reset
       empties it are not counted
   * - 0x08 + K
     - RSP_COUNT K
     - results presented on pipe K, modulo 65,536
   * - 0x0C + K
     - DEEP_COUNT K
     - deep requests of pipe K entered into its request pool, modulo 65,536

Other addresses read 0. Every register but LAST_SEQ is cleared by a core
reset. Between core resets the BIST registers hold the result of the last
run until the next BIST START.

Reset of the core domain alone
------------------------------

The core domain enters reset at the fourth ``core_clk`` edge after
``core_rst_n`` is first sampled low, give or take one edge of synchronizer
uncertainty, at the same edge in the top and in all four partitions. From
then on ``pK_req_ready`` and ``pK_rsp_valid`` are low, and every lookup whose
result has not been presented is lost without a result. The request pools,
the reorder buffers, the command FIFO, the command being assembled or
executed and the response queue are emptied. A command that had not
completed is lost and LAST_SEQ does not move; an L1 write lands in all four
copies or in none. An INSTALL stopped after its bucket write leaves the new
bucket written. Table contents and LAST_SEQ are kept. After release the
pipes stay not ready until an ENABLE executes.

While the core domain is in reset, and until the command FIFO's reset has
completed, the ring node drops packets addressed to this unit with reason 3.
That reset completes at most five ``core_clk`` cycles plus three
``ring_clk`` cycles after ``core_rst_n`` rises, or eight ``core_clk`` cycles
plus six ``ring_clk`` cycles after it fell, whichever is later. A core reset
that comes while the handshake of an earlier one still runs waits for it,
and reason 3 then lasts up to eight ``core_clk`` cycles plus nine
``ring_clk`` cycles after the later reset rises. The node takes packets
again from the next ``ring_clk`` edge. The reset reaches the ring side
through synchronizers, so a packet whose header arrives within five
``core_clk`` cycles plus three ``ring_clk`` cycles of the fall of
``core_rst_n`` can still be marked T and then be lost, and a POLL pair that passes then can still carry a result
queued before the reset, even when a short reset has already ended. LAST_SEQ
shows the master that a lost command did not execute. POLL is
still answered. The ring keeps forwarding throughout.

Reset of the ring domain alone
------------------------------

The ring node leaves reset two or three ``ring_clk`` edges after
``ring_rst_n`` rises. While in reset it outputs idle words. After reset it
discards input, and outputs idle, until it samples ``ring_in_valid`` low; the
packet that starts after that idle word is handled normally, except that
the command FIFO's own reset ends at most five ``ring_clk`` cycles plus
three ``core_clk`` cycles after ``ring_rst_n`` rises, or eight ``ring_clk``
cycles plus six ``core_clk`` cycles after it fell, whichever is later, and a
packet addressed to this unit before then is dropped with reason 3. After a
ring reset that comes while the handshake of an earlier one still runs, this
takes up to eight ``ring_clk`` cycles plus nine ``core_clk`` cycles after the
later reset rises. A packet that
was passing or being consumed when the reset came is therefore lost whole,
and the next unit never sees the tail of a packet as a new one. The command
FIFO and the response queue are emptied on both sides, and a command whose
words had not all reached the core domain is discarded. Commands already
complete in the core domain execute. Lookups continue.

Each asynchronous FIFO is reset as a whole when either domain is: the side
in reset holds a request to the other, and neither side reads or writes until
both sides have seen the reset and both have been released. No word is read
twice, and none from before a reset is read once both sides have seen it.

Partition ports
---------------

``lpm_pipe`` is hardened once and placed four times. Every input is
registered at the partition's edge and every output comes from a register.
The pipe port has the function of the top's pipe port.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - Port
     - Dir
     - Function
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - core reset, already synchronized and distributed by the top
   * - ``pipe_req_valid``, ``pipe_req_ready``, ``pipe_req_addr[31:0]``,
       ``pipe_req_tag[11:0]``
     - 
     - lookup port, as ``pK_req_*``
   * - ``pipe_rsp_valid``, ``pipe_rsp_hop[11:0]``, ``pipe_rsp_tag[11:0]``,
       ``pipe_rsp_miss``
     - out
     - result port, as ``pK_rsp_*``
   * - ``dreq_valid``
     - out
     - a deep request, written into the pipe's request pool at the next edge
   * - ``dreq_bucket[10:0]``
     - out
     - bucket pointer: bank in 10:8, row in 7:0
   * - ``dreq_suffix[18:0]``
     - out
     - ``addr[18:0]`` of the lookup
   * - ``dreq_slot[4:0]``
     - out
     - reorder-buffer slot of the lookup
   * - ``dreq_credit``
     - in
     - one credit returned: a request of this pipe has left its FIFO
   * - ``drsp_valid``
     - in
     - a deep result for this pipe
   * - ``drsp_slot[4:0]``
     - in
     - its slot
   * - ``drsp_hop[11:0]``
     - in
     - its next hop, 0 for a miss
   * - ``drsp_miss``
     - in
     - no pivot matched
   * - ``upd_valid``
     - in
     - L1 write
   * - ``upd_all``
     - in
     - write the row in all eight macros (CLEAR)
   * - ``upd_index[10:0]``
     - in
     - L1 word index; bits 7:0 are the row when ``upd_all`` is high
   * - ``upd_data[63:0]``
     - in
     - L1 word
   * - ``ctl_enable``
     - in
     - the pipe may accept lookups
   * - ``ctl_bist_start``
     - in
     - one-cycle pulse: start March C- on the eight L1 macros
   * - ``ctl_idle``
     - out
     - no lookup in flight and the reorder buffer empty
   * - ``ctl_bist_busy``
     - out
     - the BIST engine owns the macros
   * - ``ctl_bist_done``
     - out
     - one-cycle pulse: the run has finished
   * - ``ctl_bist_fail``
     - out
     - the last run found a fault; valid from ``ctl_bist_done``
   * - ``ctl_bist_macro[2:0]``
     - out
     - lowest failing macro of the last run
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - four scan chains

An ``upd_valid`` takes the write slot: ``pipe_req_ready`` is low in the
cycle after the one in which ``upd_valid`` is high, and the macro is written
one cycle later, so lookups accepted before the slot read the old word and
those after it the new one. All four partitions receive the
same ``upd_`` values in the same cycle, so their slots coincide.
