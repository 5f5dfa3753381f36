E1 to E3: the top's timing ECO routed incrementally
===================================================

In release 1.1 the top's timing ECO added 4,043 hold buffers (run R20), 11%
of the top's 36,015 cells, although the extracted routes before it missed
hold at FF by only 2.7 ps on a few endpoints. The ECO kept 18 ps of hold
margin because it routed the whole top again from new guides after the
repair, and that route moved hold by up to 14.3 ps (run R11). It routed the
whole top because its incremental route had stopped on DRT-1231, a pin
without an access point, on scan flops whose cells it had not changed (run
R7). Of the top's 6,867 hold buffers in release 1.1, 5,856 feed only scan
data (``scripts/recovery_figures.py``).

Trials on release 1.1's routes
------------------------------

Each trial ran the ECO stage on run R20's ``6_2_route.odb`` and its
extracted parasitics in a folder of its own, with 3 ps of hold margin and
10% of slew margin.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - ECO
     - Result
   * - E1
     - changed nets estimated from placement, the rest extracted; setup
       repair by sizing and Vt swaps; the changed cells' nets and the other
       nets of every cell on them routed again (1,036 nets, 1,224 with the
       nets that the repair left without wires)
     - 25 hold buffers (32 endpoints under 3 ps), 48 new or resized cells
       and 88 Vt swaps in place. The detailed route stopped on DRT-1231 at
       ``u_spine.g_pipe[0].u_fifo.entry_suffix[4]_reg/SE``, whose nets were
       not on the list that was ripped up; after that cell's five nets were
       ripped up too, it ended after 20 passes with 428 violations in the
       dense middle of the spine (226 end-of-line keep-out, 60 shorts).
       32 minutes on 8 threads
   * - E2
     - as E1, with buffering allowed in the setup repair
     - stopped in the repair with RSZ-0074 on
       ``u_spine.g_bank[1].u_bank.captured_word[103]_reg/QN``, as in run R17
   * - E3
     - as E2, after a whole global route that made the guides again
     - stopped with the same RSZ-0074
   * - (trial)
     - global routes as the source of the estimates
     - stopped at once in the slew repair with RSZ-0074 on ``net7436``: the
       guides kept after detailed routing do not reach every pin

