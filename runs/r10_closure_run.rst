P9 to R11: partition models with their derates, the pipe_ budgets derived again, and one make signoff from a clean checkout
===========================================================================================================================

Sign-off S12 on run R8 passed at both levels, but the project's flat timing
missed hold by 5.0 ps at FF between the levels (46 endpoints into
``u_pipe3``). This record covers the fix and the runs that closed it.

The models against flat timing
------------------------------

The partition's timing models were written without the partition's derates
and with no slew on ``core_clk`` (see ``s12_top_signoff``).
``flow/celaeno_lpm/abstract.tcl`` now writes each corner's model at the
slew that the top's branches give the pin (23 ps FF, 30 ps TT, 37 ps SS, run
R8) and raises each input's setup and hold values by what the derates of
``constraints/lpm_pipe_flow.sdc`` take from its worst path into the
partition. On P8's database the FF model's inputs rose by up to 7.9 ps of
hold and 11.3 ps of setup, the SS model's by 14.3 and 20.6 ps.

R8's routed top, timed in a scratch OpenSTA session with its sign-off SPEF
and the ``func`` constraints, once with each model (FF for hold, SS for
setup):

.. code-block:: text

                                      old model   new model   flat (S12 checks)
    hold  u_pipe3/upd_data[46]         +5.8 ps     -5.7 ps     -5.0 ps
    hold  u_pipe3/upd_data[62]         +8.9 ps     -2.7 ps     -1.8 ps
    hold  u_pipe3/pipe_req_valid       +3.4 ps     -8.8 ps
    setup u_pipe3/pipe_req_valid      +18.0 ps     +8.4 ps
    setup u_pipe1/pipe_req_valid      +15.6 ps     +6.1 ps
    endpoints at partition pins under +5 ps hold: 0 (old), 94 (new)

On the internal paths the new model reads within 1 ps of flat timing, a
little pessimistic, so the top's ECO now sees the misses that flat timing
found. At ``pipe_req_valid`` it also shows that the top had no window: 8.8
ps of hold to add at FF and 8.4 ps of setup to spend at SS on one net,
since the partition's short path into ``lookup_valid_reg`` and its long
path into ``ctl_idle_reg`` leave the same pin.

P9, T10, C8, R9: a -40 ps earliest arrival on the pipe_ inputs (commit b70012c)
-------------------------------------------------------------------------------

The partition's constraints gave the ``pipe_`` inputs an earliest arrival of
-40 ps, since the top's tree clocks the partitions about 40 ps after its own
registers at FF (R8), so that the partition puts the hold delay on its short
paths. Started as ``make signoff RECORD=--record`` in a clean clone.

P9 (partition, 15 minutes at 6 threads): 7,221 cells, setup +2.1 ps at SS,
hold +9.3 ps at FF, 0 routing violations. Its sign-off, run beside the top
into a scratch folder, said SIGNOFF PASS (setup +2.7 ps, hold +9.3 ps). But
the hold repair had put a 29 ps buffer at the ``pipe_req_valid`` port
itself, in front of both paths:

.. code-block:: text

    420.0  608.5 v input external delay
      2.4  610.9 v pipe_req_valid (in)
     28.9  639.8 v hold3283/Y (BUFx2_ASAP7_75t_R)
     39.2  679.0 v input129/Y (BUFx2_ASAP7_75t_L)
     55.6  734.6 ^ _8393_/Y (NAND2x1_ASAP7_75t_R)
    ...
            915.6   ctl_idle_reg/D, slack +22.7 ps at SS

The SS model's setup value at ``pipe_req_valid`` rose from 166.8 ps to
195.5 ps. T10 placed at +14.9 ps, C8 read -23.6 ps after the tree, and R9
read -31.4 ps after global routing and -0.4 ps on the extracted routes, at
``u_pipe0/pipe_req_valid``, where the top had nothing left to repair:

.. code-block:: text

    446.3  u_spine.g_bank[7].u_bank.captured_word[190]_reg/CLK (mean arrival)
    375.0  821.3 v input external delay
     17.9  841.6 v input406/Y (BUFx3_ASAP7_75t_SL)
            841.9   u_pipe0/pipe_req_valid, arrival
    229 ps  u_pipe0/core_clk;  -195.5 library setup time;  slack -0.4 ps

