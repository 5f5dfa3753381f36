Celaeno-LPM specification
=========================

Celaeno-LPM is the IPv4 longest-prefix-match unit of a 12.8 Tb/s switch. The
switch carries four units, one per quadrant, and each unit serves four 800G
pipes with one lookup per pipe per cycle at 1.2 GHz in ASAP7. A lookup reads a
first-level table (L1) that is copied into each pipe's partition. Most routes
are answered there. A route longer than /13 lives in a bucket of up to six
pivots at the top level, where the pivots of the bucket are compared in
parallel and the longest match is returned to the pipe. The ports, the ring
protocol and the registers are given in :doc:`interface`. This page gives the
structure behind them and derives its sizes.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Contents
   * - ``celaeno_lpm``
     - the top. Four ``lpm_pipe`` partitions (``u_pipe0`` to ``u_pipe3``),
       the spine (``u_spine``: request pools, bank arbiters, eight bucket
       banks with their capture registers and compares, the response
       select), the ring interface (``u_ring``: ring node and asynchronous
       FIFOs), the control (``u_control``: update sequencer, registers,
       counters and the banks' BIST engine), and the reset synchronizers
   * - ``lpm_pipe``
     - one partition, hardened once and placed four times. Port register,
       credit and slot allocation, the L1 copy in eight ``fakeram_256x64``
       macros, entry decode and dispatch, the 32-slot reorder buffer (ROB)
       and the partition's BIST engine

SRAMs, clock gates (``ICGx1``, test enable tied to ``scan_en``),
synchronizers and reset synchronizers are used only through wrappers
(``lpm_sram_l1``, ``lpm_sram_bank``, ``lpm_clock_gate``, ``lpm_sync``,
``lpm_reset_sync``).

Why 1.2 GHz
-----------

A minimum Ethernet frame takes 672 bits on the wire (64 bytes, 8 bytes of
preamble and 12 bytes of inter-frame gap). At 800 Gb/s that is
800e9 / 672 = 1.190e9 frames per second, one every 840 ps. A clock of 1.2 GHz
(833 ps) with one lookup per cycle leaves 0.8% of the cycles for update slots,
so every pipe must sustain at least 1.190 / 1.2 = 0.992 lookups per cycle.

Lookup pipeline
---------------

A lookup accepted in cycle 0 flows as follows. Cycle N ends N edges after the
accepting edge.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Where
     - Step
   * - 0
     - partition
     - port accepted and registered at the outer edge
   * - 1
     - partition
     - ROB slot allocated, L1 macro address and chip enable driven
   * - 2
     - partition
     - L1 read, 8:1 word and 4:1 entry select, entry registered
   * - 3
     - partition
     - entry decoded. A shallow result is written to the ROB and its credit
       returned. A deep request is registered at the ``dreq_`` pins
   * - 4
     - top
     - the request crosses to the spine and is written into the pipe's
       request pool, and the bank grants for cycle 5 are registered
   * - 5
     - top
     - each pipe takes the oldest of its requests whose bank granted it,
       and the granted pipe is registered at the bank's port
   * - 6
     - top
     - row and suffix selected from the taken entry, bank address and chip
       enable driven
   * - 7
     - top
     - bank read, the 256-bit word captured at the bank's pin edge
   * - 8
     - top
     - pivot compares and longest-match select, result registered
   * - 9
     - top
     - per-pipe response select, registered at the spine's edge
   * - 10
     - partition
     - result registered at the ``drsp_`` pins
   * - 11
     - partition
     - ROB write
   * - 12
     - partition
     - head retired, output registered; ``rsp_valid`` is seen in cycle 13

A shallow result is written to the ROB in cycle 3 and seen in cycle 5. The
deep result is seen in cycle 13 without contention, one cycle inside the
14-cycle bound. The bank grants are computed a cycle early and registered,
and the bank's port register holds only the granted pipe. In cycle 6 the row
reaches the macro from the pool's registered pick through a 16:1 entry
select, a 4:1 pipe select and the BIST multiplexer, so the age compare never
drives the macro pins and the wire to the bank has most of a cycle. Every partition port is registered
inside the partition, and every path between a partition and the spine has a
full cycle of wire.

Request credits and queue sizes
-------------------------------

Whether a lookup is deep is known only in cycle 3, three cycles after ready
was decided. Each lookup therefore reserves a request credit when it is
accepted. A shallow lookup returns its credit at decode. A deep lookup's
credit returns when its request leaves the pipe's request pool at the top,
and the pulse is registered at the spine and again in the partition, so a
credit is held for about 9 cycles even without contention. Each pipe has 16
credits and a 16-entry pool, so a partition never sends a request that has
no space. Eight credits were not enough (DR-1 in :doc:`design_review`).

With half of the lookups deep, the four pipes send two requests per cycle to
the eight banks, a quarter of a request per bank. The load is low on average
but comes in bursts. When the pipes carry the same addresses, or a flow
repeats an address, up to eight requests meet at one bank within two cycles.
A request can therefore leave its pool in any order, so requests for idle
banks pass a burst on a busy one. A request is written into the lowest free
entry, and one register per pair of entries (120 per pool) records which
was written first.

In cycle t each bank b that no bucket write or BIST holds grants one pipe
with a request for it, trying the pipes in order from pipe (t + b) mod 4.
The priority thus rotates without any pointer state. A pipe that several
banks granted takes its oldest entry among them, and the other banks stay
idle for that cycle. For example, in cycle 6 bank 5 tries pipe 3 first and
then pipe 0. If pipes 0 and 2 hold requests for bank 5, pipe 0 is granted,
and if bank 1 has also granted pipe 0 for an older request, that request
leaves and bank 5 is idle. Each pipe therefore sends at most one request and
receives at most one result per cycle, and the response select is a per-pipe
multiplexer driven by a delay line of granted bank numbers, with no
arbitration. The grants are registered in the cycle before, when it is not
yet known which entry a pipe takes. A pipe that a bank has just granted
therefore asks that bank again only if it holds two or more entries for it,
and a single entry left behind waits one more cycle.

The ROB holds 32 lookups, which covers the 13-cycle deep latency at full rate
with 19 cycles of contention to spare. The queue model in ``model/`` sizes
credits, pools and ROB from a cycle-level simulation with the RTL's loop
latencies, its grant order and one update every 1,000 cycles
(``python3 model/queue_model.py``). Every stream offers a lookup each cycle,
and a new lookup is deep with probability 1/2 on a uniformly random bank. A
repeat probability p means that each lookup takes the address of the one
before it with probability p. The table gives the worst of four seeds over
98,000 cycles at 16 credits and 32 slots.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic on the four pipes
     - Slowest pipe (lookups per cycle)
     - Longest deep latency
     - Largest pool fill
   * - independent streams
     - 0.9990
     - 22
     - 5
   * - identical streams
     - 0.9988
     - 41
     - 10
   * - identical, repeat probability 1/8
     - 0.9986
     - 45
     - 11
   * - identical, repeat probability 1/4
     - 0.9986
     - 56
     - 15
   * - identical, repeat probability 1/2
     - 0.9979
     - 57
     - 15
   * - identical, every lookup twice
     - 0.9985
     - 45
     - 11
   * - identical, deep lookups in pairs on one bank
     - 0.9988
     - 43
     - 11

The 0.992 figure therefore holds for traffic whose deep lookups are spread
evenly over the banks, on independent or identical streams, with repeat
probabilities up to 3/4 (0.9945). Longer trains keep all four pipes on one
bank for several cycles, and that bank serves one request per cycle. At a
repeat probability of 4/5 the slowest pipe falls to 0.9894, and credits and
ROB slots run out together, so more of either alone does not recover it.
With repeat probability 1/2, 12 credits and 24 slots still give 0.9967,
8 credits give at most 0.9722, and a 16-slot ROB at most 0.9679.

Updates and ordering
--------------------

Route updates arrive as ring commands (:doc:`interface`). They cross to
``core_clk`` and are executed one at a time, in order, by the update
sequencer. Three rules keep lookups consistent while tables change.

1. An L1 write waits until every earlier bucket write has been written into
   its bank. Bucket writes take a bank's port ahead of lookups. A lookup that
   reads a new L1 entry therefore always finds the new bucket.
2. A bucket write waits 96 cycles after the write slot of the latest earlier
   L1 write. While a request of pipe p waits in its pool for bank b, p comes
   first at bank b once in every four cycles. In that cycle or the one
   before, bank b grants p, and p takes this request or one of its at most
   15 older ones. The request therefore leaves within 16 x 4 cycles, and a
   lookup that read the old entry reaches its bank at most
   16 x 4 + 7 = 71 cycles after its L1 read, so it has read the bucket
   before the bucket is reused. No bucket write holds a bank in the 96
   cycles after a write slot. Elsewhere each cycle in which a bucket write
   holds the bank adds at most four. The bench holds every deep lookup to
   80 cycles from L1 read to bank read, and 96 leaves margin for the write
   slot's distance from the sequencer.
3. An L1 write leaves the sequencer from one write-valid register and
   reaches all four partitions over the same number of register stages.
   Every partition takes the same write slot and writes its macro in the same
   cycle, so a write lands in all four copies or, across a core reset, in
   none. Lookups accepted in one cycle on different pipes see the same entry.

Every command with a table effect carries a sequence number and executes only
if it follows the last one executed. A command lost to a full FIFO, a reset or
a bad frame therefore stops all later commands until the master sends it
again, and cannot be hidden behind a later command that happened to execute.
The number of the last executed command is kept through a core reset.

CLEAR and BIST START first disable the pipes and wait until no lookup is in
flight, so every accepted lookup still returns its route from the tables as
they were. CLEAR writes zero to every L1 row of the four copies and every
bucket, eight macros in parallel, in 256 cycles.

Model checking of the ordering rules
------------------------------------

The update protocol was checked in two Murphi models before the sequencer
was finished (``make model``, outside CI). ``ring_commands`` has the ring
master, the node and the sequencer exchange SET SEQUENCE, three sequenced
commands, READ and POLL, with up to two core or ring resets at any step
(3.6 million states, 43 s). ``lookup_pipeline`` runs the lookup pipeline
cycle by cycle with two pipes, two banks, one bucket per bank, 2-entry
request pools with the rotating grant order and a 3-slot ROB while the
sequencer moves an L1 entry between buckets (2.1 million states, 140 s). At
this size a fixed grant order passes too, so the grant order and its wait
bound rest on the queue model's check and the argument of rule 2. Both check safety, the absence of stuck states,
and that every command and every credit can still complete. The table lists
what they found and the rule that each finding fixed. Each finding has a
bench test.

.. list-table::
   :header-rows: 1
   :widths: 8 42 30 20

   * - Finding
     - Case
     - Rule
     - Bench test
   * - M-1
     - LAST_SEQ written when the L1 write leaves the sequencer. A core reset
       then loses the write in every copy while LAST_SEQ already shows it,
       so the master never resends it.
     - LAST_SEQ moves on the edge after which no reset can stop the
       command's last table write.
     - ``core_reset`` (reset swept across an L1 write)
   * - M-2
     - The node resumes copying a packet after the command FIFO was reset,
       and the core takes a data word for a header.
     - A packet cut by a FIFO reset is not copied further. The node waits
       for the next header.
     - ``core_reset`` and ``ring_reset`` (resets at every word position)
   * - M-3
     - The core's half-assembled command survives a FIFO reset, and words of
       three packets merge into one command.
     - A FIFO reset also clears the core-side assembly.
     - ``ring_reset``
   * - M-4
     - LAST_SEQ powers up one below the master's first command and the SET
       SEQUENCE is dropped, so command 2 runs while command 1 never does.
     - The master reads LAST_SEQ back after SET SEQUENCE before its first
       sequenced command.
     - every run (the bench's ring master does so)
   * - M-5
     - With a drain wait of 6 at the model's size, the last old lookup is
       granted at the write slot + 6, after the bucket write that reuses its
       bucket.
     - Rule 2 stands. At the model's size 7 is the shortest safe wait. At
       full size the last old bank read comes at most 16 x 4 + 3 = 67
       cycles after the write slot, 68 with the bank port register.
     - ``ordering`` (bucket reuse right after an L1 write under contention)
   * - M-6
     - Credit taken at decode. Both pipes deep on one bank underflow the
       credit count (DR-1).
     - Credit reserved at acceptance and returned at decode when shallow.
     - ``conflicts`` with the RTL's credit assertions
   * - M-7
     - A deep credit not returned as its request leaves the pool keeps the
       pipe not ready for good.
     - Every request that leaves its pool returns one credit.
     - ``throughput`` and ``conflicts``

The models also settled four choices. The drain wait counts from the write
slot, the cycle in which ready is low. A core reset counts as the drain
having passed, because no lookup survives it. The node reserves room for the
whole packet at its header, so a consumed packet never meets a full FIFO. A
ring reset leaves a command already complete in the core domain to execute.

The models are cut down to finish in under five minutes. The pipeline model
has one return stage instead of six and a 3-slot ROB, one row per bank, and
no CLEAR or BIST. The ring model has three commands of one kind, a 4-word
command FIFO and a 2-entry response queue, and leaves out drop reason 1,
POLL with more than one pair, wrap-around of the sequence number, and the
loss of a POLL on its way back to the master.

Ring and clock domains
----------------------

The ring node runs on ``ring_clk``. It forwards every word one cycle later and
consumes packets addressed to this unit by hop count, so the unit needs no
strap pins. It decides at the header whether it can take a packet, and
forwards one that it cannot take with the drop bit set. Consumed words cross
to ``core_clk`` in an asynchronous FIFO with Gray pointers, marked as the
first and last word of their packet, and the core side executes only complete
packets of the right length. READ results return in a second FIFO and leave
the unit only inside POLL packets that the master addresses to it, in word
pairs that the master left blank. A response therefore never competes with
forwarded traffic for an output word.

After a ring reset the node outputs idle and discards input until it has
seen an idle word, so a packet cut by the reset is lost whole and the next
unit never takes its tail for a new packet.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are synchronized, assertion and release
alike, by two-flop synchronizers in their own domains. Everything else has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The
synchronized core reset reaches the top's logic and the four partitions over
register stages of equal depth, so the whole core domain enters and leaves
reset on one edge and ``pK_req_ready`` falls on that edge. A partition uses
its reset port directly to clear its ready and result-valid registers, one
stage ahead of its other logic, so no lookup is accepted while the logic
behind the port is in reset.

Each asynchronous FIFO is reset when either domain is. The side in reset
latches a request that the other side must acknowledge through its
synchronizers, and neither side reads or writes until both have been through
reset and released. A core reset of three core cycles, shorter than one ring
cycle, still empties both sides. No word is read twice, and none from before
a reset is read once both sides have seen it.

The behaviour at every port for each reset alone is given in
:doc:`interface`.

BIST
----

Each partition has one March C- engine that tests its eight L1 macros in
parallel, and the control has one for the eight banks. The engines run at
1.2 GHz and use solid backgrounds: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), which is 10 x 256 = 2,560 cycles. Each engine reports
pass, fail and the lowest failing macro. A run is started by BIST START and
leaves every table at zero, so the pipes need ENABLE afterwards.

The BIST-active register (``bist_active_q``) of each engine is set by a
command while the clock runs. The ``func`` constraints leave it free and time
the functional, BIST and mode-change paths at 1.2 GHz. The ``bist``
constraints hold it at 1 and time the engines with the pipes idle.

Scan
----

Every flip-flop is a scan flop (``SDFH``) except the first stages of
synchronizers and the reset synchronizers. Chains hold one clock domain each
and at most 800 flops, so a load takes 8 us at 100 MHz. A partition has four
chains on ``scan_in[3:0]``, which run straight to top ports. The top adds
ten ``core_clk`` chains for its 7,218 core flops (nine would need 802 a
chain) and one ``ring_clk`` chain. The chains are stitched
by location in the physical flow. In ``shift`` mode both clocks run at
100 MHz with ``scan_en`` held at 1.

The scan data ports carry data only in ``shift``, and they are timed by mode
at both levels.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - ``scan_in``, ``scan_out``
     - Reason
   * - ``shift``
     - 4,000 ps outside on either side, as every other port in this mode
     - the tester places its edges and strobes to about 1 ns, and the
       chip's pad (1 to 1.5 ns) and its wiring to the block take up to about
       2.5 ns more, so the block keeps at least 2,000 ps of the 10,000 ps
       cycle for its own path. This is an estimate for a tester, since the
       chip is not specified.
   * - ``func``, ``bist``
     - setup is checked 12 cycles out (a multicycle path from ``scan_in``
       and to ``scan_out``), hold at the launch edge with 0 ps outside
     - ``scan_en`` is held low, so a scan flop's SI pin reaches no register,
       and ``scan_out`` is read only in shift. ``scripts/scan_isolation.py``
       shows on the final netlists that toggling every ``scan_in`` with
       ``scan_en`` low changes no register. Twelve cycles are the tester's
       10 ns shift cycle. A multicycle path keeps the ports clocked, where
       a false path would make them asynchronous inputs of every register
       that they reach.
   * - flow
     - 0 ps outside for setup, 0 ps for hold
     - the flow's single constraint set times the scan wires within one core
       cycle and repairs their hold, without repeaters for a setup budget
       that no mode needs

The top's ``pK_`` and ring ports keep their budgets in ``func`` and
``bist`` and have 4,000 ps in ``shift``.

Clocking
--------

``core_clk`` enters at the northeast corner of the top. The top's tree is a
buffered trunk from the corner along the north strip to the north end of the
spine and down its centre, with taps to the eight banks and their capture
registers, and branches west and east to each partition's ``core_clk`` pin at
the middle of its inner edge. ``ring_clk`` enters on the south edge and
reaches only the ring node and the ring side of the FIFOs.

Insertion delay is at most 595 ps and skew at most 100 ps at every corner,
measured flat from the top's clock port to every register and macro clock
pin. The slow-corner budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
   * - top port to a partition's clock pin
     - 300
   * - inside a partition
     - 220
   * - margin
     - 75
   * - total
     - 595

The top's own sinks are balanced to the partitions' mean arrival.

As built, the top's registers and banks hang on a tree from the tree
builder, with every clock gate split so that it drives at most 13 registers
directly. Each partition pin has a branch of its own: a chain of BUFx12
buffers at most 100 um apart from an entry buffer at the port, along the
north strip, down the spine's centre and across to the spine's edge beside
the pin, where the last buffer drives the pin over the bank column. A
partition's registers come its own mean latency after its pin (173.9 ps at
the slow corner, 96.3 ps at the fast one). The southern branches are the
longest paths from the port, so the rest is delayed to meet them: the top's
tree gets delay buffers at its root, and each northern branch at its start,
until every group of registers comes within half a delay buffer (about
20 ps, judged on the mean of the slow and fast corners) of the latest group
that has none. The balance is made on the placement estimate, and the tree
builder gives the root nets no double spacing, which the estimate cannot
see. Run C6 in ``runs/`` gives the figures. On the routes of run R8 the
top's tree came 39 ps (FF) and 60 ps (SS) earlier than on that estimate,
while the branches kept their figures, so ``u_pipe1``'s and ``u_pipe3``'s
registers are clocked about 40 ps after the top's at FF (run S12). Flat
skew stays within its limit (89.1 ps at SS), but the inputs of ``u_pipe3``
lose that much hold; balancing on routed figures is open.

