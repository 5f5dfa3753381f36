Celaeno-LPM integration notes
=============================

Celaeno-LPM is hardened as one square block, ``celaeno_lpm``, which holds four
copies of the hardened partition ``lpm_pipe`` and eight bucket banks. The
chip places four of these blocks, one per quadrant. This page gives what the
chip team needs to place, power, clock, time and test the block. The ports and
their behaviour are in :doc:`interface`, and the reasons behind the sizes are
in :doc:`specification`.

Both levels pass sign-off (runs S30 and S31) on one ``make signoff`` from a
clean checkout of commit 0eb7a2b, which is release 1.1, and the project's
flat timing across the levels passes (+9.2 ps of setup at SS and +2.7 ps
of hold at FF between the levels), with each cell's static drop at 1.25
times the virus power too (+0.2 ps of setup, run D6). Every figure below names the run that
produced it, and the figures are kept in one table at the end of this page,
so they can be updated in one place as new runs land.

Outline and pins
----------------

The top is 348.03 um square and routes its signals on M2 to M7. M8 and M9
carry its power grid. The views' LEF abstract blocks M1 to M9 over the
whole outline, so the chip routes nothing across the block and reaches it
only at its pins. The floorplan is drawn in "Floorplan" in
:doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Pins
     - Layer
     - Place
   * - ``p0_*``, ``p1_*``
     - M4
     - west edge, each level with the partition pin that it feeds
   * - ``p2_*``, ``p3_*``
     - M4
     - east edge, in the same way
   * - ``core_clk``, ``core_rst_n``
     - M5
     - north edge at the northeast corner, over the corner of the edge
       strips
   * - ``scan_in``, ``scan_out``, ``ring_*``, ``ring_clk``, ``ring_rst_n``,
       ``scan_en``
     - M5
     - south edge, between the outer edges of the bank columns. From west
       to east: chains 0 to 7, the ring input, ``ring_clk``, ``ring_rst_n``,
       the ring output, ``scan_en``, chains 16 to 26 and chains 8 to 15
   * - ``VDD``, ``VSS``
     - M9
     - bump pads, see below

The chip's ingress pipes 0 and 1 therefore meet the block on its west edge
and pipes 2 and 3 on its east edge, and the ring and the scan chains come in
from the south.

Power
-----

Bumps at a 50 um pitch cover the die on M9, VDD and VSS alternating as on a
checkerboard. The 7 by 7 grid is centred, with bump centres at 24.015 um plus
multiples of 50 um in both directions and a VDD bump at the southwest
corner, so the block has 25 VDD and 24 VSS bumps. Each bump is a 16 um pad
over two whole M9 straps of its net, and the LEF gives each pad as a pin
with those two strap pieces. The block has no other supply pins. Inside, M9
and M8 straps spread the current, M7 straps land on each partition's M6
supply pins, and a full M1 to M6 grid covers the spine.

Static drop is specified at 3% per rail at 1.25 times the virus power, so
2.4% at the virus power itself. The block uses all of it from its bumps
inward. The top level may drop 2.0% and each partition 0.4% more, as
``ir_drop_pct`` in ``signoff/celaeno_lpm.limits.toml`` and
``signoff/lpm_pipe.limits.toml``. The block's sign-off feeds every bump at
exactly the supply, so the chip's grid and package must deliver each bump at
the nominal supply with their own drop budgeted separately. The virus power
and the drops measured so far are in the figures table.

The timing corners are set at the bumps. At the slow corner the chip must
hold every bump at 0.63 V or more (0.77 V or less at the fast corner), and
the block's own static drop comes on top of that at each cell. We sign off
setup and hold with that drop applied as well: each instance's drop at 1.25
times the virus power, both rails and both levels added, becomes a delay
derate on top of the 5% on-chip variation. So the chip must allow for up to
3% of static drop inside the block below the 0.63 V that it delivers, and
no more of its own drop may reach the bumps. The figures with and without
the drop are in the table below. Release 1.0 misses setup with the drop at
the slow corner (run D1). Release 1.1 meets every timing target with the
drop, by 0.2 ps of setup at one scan input (run D6).

Clocks
------