Hold was much better than in R8 (-14.6 ps at FF, TNS -32.1 ps, against -24.9
and -796.0 ps). The run was stopped during the ECO's detailed route.

The measured port path is the partition's budget derived again, as the
specification asks: 375 ps outside the top, 20.6 ps of port buffer and
wire, and the top's mean arrival 28.8 ps after the partition's at SS, so the
input reaches the partition 424.4 ps after its mean arrival, against a
budget of 420 ps. The ``pipe_`` inputs now have 450 ps (commit 72cb653, and
0.45 ns in ``signoff/lpm_pipe.toml``, commit 03f5c46); the outputs keep
420 ps.

P10, T11, C9, R10: the budgets of commit 03f5c46
------------------------------------------------

Started again as ``make signoff RECORD=--record`` in a clean clone of
03f5c46. The partition took 15 minutes, the top 86 minutes from the
abstract to the end of its final stage (at 12 threads).

P10: 7,224 cells, setup +6.1 ps at SS, hold +3.3 ps at FF (a scan path from
``scan_in[1]``), 0 routing violations; the ECO stage changed nothing. The
hold delay now sits on the short paths: the FF model's hold value at
``pipe_req_valid`` fell from 52.6 ps (P8) to 21.2 ps, and the SS model's
setup value is 172.3 ps (166.8 ps in P8, 195.5 ps in P9).

Top: C9 read +0.5 ps after the tree, R10 -12.2 ps after global routing and
-2.3 ps on the extracted routes (``u_pipe2`` to ``scan_out[8]``), and hold
-29.5 ps at FF (TNS -125.1 ps). The ECO swapped one cell for setup (+8.4 ps)
and added 1,571 hold buffers, routed again with 0 violations, and the final
stage swapped one cell's Vt for hold:

.. code-block:: text

    placed cells 32946, cell area 5454.3 um2
    slow corner setup WNS 4.9 ps, TNS 0.0 ps
    fast corner hold WNS 5.5 ps, TNS 0.0 ps
    detailed route: 0 violations

The partition's sign-off in that run, S13, failed on one item:

.. code-block:: text

    FAIL  clocks       12 of 15 items passed, 119 s
            fail slew/func/TT: 71.987 ps (at most 60), u_rob.g_slot[29].tag_q[8]_reg/CLK; 8 of 1248 pins over
    SIGNOFF FAIL lpm_pipe (not signed off): 26 passed; failed: clocks

and so ``make`` stopped before the top's. Run by hand on the same build,
the top's sign-off S14 passed every item but ``levels``, which reads the
partition's verdict (setup +4.9 ps, hold +5.5 ps, 187.17 mW). The project's
flat timing on both (``scripts/flat_sta.sh flat_timing``, ``func`` only)
read the same slack as the top and, between the levels, +5.1 ps of setup
(``p1_req_valid`` into ``u_pipe1/ctl_idle_reg``) and +13.4 ps of hold at FF,
against +0.9 and -5.0 ps in S12:

.. code-block:: text

    setup_func_SS_between_levels_wns_ps 5.1 (0 of 3262 endpoints failing) p1_req_valid -> u_pipe1/ctl_idle_reg/D
    hold_func_FF_between_levels_wns_ps 13.4 (0 of 3000 endpoints failing) u_control.g_fanout[1].u_fanout.upd_index[10]_reg/QN -> u_pipe1/u_l1_table.upd_index_q[10]_reg/D
    hold_func_FF_partitions_wns_ps 9.5 (0 of 12034 endpoints failing)

The slow edge: the tag gate of ``u_rob.g_slot[29]`` drives its twelve
registers directly, and the new budgets moved the placement so that they
spread over 43.5 um (half the perimeter of their box; P8's widest gate
spanned 30.7 um). The wire (10.1 fF) slowed the edge from 46.3 ps at the
gate to 72.0 ps at the far registers. The tree stage now splits a gate in
two by location when its registers span more than 32 um
(``CLOCK_GATE_SPAN_UM``, commit 5eaddb7); on P10's placement that splits the
tag gates of slots 28, 29 and 30.

P11 to R11: one make signoff from a clean checkout of commit 5eaddb7
--------------------------------------------------------------------