Floorplan
---------

Partition
~~~~~~~~~

The partition's utilization is 53%, counting standard cells, taps and macros
over the core on the routed design. Scan, the clock tree, hold buffers and
repair add 20 to 35% to the synthesized cell area, so the core is sized as

  core area = (macro area + 1.3 x synthesized cell area) / 0.53.

The plan's estimate of 20,000 cells (about 2,400 um2) gave about 16,500 um2.
The first synthesis gave 762 um2, so with eight macros of 16.72 x 42 um
(5,618 um2) the core is (5,618 + 1.3 x 762) / 0.53 = 12,470 um2. Four macros
and two 10 um channels fix the width at 86.886 um, so the core is
86.886 x 143.64 um, and the central band of logic is about 60 um tall. The
flow settings carry this derivation.

The L1 macros stand in two rows of four at the north and south ends, facing
pin edge to pin edge in pairs across channels of about 10 um that open onto
the central band of logic. The pipe port and the ROB are on the outer edge of
the band. The ``dreq_``, ``drsp_``, ``upd_`` and ``ctl_`` pins and
``core_clk`` are on the inner edge, so data flows straight across. The
partition routes M1 to M6 and leaves M7 and above to the top.

Top
~~~

.. code-block:: text

           north strip: clock entry                core_clk (NE corner)
    +-----------+-----+-----------+-----+-----------+
    |  u_pipe0  | B0  |           | B1  |  u_pipe2  |
    |  (west)   | B2  |   spine   | B3  |  (east,   |
    |           |     |           |     |  mirrored)|
    +-----------+ B4  |           | B5  +-----------+
    |  u_pipe1  | B6  |           | B7  |  u_pipe3  |
    |           |     | ring, seq.|     |           |
    +-----------+-----+---BIST----+-----+-----------+
                  south: ring and scan pins