``core_clk`` enters at the northeast corner from the chip's clock spine. The
block's tree runs along the north strip and down the spine, with a branch of
its own to each partition (see "Clocking" in :doc:`specification`). The chip
must drive ``core_clk`` so that the registers of its ingress pipes see the
same insertion delay as the block's registers, because every pipe port
budget counts from the mean clock arrival at the block's own registers. The
table gives that mean at each corner, and the flat insertion over all 40
macros and every register of both levels.

``ring_clk`` enters on the south edge and reaches only the ring node and the
ring side of the two FIFOs. The ring master's registers should match the
``ring_clk`` mean arrival in the table in the same way, although the 1.6 ns
ring budget leaves much more room.

Both clocks are asynchronous to each other and to everything else. Every
crossing inside the block goes through its own synchronizers, so the chip
needs no clock relation between them.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each is
synchronized in its own domain by two flops, assertion and release alike,
and every register behind them has a synchronous reset, so the clock of a
domain must run while its reset is low. Each reset must stay low for at
least three cycles of its own clock (2.5 ns for ``core_clk``, 12 ns for
``ring_clk``). Their order is free, because each asynchronous FIFO is held until
both sides have seen a reset and both have been released (see "Resets" in
:doc:`specification`).

At power-up we hold both resets low together for at least three ``ring_clk``
cycles, with both clocks running, and release them in either order. The ring master then sends SET SEQUENCE, reads LAST_SEQ
back, runs BIST if wanted, loads the tables and sends ENABLE. The pipes
stay not ready until that ENABLE.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What the ports show
   * - core
     - From the fourth ``core_clk`` edge after ``core_rst_n`` is sampled low,
       at the same edge in the top and all four partitions, ``pK_req_ready``
       and ``pK_rsp_valid`` are low, and every lookup not yet answered is
       lost. Tables and LAST_SEQ are kept. The ring keeps forwarding, and
       packets for this unit come back dropped with reason 3 until the
       command FIFO's reset has completed, a few cycles of both clocks
       after release. After release the pipes
       stay not ready until ENABLE.
   * - ring
     - ``ring_out_valid`` is low while the node is in reset and after it,
       until an idle word has been seen on ``ring_in_valid``. Packets then
       pass normally. A packet cut by the reset is lost whole, and commands
       already complete in the core domain still execute. Lookups go on.

The full rules, with the corner cases at each port, are in "Reset of the
core domain alone" and "Reset of the ring domain alone" in
:doc:`interface`.

Port budgets
------------

The chip's side of each port path gets the budgets below, as input and
output delay counted from the mean clock arrival at the block's registers.
Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF in the block's constraints, so the chip's driver must be at least that
strong and its load no larger.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Ports
     - Outside the block
     - Note
   * - ``pK_req_*``, ``pK_rsp_*``
     - 375 ps
     - against ``core_clk``, with a buffer at each port in the block's edge
       strip
   * - ``ring_in_*``, ``ring_out_*``
     - 1.6 ns
     - against ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 4 ns in ``shift``
     - against the chain's clock at 100 MHz. In ``func`` and ``bist`` only
       their hold is timed (0 ps outside), because ``scan_en`` is low there
       and a scan flop's SI pin reaches no register (release 1.1 gave them
       375 ps in every mode)
   * - ``scan_en``
     - a whole cycle
     - static, held by the mode (see Scan)
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - the block bounds the wire to its synchronizer to 833 ps

In ``shift`` every port has 4 ns outside. The budgets inside the block, and
how the partition's own port budgets follow from these, are derived in "Timing targets" in :doc:`specification`.

Scan
----

Every flop is a scan flop except the first stages of the synchronizers and
the reset synchronizers. The block has 27 chains, each in one clock domain.
A chain runs from ``scan_in[n]`` to ``scan_out[n]``, and the chains of a
partition pass straight through the top to its pins.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chains
     - Where
     - Clock
     - Flops a chain (stitch of run T9)
   * - 0 to 15
     - ``u_pipeK`` has 4K to 4K+3
     - ``core_clk``
     - 312
   * - 16 to 24
     - top
     - ``core_clk``
     - 723
   * - 25
     - top
     - ``core_clk``
     - 718
   * - 26
     - top, ring side
     - ``ring_clk``
     - 682

