C2: the top's clock trees
=========================

The top's tree stage (``flow/celaeno_lpm/cts.tcl``) follows the partition's
approach for the top's own registers and adds a branch of its own for each
partition. Every clock gate drives its registers directly, split into
copies of at most 13, so the tree builder sees each gate as one sink. Both
clock ports get a tree. The banks hang on buffers two levels above the
leaves of the free tree. Each partition pin is fed by a chain of BUFx12
(SLVT) buffers at most 100 um apart from an entry buffer at ``core_clk``,
along the north strip, down the spine's centre and across to the spine's
edge beside the pin. Short branches get BUFx4 delay buffers at their start
until they arrive at the top registers' mean latency less the partition's
own (172.1 ps at the slow corner, read from the partition's final report).

The partition abstract now comes from its routed database with its SPEF
and propagated clock, so its arcs carry its clock latency. OpenSTA takes
that latency out in ideal mode through the model's clock tree path, so the
flow's SDC needs no offset before the tree.

Trials were run on copies of the placed top and measured after the tree,
before repair. Latencies are at the slow corner, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tree
     - Top registers
     - Partition pins
     - Note
   * - C1 D, generic tree, partitions as sinks
     - 492 to 746, skew 254
     - 551 to 563
     - gated subtrees late
   * - E, gates split, branches every 40 um through the channels
     - 444 to 539, skew 95
     - 304 to 527
     - branch buffers legalized out of the rowless channels
   * - F, E with branches every 100 um, late gates moved up the tree
     - 421 to 555, skew 134
     - 274 to 321
     - moved gates loaded the upper nets
   * - G, E with gates of 8
     - 475 to 574, skew 99
     - 322 to 503
     - deeper tree, no gain
   * - Flow run, branches down the spine
     - 414 to 548, skew 134
     - 281 to 312
     - bank 6 unclocked, hold repair stalled
   * - C2, the same with soft blockages south of the partitions
     - 431 to 498, skew 67
     - 280 to 311
     - 
   
Two faults showed in the flow run. The bank clock buffer's source was taken
two levels above a leaf buffer, and one leaf was a buffer that the tree
builder's wire repair had put below bank 6's capture gate, so bank 6's clock
came from the gate's enable. Leaves now count only on buffer chains that
reach a clock port, and the stage stops if a bank or partition pin has no
clock. The tail of late registers came from bank 6 and 7 capture flops that
global placement had spread over the free corners below the south
partitions, up to 80 um from the bank pins. Soft blockages over those
corners took the top registers' skew from 134 to 67 ps. The hold repair of
the flow run had stalled at -51 ps on ``scan_in[16]``, whose first flop was
one of those late registers.

T4 is the placement under C2 (commit 94a0605), with a tenth ``core_clk`` scan
chain and the soft blockages: +14.2 ps of setup at the slow corner and +3.3 ps
of hold at the fast one, with ideal clocks. C2 then repaired setup and hold
on the tree in 31 minutes, 25 of them in a setup repair that could not move
the pipe ports' ``pK_req_valid`` paths (-11.7 ps, see the top's sign-off
record). Hold ended at +5.0 ps at the fast corner, with 2,956 cells added.

From C2's report (``build/celaeno_lpm/reports/5_1_tree_*``)::

    core_clk slow registers: 7230 clock pins, latency 430.9 to 498.4 ps, mean 447.6 ps, skew 67.4 ps
    core_clk fast registers: 7230 clock pins, latency 270.1 to 321.5 ps, mean 281.9 ps, skew 51.4 ps
    u_pipe0 pin 281.1 ps, its registers' mean 453.2 ps
    u_pipe1 pin 311.0 ps, its registers' mean 483.1 ps

The south partitions' branches (six stages) arrive 40 ps after their
target, and the banks about 15 ps ahead of the top's registers. The flat
figures over both levels come from ``scripts/flat_sta.sh flat_clock`` on
the routed design.