Started as ``make signoff RECORD=--record`` in a clean clone of 5eaddb7,
with an empty build folder. P11 (the partition): the tree stage split three
gates by span (``FLW-0051``), 7,195 cells, setup +5.7 ps at SS, hold +8.3 ps
at FF, 0 routing violations; the widest gate's registers now span 31.9 um.
Its sign-off, run beside the top into a scratch folder, and its release run
L4 on the same database:

.. code-block:: text

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=1010.4 ... power_mw=24.732 setup_slack_ns=0.005633 hold_slack_ns=0.008294
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (L4, --release)

The clone has no locked limits beside it, so ``lock`` is not applicable
there; ``signoff run --only lock`` in this repository passed at both levels
on the same limits files.

The top of that run: T12 placed 27,266 cells at +16.0 ps, C10 read +8.0 ps
after the tree, and R11 -27.7 ps after global routing (790 endpoints
repaired) and +9.8 ps of setup, -17.3 ps of hold at FF on the extracted
routes. The ECO found no setup miss, added 1,815 hold buffers for 1,737
endpoints under its 12 ps margin, and routed the whole top again with 0
violations. On the new routes 59 endpoints were under 5 ps of hold at FF
(``u_pipe3/upd_data[56]`` at -4.5 ps, ``u_pipe3/pipe_req_addr[9]`` at
-4.2 ps), and the final stage's 60 Vt swaps left:

.. code-block:: text

    placed cells 33113, cell area 5473.8 um2
    slow corner setup WNS 5.4 ps, TNS 0.0 ps
    fast corner hold WNS -2.3 ps, TNS -4.1 ps     (p3_req_addr[9], [3], [6] into u_pipe3)
    slew limit missed at 31 pins                   (net7368, 120 loads, a BUFx24: up to 352 ps against 320 ps)

Both misses come from the ECO's route of the whole top, which moves what
the ECO repaired on the routes before it: hold at ``p3_req_addr[9]`` by
14.3 ps, and one long net's slew by more than the repair's 10%. The top's
ECO now keeps 18 ps of hold and 25% of slew (commit 0163afe).

The two sign-offs of that run (commit 5eaddb7, ``make signoff
RECORD=--record`` in the clone):

.. code-block:: text

    S15  SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
         setup_slack_ns=0.005633 hold_slack_ns=0.008294 power_mw=24.732
    S16  FAIL  electrical   10 of 19 items passed
           fail slew/func/FF: 31 pins over; worst _33306_/B 0.3521 ns (at most 0.32)
         FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.001383 ns (at least 0), p3_req_addr[9] to u_pipe3/pipe_req_addr[9]; 2 of 19002 endpoints miss
         SIGNOFF FAIL celaeno_lpm (not signed off): 26 passed; failed: slack, electrical
         setup_slack_ns=0.005378 hold_slack_ns=-0.001383 power_mw=187.31

So the one ``make signoff`` from a clean checkout of one commit did not
give SIGNOFF PASS at the top, and ``make`` stopped before the own checks.

R12: the ECO and final stages again on the same build (commits 0163afe, 22eb4b8)
--------------------------------------------------------------------------------

The clone's build was copied and moved to commit 0163afe, and
``make celaeno_lpm-route`` redid only the ECO and final stages, since no
other stage's inputs changed. With 18 ps of hold and 25% of slew the ECO
changed 4,461 cells (1,816 in R11) and routed the whole top again with 0
violations in 27 minutes. The final database read hold +6.3 ps at FF and
setup +7.1 ps at SS, but 6 pins of the same net were still over the slew
limit, at up to 321.0 ps against 320 ps: the new route moved that net by
more than 25% too.

The final stage's swap step (``flow/celaeno_lpm/hold_swap.tcl``) now also
gives the driver of each net over its slew limit the next faster flavor of
the same size, which needs no routing, where hold through it keeps 5 ps
(commit 22eb4b8). Only the final stage ran again:

.. code-block:: text

    [INFO FLW-0054] slew swap wire13142 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L: hold through it 109.1 ps
    [INFO FLW-0055] 1 slew swaps; 0 pins still over their slew limit
    [INFO FLW-0042] 3 hold swaps; hold at FF 6.3 ps, setup at SS 7.1 ps
      placed cells 35758, cell area 5667.4 um2
      slow corner setup WNS 7.1 ps, TNS 0.0 ps
      fast corner hold WNS 6.3 ps, TNS 0.0 ps
      detailed route: 0 violations
      slew limit missed at 0 pins, load limit at 0 pins