The block has no test mode pin. To shift, both clocks run at 100 MHz with
``scan_en`` held at 1. The clock gates take ``scan_en`` as their test
enable, so every gated clock runs during shift. Capture is a cycle with
``scan_en`` at 0, and the ``func`` constraints time it up to 1.2 GHz. The
sign-off modes hold ``scan_en`` by case analysis, so sign-off does not time
it, and the flow gives its tree a whole core cycle. It should therefore
change only with at least one shift cycle (10 ns) to the next clock edge.
The longest chain takes 7.2 us to load at 100 MHz.

Both reset synchronizers' stages are off the chains since commit d55d813,
as the shift simulation reports on every build since run S8.

BIST
----

BIST runs from the ring and needs no test pin. The ring master sends BIST
START (opcode 5). The block disables the pipes, waits until no lookup is in
flight, then runs March C- on all 40 macros at once, with one engine in each
partition for its eight L1 macros and one for the eight banks. A run takes
10 x 256 = 2,560 ``core_clk`` cycles (2.1 us at 1.2 GHz) after the drain,
and leaves every table at zero, so the tables must be loaded again and the
pipes enabled with ENABLE. The ring master reads the result with READ and
POLL:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Register
     - Result
   * - 0x02
     - STATUS
     - bit 3 a run has completed since the last core reset, bit 4 it passed
   * - 0x03
     - BIST_FAIL
     - bits 4:0, the engines that failed (0 to 3 the partitions, 4 the
       banks)
   * - 0x04
     - BIST_MACRO
     - the lowest failing macro of each engine, 0 for an engine that passed,
       three bits each

LAST_SEQ moves only when the run has finished, so the master can also poll
LAST_SEQ to see the end. The register map is in "Registers" in
:doc:`interface`.

Views
-----

``make views`` writes the views of both levels into ``build/lpm_pipe/views``
and ``build/celaeno_lpm/views``. It builds whatever of the flow is stale
first, which takes hours from a clean checkout, and with current routed
databases it runs only the view steps (18 minutes on four threads). Every
view is then read back by a tool that uses it, and the read-back stops the
make on a missing or empty view. Its results are in
``build/LEVEL/reports/7_views_*.txt``. On the databases of runs P8 and R8,
the top's read-back gave setup +15.2 ps and hold +1.9 ps at FF in ``func``
and ``bist``, and hold +1.2 ps in ``shift`` (sign-off S12: +15.1 ps, and
+1.9 ps of hold in every mode; the 0.7 ps in ``shift`` was not traced). On
the databases of runs S3 and S4,
the top's read-back gave the setup and hold slack of S4 to the 0.1 ps in all
three modes, with the partitions as their views, and the partition's stayed
within 0.2 ps of S3 in ``func`` and ``bist``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Read back by
   * - ``NAME.gds``
     - final layout, the partitions' layout included in the top's
     - KLayout, against the LEF outline
   * - ``NAME.lef``
     - abstract, with the used layers blocked over the outline
     - OpenROAD, one instance placed and timed with the models
   * - ``NAME_slow.lib``, ``NAME_fast.lib``
     - timing models at SS and FF, each written in a session of its own
     - as the LEF, and the partition's by the top's timing
   * - ``NAME.v``, ``NAME_pg.v``
     - final netlist, without and with supply pins, fill cells left out
     - OpenROAD, the first placed from the final DEF and timed, the second
       linked with every supply pin on its rail
   * - ``NAME_slow.spef``, ``NAME_fast.spef``
     - parasitics extracted from the final database
     - OpenROAD timing of the netlist
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_bist.sdc``
     - each mode's constraints, written out flat
     - OpenROAD timing of the netlist at both corners

Some points to note when using them:

* The kit's fakeram macros have a LEF abstract and a typical Liberty view
  only. In the GDS they stay empty cells under the kit's names, as black
  boxes to be replaced by the memories' own layout, so DRC and LVS of the
  block cover everything but the macros' insides.
* The kit has one set of extraction rules, so the slow and fast SPEF are the
  same extraction. It is the one that sign-off uses, with the kit's via
  resistances, and the views' SPEF matches sign-off's file in every line but
  the date.