The bank stack sets the height, since the two partitions of a side take
only 2 x 143.64 + 10.8 = 298 um. A bank's lowest pin (``rd_out[0]``) lies
48 nm above its bottom edge, within M4 spacing of a bank that abuts it from
below, so stacked banks stand four rows (1.08 um) apart, and no cell is
placed in the gap. The stack is then 4 x 84 + 3 x 1.08 = 339.24 um. Strips of top rows about 8 um wide along the west, east
and north edges hold the clock entry and the buffer that every top port
needs, so no top port lies over a partition and the partitions' pipe budgets
include one top buffer and its wire. The eight banks stand in two columns of
four, the west column mirrored, so every bank's pin edge faces the spine.
The spine holds the request pools, the arbiters, the capture registers and
compares beside each bank's pins, and the response select. The ring node,
sequencer and the banks' BIST engine sit at its south end beside the ring
pins. Gaps between macros, and between a partition and its bank column, are
channels of at most 12 um (10.8 um as built). The channel beside each
partition keeps 6.8 um of rows past the 2 um halos, so that the scan and
spine wires to a partition's inner pins are buffered on their way rather
than in the spine. With the 8.1 um north strip
and two rows of margin the top is 347.88 um, or 348.03 um in whole rows,
square (121,125 um2, within the 123,000 um2 goal). Across, the strips,
partitions, channels and bank columns take 2 x (8.1 + 86.886 + 10.8 +
33.25) = 278.07 um and leave a spine of 69.96 um. The partitions stand at
the north of each side, which leaves 38 um of top rows below the south
ones for the ring node, sequencer and BIST engine's neighbours. Top signals route up to M7, over the
partitions and banks where needed, and M8 and M9 carry power.