This database was built from a clean checkout of 5eaddb7 up to the end of
the route stage, and by 22eb4b8 from there; it is not one ``make signoff``
from a clean checkout of one commit.

S17: the top's sign-off on R12, and the own checks
--------------------------------------------------

``signoff run signoff/celaeno_lpm.toml -j 8 --record`` on R12's database,
with the partition of S15 (35 minutes, beside the top's release run L5 on
5 cores):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 909 s
    PASS  slack        54 of 54 items passed, 910 s
    PASS  clocks       24 of 24 items passed, 1412 s
    PASS  ir           2 of 2 items passed, 1523 s
    PASS  routing      6 of 6 items passed, 1877 s
    PASS  drc          3 of 3 items passed, 2076 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=5667.4 wire_length_um=4.3013e+05 power_mw=187.65
             setup_slack_ns=0.007143 hold_slack_ns=0.006302 timed_endpoints=57597
    SIGNOFF PASS celaeno_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    slack setup/func/SS   0.007143 ns, u_spine.g_pipe[3].u_fifo.read_select[6]_reg/QN to u_spine.g_bank[3].u_bank.port_addr[1]_reg/D
    slack hold/func/FF    0.006302 ns, u_control.g_fanout[1].u_fanout.upd_index[3]_reg/QN to u_pipe1/upd_index[3]
    ir drop/VDD           1.0687 % (at most 2), 7.48 mV at clkbuf_5_9_0_core_clk_regs
    ir drop/VSS           1.0273 % (at most 2), 7.19 mV at clkbranch_u_pipe3_0
    clocks slew/func/TT   41.531 ps (at most 60), 0 of 7933 pins over
    mutants control       95 % (at least 70), 19 of 20 caught (mutant 92 survives, as in S12)

``runs/signoff.csv`` holds S15's and S17's figures. The project's own
checks (``scripts/checks.sh`` on S15 and S17):

.. code-block:: text

    PASS macro_power
    PASS ir_drop_sum        u_pipe2 VSS: top 6.260 mV + partition 1.284 mV = 1.078% of 0.7 V (at most 2.4%)
    PASS virus_activity
    PASS layout_pipe        utilization 53.28%, SLVT 1.54%, widest channel 10.003 um
    PASS layout_top         SLVT 4.23%, widest channel 10.824 um
    FAIL flat_timing
    PASS flat_clock         skew 97.6 ps SS, 78.5 ps FF (limit 100); insertion 461.4 ps SS, 310.6 ps FF
    PASS bist_active_paths  setup +396.1 ps, hold +22.9 ps at FF

    setup_func_SS_between_levels_wns_ps -23.8 (1 of 3247 endpoints failing) scan_in[2] -> u_pipe0/dreq_suffix[4]_reg/SI
    hold_func_FF_between_levels_wns_ps 6.6 (0 of 3003 endpoints failing) u_control.g_fanout[1].u_fanout.upd_index[3]_reg/QN -> u_pipe1/u_l1_table.upd_index_q[3]_reg/D

Hold now passes flat in every mode. The one setup miss is a scan port
path, timed in ``func`` and ``bist`` with the ports' budget (the scan data
pins are timed whatever ``scan_en`` holds): the top's wire from
``place10208`` to ``u_pipe0``'s pin takes 77.7 ps and the first cell inside
121.3 ps, behind partition hold buffers that the -40 ps rule does not
cover (``scan_in`` is a spine input). The top's sign-off passes the same
path on its models. Timed on R12 in an OpenSTA session with the top's SS
model, the path reads +23.0 ps: the model's setup value at ``scan_in[2]``
is 4.7 ps, a single value taken at a small slew, while the top's wire from
``place10208`` (21.5 fF) reaches the pin at 167.7 ps of slew, which makes
the partition's first buffer (``hold2697``) 121.3 ps slow in flat timing.
The fix is a slew limit on the nets into partition pins at the top, so that
the model's assumption holds, or models with slew tables. It stays in ``signoff/pending``. ``scan_shift`` passed
(27 chains, 12,899 flops) and so did ``gatesim_bist`` (March C- on all 40
macros of the final netlists); ``scripts/checks.sh`` exited 1, on
``flat_timing`` alone.

The top's release run L5 on R12, beside S17:

.. code-block:: text

    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