* The SDC views come from ``constraints/`` through OpenSTA's ``write_sdc``.
  The source files count the budgets from the mean clock arrival through the
  sign-off command's helper, which a chip flow does not have. The views hold
  the register that the helper chose as a reference pin instead, named as in
  this netlist, so they are valid for this netlist only. The helper chose it
  with both corners loaded, while sign-off chooses one for each corner, so
  port paths can read a few ps apart from sign-off's. The comments and
  written reasons of the exceptions stay in ``constraints/``.
* With ``scan_en`` held at 1, OpenSTA turns off the rising arc of the kit's
  clock gate (``ICGx4``), whose falling CLK to GCLK arc is conditional on
  ENA + SE, and every gated register loses its clock in ``shift``. The
  read-back holds the gates' SE pins at 0 by case analysis in every mode, as
  the project's flat timing does, and a chip flow needs the same. The SDC
  views resolve their reference pins with those pins held the same way
  (from commit 8dc071a), where the partition's ``shift`` view of release 1.1
  counted from an ungated register 6.3 ps early.
* ``make views`` ends with ``scripts/views_check.py``, which holds the
  partition's models to the abstract that the top is signed off with (to
  0.01 ps on every table value) and each level's read-back to its
  sign-off's worst setup and hold (to 1 ps), and fails otherwise.
* The timing models are written from the flow's constraints without a
  driving cell on the clock ports, because the timing model would otherwise
  count that cell's delay into every arc while the chip drives the pin from
  its own tree. The models list ``VDD`` and ``VSS`` as inputs without arcs.
* ``write_timing_model`` leaves the derates out, while a chip's timing
  derates a model's arcs as those of one cell and not the block's own clock
  and data paths behind each input. Each input's setup and hold values are
  therefore raised by what the block's derates take from its worst path
  (``flow/scripts/model_ocv.tcl``), and the top's own abstract of the
  partition is corrected the same way. On the databases of runs P8 and R8
  this raised the partition's inputs by up to 7.9 ps of hold and 11.3 ps of
  setup at FF (14.3 and 20.6 ps at SS), and the top's by up to 18.7 and
  23.5 ps (29.7 and 45.0 ps at SS). The clock arcs are single values, taken
  at one slew on the clock ports: 23 ps at FF and 37 ps at SS, what the top's
  tree gives a partition's clock pin (run R8). A chip tree with another slew
  moves hold by about 0.2 ps and setup by about -0.2 ps for each ps of slew
  more (4.4 ps for 20 ps on the partition).
* Each input's setup and hold values are tables over the input pin's own
  slew (template ``constraint_slew``, 5 to 320 ps). A single value, taken at
  the slew of the session's driving cell (about 11 ps), read 46.8 ps of
  setup too little at a partition pin that the top's wire reached at
  167.7 ps (sign-off S17, flat timing). Each table holds the single value at
  the session's own slew and adds what the input's worst path loses at each
  other slew, never less: setup grows with a slower pin and hold with a
  faster one. On the partition of run P12 the slow model gains up to
  61.4 ps of setup at 320 ps and 13.3 ps of hold at 5 ps (``scan_en``, to which
  its own driving cell gives 40 to 80 ps), the fast model 42.5 and 4.4 ps.
  The top's own slow model of run R14 gains up to 61.3 ps of setup and
  9.3 ps of hold on its 225 tabled inputs.
  Each such input also carries a ``max_transition`` of 100 ps. The top's
  timing repair puts no repeaters on a wire with one load, and with the
  tables alone a 150 um wire from a scan port reached
  ``u_pipe2/scan_in[2]`` at 304 ps, 57.3 ps short of setup (run C11); the
  electrical repair keeps the limit with repeaters. A chip driving the
  top's inputs must keep the same limit.
* Each output arc of a model is a table over the load at the pin, and the
  model holds no load of its own: the chip's wire and input load at each
  output goes into the index. Views written before commit 5e8bc26 (release
  1.0, and 0eb7a2b's own ``make views``) add 10 fF to every index.
* Time the models with propagated clocks. In a session that loaded both
  corners with ideal clocks, OpenSTA took the slow model's clock latency out
  of the fast model's clock-to-output (179.2 ps less 159.5 ps for the
  partition).