Power grid and IR drop
----------------------

Bumps on M9 form a 50 um grid over the die, VDD and VSS alternating in a
checkerboard, so each rail has one bump per 5,000 um2. The top's grid runs
M9 and M8 straps from the bumps, six pairs to a bump pitch at 2.0 um, the
widest that the design rules allow on those layers, M7 straps that land on each partition's
M6 pins, and a full M1 to M6 grid in the spine with M5 straps over every bank.
Each bump feeds the grid over its whole pad. The partition's grid runs M1 and
M2 followpins with M3, M5 and M6 straps, and its supply pins are its M6
straps.

Static drop must stay within 3% per rail at 1.25 times the virus power. The
two levels' drops add, so at the virus power itself the sum must stay within
3% / 1.25 = 2.4%. Most of the drop is the spreading from sparse bumps in the
top's grid, so the top gets 2.0% and a partition 0.4%. A project script adds
the top's worst drop at each partition's pins to that partition's own worst
drop and holds the sum to 2.4%.

The SS corner's 0.63 V is the lowest supply at the bumps. The static drop
comes on top of it, so every cell runs below the voltage at which the SS
Liberty was characterized, by its own local drop on both rails. The timing
with the drop is covered in "Delay at reduced supply" below.

Macro power for IR is 2.5 mW per ``fakeram_256x64`` and 8 mW per
``fakeram7_256x256``, both estimates. These figures replace the fakeram
Liberty's own power (1.345 pJ per clock edge and 129 uW of leakage, about
3.4 mW per macro at 1.2 GHz) instead of adding to it. The power and IR runs
therefore use run-time copies of the two fakeram Liberty files with their
power tables zeroed, made by make under ``build/``, and the sign-off
configuration adds the figures. At the top, each partition is a macro whose
power is taken from the partition's own virus power run, L1 macros included,
so the top's grid carries the whole unit's current.

