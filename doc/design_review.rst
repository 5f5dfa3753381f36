Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that was shown with a failing case, the fix that the plan took, and the test
or run that covers it. Rows R-1 to R-6 come from a second review of the plan.
A test named here is a run of the top-level bench (``+test=NAME``), a flow
check or a sign-off check. A row whose test does not pass yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four pipes send deep lookups to one bank. Credits counted at decode
       let three lookups in the L1 stages through without credit, an 8-entry
       FIFO took 10 requests, and lost requests left ROB slots that never
       filled, so the pipe hung. With credits reserved at acceptance, 8 of
       them gave 0.977 to 0.994 lookups per cycle.
     - high
     - Credit reserved at acceptance and returned at decode when shallow.
       FIFOs and credits 16 deep (16-entry request pools since A-2). Rule
       2's bound became 70 cycles, the drain wait 96 and the bench ceiling
       80.
     - ``conflicts`` (all pipes on one bank) with RTL assertions on pool
       overflow and the credit count; ``throughput`` with independent and
       identical streams; ``model/queue_model.py``
   * - DR-2
     - The virus load alternated A and its inverse, so each bank read one
       row every other cycle and returned the same word. Bank pins, capture
       registers and compares hardly switched where the peak is expected.
     - medium
     - Each pipe cycles A, ~A, B, ~B over rows r and ~r in banks k and k+4,
       which hold complementary words.
     - ``virus``; ``scripts/virus_activity.py`` on that run (every read
       toggles 8 of 8 address bits and 256 of 256 capture flops at all
       eight banks, run K1)
   * - DR-3
     - The asynchronously asserted core reset was sampled by four partition
       flops on an untimed path, so one partition could reset a cycle before
       another and an L1 write could land in only some copies.
     - high
     - Assertion and release synchronized at the top and distributed over
       timed register stages of equal depth. Ready falls on that edge. Every
       L1 write leaves one write-valid register.
     - ``core_reset`` (reset in each cycle around an L1 write, then the four
       copies compared through lookups); the netlist check that each reset
       synchronizer drives only its own stage is open. Both reset
       synchronizers' stages are kept off the scan chains since commit
       d55d813, and ``scripts/scan_shift.py`` has found them off the chains
       since run S8 (again in the release 1.1 checks of run R20)
   * - DR-4
     - A node reset in mid-packet took payload for a header, which could
       decode as CLEAR or BIST START. An unknown command or a full FIFO did
       the same.
     - high
     - Packets separated by idle words. The node resynchronizes at an idle
       word and forwards a packet it cannot take with the drop bit set.
     - ``ring_reset`` (reset at every word position of a local and a passing
       packet, undefined opcode, burst behind BIST START)
   * - DR-5
     - A core reset dropped consumed commands silently, so the master could
       reuse a bucket that an L1 entry still pointed to. A reset in mid-BIST
       left March data that decodes as deep entries while ready rose.
     - high
     - Sequence numbers with the last executed one readable. Pipes stay not
       ready after any core reset until ENABLE.
     - ``core_reset`` (random resets in a command stream with replay, no
       lookup accepted before ENABLE)
   * - DR-6
     - Case analysis held the BIST-active register at 0 in ``func`` and at 1
       in ``bist``, so paths from it went untimed, though a command changes
       it while the clock runs.
     - medium
     - ``func`` leaves the register free. ``bist`` holds it at 1.
     - ``scripts/flat_sta.sh bist_paths``: every path from the five
       BIST-active registers is timed (run S4), but the one to bank 0 misses
       setup by 46.3 ps at SS. Each bank now has its own copy of the
       register and selects its own write data (commit 8740b27). On the
       rebuilt top (run S8) sign-off meets setup, and ``bist_paths`` finds
       every BIST-active register timed with +396.9 ps of setup and +22.3 ps
       of hold. Closed by run S8
   * - DR-7
     - The partitions filled the die to its edges, so the clock entry buffer
       and every top port's buffer would have stood over a hardened block.
     - high
     - Strips of top rows about 8 um wide along the north, west and east
       edges. The top grows to about 370 um.
     - the top's floorplan script stops when a top port lies over a
       partition (seen to fail on a bad input); sign-off electrical and
       routing checks at the top (run S4: open, for the slew at the split
       capture gates and the spacing at the abutted banks). The strips had
       no rows until commit ec2058b, and the channels beside the partitions
       none until commit d6e733a (run R3); both now have rows with taps, and
       the gates and the bank gaps are fixed (commit a0b3c80). In run S8 the
       electrical, clock and routing checks pass. Closed by run S8
   * - DR-8
     - With checkerboard bumps the top alone reaches about 2.0% at virus
       power, so a 1.6% share for the top failed while the sum met 2.4%.
     - high
     - Top 2.0%, partition 0.4%. Wide M8 and M9 straps, each bump fed over
       its pad, and a script holding the sum of the levels' drops to 2.4%.
     - sign-off ``ir`` at each level (partition 0.222%, run S2; top 1.19%,
       run S4) and ``scripts/ir_sum.py`` (1.107% at worst, run S4)
   * - DR-9
     - The specified macro power was added to the fakeram Liberty's own
       3.4 mW, counting 5.9 and 11.4 mW per macro.
     - medium
     - Power and IR use run-time Liberty copies with power zeroed, and the
       configuration adds the specified figures.
     - ``scripts/macro_power.py``, which requires exactly 2.5 mW on every
       ``fakeram_256x64`` and 8 mW on every ``fakeram7_256x256`` (passes on
       the partition's run S3 and the top's run S4)
   * - DR-10
     - Sizing the partition at 53% from synthesis ends at 55 to 59% after
       scan, the tree and repair.
     - medium
     - Core = (macro area + 1.3 x synthesized cell area) / 0.53, with L1
       channels of about 10 um.
     - ``scripts/check_floorplan.py`` on the placed partition;
       ``scripts/layout_figures.py`` on the routed one gives 52.9% (run S3)
   * - R-1
     - Bucket write 5 is lost to a core reset (or a full FIFO), and L1 write
       6, which points at that bucket, then executes. The status shows 6, so
       5 is never resent and lookups read the old pivots.
     - high
     - A command executes only if its number is LAST_SEQ + 1. LAST_SEQ
       survives a core reset, and SET SEQUENCE gives its first value.
     - ``commands`` (a gap is refused and the table is unchanged); Murphi
       model ``ring_commands``
   * - R-2
     - A READ result is ready while packets for other units pass with single
       idle words between them. The node must forward every word, so the
       response either cuts a packet or never leaves.
     - medium
     - Results leave only in blank word pairs of a POLL packet addressed to
       this unit, overwritten as the node forwards it.
     - ``commands`` (results appear only inside POLL pairs)
   * - R-3
     - The top is signed off with the partitions as macros, and nothing gives
       them a power at the top. More than half of the unit's current is then
       missing from the top's grid and both IR checks pass falsely.
     - high
     - Each partition gets a macro power at the top from its own virus power
       run, L1 macros included, and the macro power check covers it.
     - sign-off ``ir`` at the top, which takes each partition at its own
       run's power (24.373 mW, run S3), and ``scripts/macro_power.py``, which
       finds each copy at that figure (run S4)
   * - R-4
     - A ring reset after 10 words of a bucket write left the first words in
       core-side staging, where the next packet completed them. A core reset
       in mid-packet let the tail into the emptied FIFO as commands. A ring
       reset while forwarding let the next unit take a tail for a header.
     - high
     - First and last word marks travel through the FIFO and only complete
       packets of the right length execute. After a ring reset the node
       outputs idle and discards input until it sees an idle word.
     - ``ring_reset`` and ``core_reset`` (resets at every word position)
   * - R-5
     - A core reset of 6 core cycles cleared the core side's read pointer
       before the ring side saw it, so old words were read again as
       commands. A 2 ns reset could be missed by the ring side.
     - high
     - Each FIFO side latches a reset request that the other must
       acknowledge, and both sides stay blocked until both are released.
     - ``core_reset`` (resets of 3 and 6 core cycles with the FIFO empty)
   * - R-6
     - BIST START with accepted lookups still in the request FIFOs or the L1
       stages. They read March patterns or zeros and return false hops.
     - medium
     - CLEAR and BIST START disable the pipes and wait until no lookup is in
       flight before touching a macro.
     - ``drain``