Estimates and what was not checked
----------------------------------

The fakeram Liberty files have a typical corner only. The macros' delays at
SS and FF are therefore the typical ones with 10% of derate either way, both
in sign-off and in the timing models, and every figure that runs through a
macro is an estimate. The macro power for IR is the specification's
estimate of 2.5 mW per ``fakeram_256x64`` and 8 mW per ``fakeram7_256x256``,
which replaces the Liberty's own, so the virus power, the IR drops and their
sum are estimates as well.

The following was not checked: the timing models against flat timing of the
layout (sign-off does not judge this, and the project's flat timing covers
the two levels together instead), a typical-corner timing model, the block's
behaviour with a chip-level clock tree in front of it, and the memories'
layout. The top's fast model gives a longest clock tree path (177.8 ps) that
is shorter than its shortest (217.7 ps), which is not explained yet. Those
figures serve only ideal clocks, so the models should be timed with
propagated clocks.

The views of run S4 were written with ``VIEW_SDC_DIR`` naming a copy of
the constraints of commit d55d813, because that database predates the
BIST-active register copies. The views of runs P8 and R8 were written from
the committed constraints, and every view was read back. So were those of
runs P13 and R13 (commit 1850026, with the slew tables): the top's
read-back, with the partition's views, reads setup -7.5 ps at
``u_pipe2/scan_in[2]`` in ``func`` and ``bist`` (the miss of sign-off S19)
and hold +9.6 ps at FF. So were those of release 1.0, runs P14 and R14
(commit 25f935f): the top's read-back, with the partition's views, reads
setup +8.8 ps at SS and hold +6.8 ps at FF in ``func`` and ``bist``, the
figures of sign-off S21. The views of release 1.1 (runs P17 and R20) come from ``make views`` of
commit 5e8bc26 on the build of commit 0eb7a2b. Until 5e8bc26 the view
script wrote each level's timing model in a session that kept the
constraints' 10 fF load on every output port, and ``write_timing_model``
added it to every index of the output arcs, so each output of the models
came the delay of 10 fF late (19 ps at the partition's ``scan_out[1]`` at
SS): pessimistic for setup and optimistic for hold at the level above.
Release 1.0's views and 0eb7a2b's own ``make views`` have that fault; the
top's read-back of 0eb7a2b's views read setup -19.0 ps at ``scan_out[9]``,
where sign-off S31 reads +1.2 ps. With 5e8bc26 only the
four Liberty models change, and the read-backs give the sign-offs' figures:
the partition's +5.7 ps and +8.3 ps as in S30, and the top's setup +1.2 ps
at ``scan_out[9]`` and hold +1.8 ps at FF in ``func`` and ``bist``, as in
S31; the top's slow model puts its latest output at 817.9 ps
(``scan_out[9]``) and its fast model at 509.4 ps.

Virus vector set
----------------