The virus workload runs all four pipes with every lookup deep and four
distinct banks read each cycle. Each pipe cycles through four addresses, A,
its inverse, B and B's inverse, where B differs from A in one bit of
``addr[31:19]``. Pipe k uses banks k and k+4 only, and the four entries
point to rows r and its inverse in each bank, holding complementary bucket
words. The port address then toggles at least 31 bits each cycle, and every
bank read inverts its row address, its 256 outputs and its capture
registers. The bench's ``+test=virus`` run is this workload.

Delay at reduced supply
~~~~~~~~~~~~~~~~~~~~~~~

The Liberty files are characterized at 0.63 V (SS, 100 C) and 0.77 V (FF,
0 C), so we derive the slow-down from a static drop ourselves and apply it as
a delay derate on each instance. ``make sensitivity`` runs
``scripts/supply_sensitivity.py``, which simulates a few cells of each class
in ngspice with the kit's BSIM-CMG models and extracted cell netlists, at
each corner's temperature, at full supply and at 1, 2 and 3% less. Each cell
runs at the median input slew and output load of its instances in the
signed-off netlists and parasitics of both levels, which
``scripts/supply_points.tcl`` reads with OpenSTA. The drop is taken off VDD,
and the input swings to the dropped rail as it would from a neighbouring cell
on the same grid, so a drop shared with VSS gives the same figures.