Changes after the review
------------------------

Three changes to the plan came later, one from the RTL and two from
verification of the finished block against the interface. Each was checked
as the plan was.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - The arbiter drove the bank's address in the arbitration cycle. The
       FIFO pop, the round-robin select, the pin multiplexer, up to 170 um of
       wire and the macro's 50 ps setup did not fit in 833 ps at the slow
       corner (93 ps short before wires in the first synthesis).
     - high
     - A port register beside each bank. A deep result is seen in cycle 13,
       inside the 14-cycle bound. Rule 2's bound grows by one cycle to 71,
       still under the bench's 80 and the 96-cycle wait.
     - the latency check of ``throughput`` (13 cycles);
       ``model/queue_model.py`` rerun with the new loop (0.9990, 61 cycles
       from L1 read to bank read)
   * - A-2
     - All four pipes present the same addresses and a lookup repeats the
       one before it with probability 1/8. The pipes' FIFO heads meet at one
       bank, requests for idle banks wait behind them, credits run out, and
       the slowest pipe accepts 0.969 to 0.977 lookups per cycle (0.72 at a
       repeat probability of 1/2 in the queue model).
     - high
     - Each pipe's FIFO becomes a 16-entry request pool that requests leave
       in any order. Each bank grants in a pipe order that rotates every
       cycle, and a pipe takes its oldest granted request. Credits, ROB and
       latency stay, and rule 2 keeps its bound of 71 cycles and its wait
       of 96.
     - ``locality`` (0.992 or more on identical streams with repeats);
       ``model/queue_model.py``; ``tests/spine_pool.sh``
   * - A-3
     - Two 3-cycle core resets 9 to 20 ns apart. The second waited as a
       pending request that the ring side did not see, so the node took
       packets into the command FIFO that the delayed handshake then reset,
       and a READ came back with T but was never answered. In the other
       direction the core side used the FIFOs while a second ring reset
       waited.
     - high
     - Each side of the reset handshake sends a hold bit, high from its
       reset until its request falls, and the other side stays inactive and
       keeps its FIFO pointers cleared while it sees it.
     - ``reset_pairs`` (pairs of core and of ring resets, each followed by
       a READ and an L1 WRITE at every offset); ``tests/x_check.sh``