The virus workload, which the power and IR figures use, is handed over as
files, so it can be replayed at the block's ports without our testbench.
``tests/cases/virus_table.txt`` holds the table load: 35 ring packets, one a
line, each as its 16-bit words in hex from the header on, sequence numbers
included (SET SEQUENCE, CLEAR, four BUCKET WRITEs and four L1 WRITEs for each
pipe, then ENABLE). ``tests/cases/virus_lookups.txt`` holds each pipe's four
lookups (an address A, its inverse, B and B's inverse) with their tags, which
the pipe offers in turn, one a cycle, for as long as the workload runs. Both
files are written by ``tests/virus_vectors.py``, and the testbench's
``virus`` test reads them, so the two never drift apart.

``make vectors`` runs that test and writes ``build/vectors/virus_ports.txt``,
the port values at every ``core_clk`` rising edge of the steady window, from
2714.3 ns to 5213.3 ns (3,000 cycles at 0.833 ns), which is the window that
the power and IR runs use. The file starts with a line naming its origin and
a line of column names, and then has one line per edge. Fields are separated
by spaces, one-bit signals are ``0`` or ``1`` and buses are hex without a
prefix. Each value is the one at that edge, before the edge takes effect, so
inputs are what must be applied for the edge and outputs are what the block
shows then.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Columns
     - Content
   * - ``cycle ns``
     - edge number from 1, and its time in ns
   * - ``core_rst_n ring_rst_n scan_en``
     - 1, 1 and 0 throughout. ``scan_in`` is 0 and ``scan_out`` is left out
   * - ``pK_req_valid pK_req_addr pK_req_tag pK_req_ready pK_rsp_valid
       pK_rsp_hop pK_rsp_tag pK_rsp_miss`` for K = 0 to 3
     - the lookup inputs (8 and 3 hex digits), then ready and the result
       outputs (3 hex digits for hop and tag)
   * - ``ring_in_valid ring_in_data ring_out_valid ring_out_data``
     - the ring ports sampled at the ``core_clk`` edge, idle (``0 9000``) in
       the window

The tables must be loaded first, by replaying ``virus_table.txt`` at the
ring.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - top outline
     - 348.03 x 348.03 um (121,125 um2)
     - T9
   * - partition outline
     - 86.886 x 143.64 um (12,480 um2)
     - S11
   * - power at the virus workload, typical corner
     - 187.6 mW, with each partition at 24.73 mW and each bank at 8 mW
     - S31, S30
   * - static IR drop, top, at virus power
     - 0.823% on VDD, 0.877% on VSS (6.14 mV worst), limit 2.0%
     - S31
   * - static IR drop, partition, at virus power
     - 0.191% on VDD, 0.183% on VSS, limit 0.4%
     - S30
   * - IR drop of both levels added
     - 0.970% at worst (``u_pipe2``, VSS), 1.212% at 1.25 times, limit 2.4%
     - D6
   * - ``core_clk`` arrival at the top's registers (port budget reference)
     - 391.7 to 450.1 ps SS, 244.9 to 285.3 ps FF (flat timing, with the
       derates)
     - D6
   * - ``core_clk`` flat insertion, every register and macro of both levels
     - 387.4 to 469.3 ps SS (mean 434.1), 241.4 to 316.9 ps FF (mean 275.7),
       limit 595 ps
     - D6
   * - ``core_clk`` flat skew
     - 82.0 ps SS, 75.5 ps FF, limit 100 ps; the partitions' branches are
       trimmed to one another at SS, and at FF the registers of ``u_pipe3``
       are clocked up to 31.6 ps after the top's latest
     - D6
   * - ``ring_clk`` arrival at its registers
     - 167.8 to 198.7 ps SS (mean 188.7), 93.6 to 106.9 ps FF (mean 102.3)
     - D6
   * - worst setup and hold slack, top
     - +1.2 ps SS (``u_pipe2/scan_out[1]`` to ``scan_out[9]``); +1.8 ps FF;
       flat between the levels +9.2 ps SS and +2.7 ps FF
     - S31, D6
   * - worst setup and hold slack, partition
     - +5.6 ps SS, +8.3 ps FF
     - S30
   * - static drop at each cell, both rails and both levels, at 1.25 times
       the virus power
     - release 1.0: median 1.47% at the top's cells and 2.13 to 2.25% in
       the partitions, 2.66% at worst (``u_pipe2``). Release 1.1 (2.0 um
       M8 and M9 straps): median 1.19% at the top and 1.81 to 1.92% in the
       partitions, 2.34% at worst (``u_pipe2``)
     - D1, D5, D6
   * - flat setup and hold with that drop
     - release 1.0: setup -24.7 ps SS (216 top endpoints), not met.
       Release 1.1: setup +0.2 ps SS (``scan_in[10]`` into ``u_pipe2``),
       +3.1 ps inside the top; hold +23.9 ps SS, +2.8 ps FF
     - D1, D6
   * - ``core_clk`` flat insertion and skew with that drop
     - release 1.0: 470.2 ps and 98.3 ps SS, 307.8 ps and 73.5 ps FF.
       Release 1.1: 482.6 ps and 87.2 ps SS, 323.0 ps and 78.0 ps FF
     - D1, D6
   * - scan flops on chains
     - 12,899
     - S12