A driver on the dropped supply also slows its output edge, and a derate on
delay alone would not carry that on to the next cell. The input slew at each
drop therefore grows with the output transition of the cell's driver: the
cell itself for buffers, inverters and gates, the clock buffers for the
clock gate and the flop clocks, and the worst data-path cell for D. This
adds a tenth to a quarter to the slow-down at SS (``BUFx2`` in RVT: 6.2%
rather than 4.7% at 3% drop).

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Class
     - Cells
     - Arcs
   * - buffer
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT), ``BUFx12`` (SLVT), ``BUFx2``
       (RVT)
     - A to Y
   * - inverter
     - ``INVx2`` (LVT), ``INVx1`` (RVT)
     - A to Y
   * - gate
     - ``NAND2x1`` and ``AOI21x1`` (LVT and RVT), ``ICGx4`` (RVT)
     - A or A1 to Y, CLK to GCLK
   * - flop_clk_q
     - ``DFFHQNx1``, ``SDFHx1`` (LVT)
     - CLK to QN
   * - flop_setup
     - ``DFFHQNx1``, ``SDFHx1`` (LVT)
     - setup of D, rising and falling

Both output edges are simulated for every arc. The design uses no LVT
``NAND2x1``, ``AOI21x1`` or ``DFFHQNx1``, so these run at the operating point
of ``NAND2x1`` and ``AOI21x1`` in RVT and of ``SDFHx1``. Setup is taken at a
5% clock-to-QN pushout. The table gives the worst ratio of each class, as
committed in ``flow/supply_sensitivity.csv`` from the signed-off netlists and
parasitics of both levels. ``make sensitivity`` fails when a regenerated
table differs from the committed one, and
``build/sensitivity/sensitivity.csv`` lists every cell, arc and drop.