With placement as the source, the repair estimates only the nets that it
changes, and every other net keeps its extracted parasitics. The 281 driver
pins that the SPEF leaves unannotated were the same 281 after the repair
(unconnected outputs of clock loads and the partitions' ``ctl_bist_busy``),
so every new net had parasitics before the next repair step read it. The
setup repair stays on sizing and Vt swaps.

How far the ECO's own route moves the rest
------------------------------------------

The endpoints of E1's routes, extracted, against R20's routes before the
ECO, over every endpoint of the top with less than 30 ps of hold (9,160)
or 100 ps of setup (819), and every pin whose slew was over 100 ps at SS
(20,508):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change after the ECO's route
     - Incremental route (E1)
     - Whole top routed again (R11, R14)
   * - Hold, 1% and 0.1% of endpoints
     - -0.44 ps, -1.06 ps
     -
   * - Hold, worst two endpoints
     - -6.87 ps (``u_spine.g_pipe[3].u_fifo.entry_bucket[108]_reg/SI``),
       -2.80 ps
     - -14.3 ps (``p3_req_addr[9]``, R11)
   * - Setup, worst
     - -6.1 ps (``u_spine.g_pipe[3].u_fifo.read_select[*]_reg/D``, 48 to 55 ps
       left)
     - -7.5 ps (``scan_in[10]``, R13)
   * - Slew ratio, 99.9% and worst
     - 1.047, 1.066
     - 1.10 (``net7368``, R11)

So the top's ECO keeps 3 ps of hold above the constraints' 8 ps of
uncertainty, which covers every endpoint but one, and the final stage's Vt
swaps mend what is left on the extracted routes. The stage's 10% of slew
margin covers a ratio of 1.11. Before routing, the global-route estimates
of R20 read the 5,822 pins over 150 ps up to 1.356 times low (median
0.968), which needs 26% of margin; the flow keeps 30% there, in place of 40%.

DRT-1231
--------

A fourth trial (E4) cleared the stored access points of every pin of the
top, kept every wire, and routed as E1. It stopped on DRT-1231 at the same
pin, ``u_spine.g_pipe[0].u_fifo.entry_suffix[4]_reg/SE``, so the access
points that the first route stored are not the cause.

The pins that lose their access point belong to cells that the ECO did not
change, on nets that it routed again, while the other nets of the same cell
kept their wires. The router picks a cell's access points together, so the
kept wires can leave the new net's pin no access. E1 ripped up the other
nets of every cell on a changed net, yet stopped on a flop none of whose
nets was on that list. The repair had left 188 more nets without wires,
beyond the nets of the changed cells, and the flow now counts every net
without a wire as changed. Should the incremental route still stop on
DRT-1231 a third time, or end with violations, the ECO routes the whole
top again from new guides as release 1.1 did.

Rebuild with scan ports by mode (runs T20, C18, R21)
----------------------------------------------------

The top was built again on commit be760e9's flow from the partition of run
P17, whose timing ECO found nothing to change, so its database stood.
Sign-off S32 of that partition under the new ``func`` and ``bist``
constraints passed every check but ``record``, which reads the four new
exceptions against the recorded run (8 against 4).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage, top
     - Release 1.1 (T19, C17, R20)
     - This build (T20, C18, R21)
     - Note
   * - placement: cells, setup SS
     - 27,509, +20.9 ps
     - 27,456, +39.5 ps
     - no scan feeds, scan wires at the whole core cycle
   * - tree: cells, setup SS, hold FF
     - 30,711, -4.0 ps, +4.9 ps
     - 30,591, +11.4 ps, +5.0 ps
     -
   * - routes before the ECO: setup SS, hold FF
     - +7.8 ps, -2.7 ps
     - +3.6 ps, -4.6 ps (TNS -25.7 ps)
     - 1,181 hold buffers at global route (R20: 1,132)
   * - timing ECO
     - 4,109 new or resized cells
     - 150 new or resized cells, 43 hold buffers (124 endpoints under
       3 ps), 1 Vt swap
     -

The ECO's incremental route (829 nets) stopped once more on DRT-1231, at
``u_control.u_registers.bist_macro_q[14]_reg/SE``. None of that flop's four
signal nets was on the list to route: the router rips up nets beside the
changed ones while it repairs, and this flop's pin then had no access
point, since the incremental pin access covers fewer cells than a whole
route's. After that cell's five nets were ripped up, the second attempt
ended clean (``FLW-0041``), with no fallback to the whole top. The ECO stage
took about 25 minutes, where release 1.1's took 30.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Final top
     - Release 1.1 (R20)
     - This build (R21)
   * - placed cells
     - 36,015
     - 32,092 (-10.9%)
   * - cell area
     - 5,730.9 um2
     - 5,420.1 um2 (-5.4%)
   * - setup SS, hold FF (flow's constraints)
     - +1.2 ps, +1.8 ps
     - +26.7 ps, +5.0 ps
   * - final hold swaps
     - 57
     - 109
   * - routing violations
     - 0
     - 0
   * - pins over their slew limit
     - 0
     - 1 (``u_pipe3/scan_in[1]``, 113.7 ps against 100 ps)

The slew miss was already on the extracted routes before the ECO
(114.9 ps). ``scan_in[13]`` reaches it through a BUFx24 on the south edge
and 85 um of wire (18.4 fF) with no repeater. The ECO's slew repair found
the violation and inserted nothing, and the final stage's slew swap to
SLVT left it at 113.7 ps. Release 1.1 met it with 40% of slew margin before
routing, so the flow keeps 40% again. The 30% came from pins above 150 ps,
whose limits are the kit's, and missed the partitions' scan pins with their
100 ps limit. This build therefore does not sign off, and the top must be
built again with 40% before release 1.2.

Sign-off of R21 (S33)
---------------------

S33 ran every check of ``signoff/celaeno_lpm.toml`` on R21's database,
without ``--record``. It failed four checks and passed 26:

.. code-block:: text

    FAIL  crossings    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15]
                       (asynchronous) to u_pipe3.scan_in[3] (core_clk)
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_pipe3/scan_in[1] 0.1137 ns (at most 0.1)
    FAIL  levels       fail lpm_pipe: build/signoff/lpm_pipe/report.json says FAIL
    FAIL  record       cell_area_um2 5420.1, recorded as 5730.9; exceptions 11, recorded as 9; ...

The ``levels`` and ``record`` misses only report S32's ``record`` miss and
the new figures, which a run with ``--record`` writes. The slew miss is the
one above. The crossings miss is new. With a full setup false path, the
crossing check takes each ``scan_in`` port that feeds a partition's
``scan_in`` pin as an unclocked start point (16 pins, four per partition),
although the port keeps its clocked hold check. The top's own chain heads
were not named. A setup exception that keeps the paths bounded, for
example a multicycle path of 12 ``core_clk`` cycles (the 10 ns shift
period) with its hold held at the launch edge, would keep the port clocked.
It is not tried yet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, sign-off
     - Release 1.1 (S31)
     - R21 (S33)
   * - placed cells, cell area
     - 36,015, 5,730.9 um2
     - 32,092, 5,420.1 um2
   * - virus power, leakage
     - 187.62 mW, 0.0619 mW
     - 187.24 mW, 0.0607 mW
   * - setup ``func`` SS, hold ``func`` FF
     - +1.2 ps, +1.8 ps
     - +26.7 ps, +4.9 ps
   * - IR drop, clock slew at TT
     - 0.877%, 45.4 ps
     - 0.899%, 41.8 ps
   * - DRC, LVS
     - pass
     - pass

The own checks, the recovery figures by stage and the flat timing with the
drop were not run on this build.