.. list-table::
   :header-rows: 1

   * - Corner
     - Class
     - 1% drop
     - 2% drop
     - 3% drop
   * - SS
     - buffer
     - 1.0197
     - 1.0405
     - 1.0621
   * - SS
     - inverter
     - 1.0186
     - 1.0379
     - 1.0579
   * - SS
     - gate
     - 1.0295
     - 1.0601
     - 1.0920
   * - SS
     - flop_clk_q
     - 1.0159
     - 1.0323
     - 1.0494
   * - SS
     - flop_setup
     - 1.0208
     - 1.0434
     - 1.0666
   * - FF
     - buffer
     - 1.0155
     - 1.0303
     - 1.0470
   * - FF
     - inverter
     - 1.0165
     - 1.0341
     - 1.0518
   * - FF
     - gate
     - 1.0325
     - 1.0663
     - 1.1017
   * - FF
     - flop_clk_q
     - 1.0120
     - 1.0247
     - 1.0378
   * - FF
     - flop_setup
     - 1.0188
     - 1.0363
     - 1.0569

RVT cells slow down most and SLVT least (``BUFx12``: 4.2% in LVT and 2.9%
in SLVT at 3% drop at SS). The gate row is set by the falling output of
``NAND2x1`` at its routed point, a slow input (107 ps at SS) into a light load
(0.68 fF). Its delay (15 ps in LVT and 28 ps in RVT at SS) is mostly the time
the input ramp takes to reach the pull-down's threshold, which falls less
than the supply, so it grows by 9 to 10% at 3% drop while the rising arcs of
the gates grow by 4 to 8%.
The falling-D setup of both flops grows by at most 3.4% and shrinks at some
corners, because the flop's own clock path slows as much as its data path.
A setup never counts as shrinking, so the flop_setup row is at least 1, and
the script fails if any setup arc grows past that row.

The drop check takes the buffer row for buffers, the inverter row for
inverters, the flop_clk_q row for the delays of flops and the flop_setup row
for their setup checks, and the gate row for every other cell, the clock
gates included. It interpolates linearly between the drops. The fakeram
macros have no transistor view. Their periphery (address decode, word-line
drivers, sense latches and output drivers) is logic of the same transistors,
so a macro takes the largest ratio of any class at its drop, which is the
gate row at both corners. Like the rest of the macro view, this is an
estimate.

Without drop, the simulated delays land within a few percent of the kit's
Liberty at the same slew and load, and are mostly slower:

.. list-table::
   :header-rows: 1

   * - Class
     - SS against Liberty
     - FF against Liberty
   * - buffer
     - +4.0 to +7.6% (+1.1 to +2.7 ps)
     - +1.6 to +5.3% (+0.2 to +1.1 ps)
   * - inverter
     - -0.7 to +11.8% (-0.3 to +2.1 ps)
     - +2.2 to +8.8% (+0.5 to +0.7 ps)
   * - gate
     - +2.0 to +25.6% (+0.5 to +3.5 ps)
     - +1.3 to +22.7% (+0.2 to +1.3 ps)
   * - flop_clk_q
     - +6.4 to +8.6% (+4.3 to +5.8 ps)
     - +3.8 to +5.6% (+1.3 to +1.9 ps)
   * - flop_setup, rising D
     - +0.8 and +0.9 ps
     - +0.3 and +0.4 ps
   * - flop_setup, falling D
     - -2.0 and +4.3 ps
     - -1.1 and +2.3 ps

The kit's OSDI module is BSIM-CMG 111.0, while its model cards are written
for version 107, and ngspice ignores four of their parameters (``version``,
``capmod``, ``coremod`` and ``nseg``). We take that model difference as the
cause of the offset and assume that it scales the delay alike at every drop,
so that it cancels in the ratios. The largest gaps in percent are the
falling outputs of ``NAND2x1`` and ``AOI21x1``, whose short delays at a slow
input hang on the switching threshold. The falling-D setup has no sharp
edge in its clock-to-QN pushout, so the kit's figure and ours differ by a
few ps whatever criterion is chosen. The simulations use Gear integration
from power-up, because the operating point of the extracted netlists does
not always converge. A run that stalls is repeated with a shorter step or
the trapezoidal rule, and the three agree within 0.01 ps.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV (10% on
       views with a typical corner only)
   * - uncertainty
     - 25 ps setup, 8 ps hold
   * - pipe ports
     - 375 ps input and output delay outside the top
   * - ring ports
     - 1.6 ns input and output delay
   * - SLVT share
     - at most 28% of cells
   * - modes
     - ``func``, ``shift`` (100 MHz on both clocks), ``bist``

The partition's port budgets are derived from the top and count from the
mean clock arrival at the registers. The table gives the latest arrival
outside; the earliest is 0, except on the ``pipe_`` inputs, which may change
40 ps before the partition's mean arrival. The top launches its pipe ports at
its own registers' mean arrival, and its tree clocks the partitions later
than its own registers (about 40 ps at FF in run R8), so the hold delay that
this needs is placed on the short paths inside the partition, where the long
paths from the same pin do not pass.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Partition ports
     - Outside (ps)
     - Derivation
   * - ``pipe_`` inputs
     - 450
     - measured on the top (run R9, SS): 375 ps outside the top, 20.6 ps
       of port buffer and wire, and the top's registers, whose mean arrival
       times the port, clocked 28.8 ps after the partition's, in all
       424.4 ps; the rest covers the top's tree, whose arrivals move by
       tens of ps between runs
   * - ``pipe_`` outputs
     - 420
     - 375 ps outside the top, 30 ps for the top's port buffer in the edge
       strip and about 15 ps for 10 um of wire to the partition's edge
   * - ``dreq_``, ``drsp_``, ``upd_`` (but ``upd_valid``), ``ctl_``,
       ``scan_in``, ``scan_out``
     - 633
     - register to register across the top. The partition keeps 200 ps for
       its register, output inverter and edge buffer, and the top gets the
       rest of the cycle for wire. The scan ports have this budget in the
       flow and the timing model. In ``func`` and ``bist`` sign-off only
       their hold is checked, as at the top
   * - ``core_rst_n``, ``upd_valid``
     - 483
     - these enter the next-state logic of the ready and result-valid
       registers directly, so the partition keeps 350 ps

Sizes
-----

``PIVOTS`` is 6, the largest allowed. The original plan was 20,000 cells per
partition and 18,000 at the top, about 98,000 placed cells with the 40
macros. First synthesis gave 5,437 cells for ``lpm_pipe`` and 23,126 for the
top's own logic, so the planned size is now about 6,000 cells per partition
and the partition's cell limit is 12,000. The partition is small because
its function is a port register, an L1 read select, a 32-slot reorder
buffer and a BIST engine beside eight macros, and nothing is added to reach
a size. The partition's outline is its eight macros and cells at 53%
utilization (12,480 um2). The measured counts are in the README.
