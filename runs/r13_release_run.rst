P12 to R13: partition models with slew tables, and one make signoff from a clean checkout
==========================================================================================

Sign-offs S15 and S17 passed at both levels, but the project's flat timing
missed setup by 23.8 ps at SS in ``func`` and ``bist`` at one endpoint,
``scan_in[2]`` into ``u_pipe0/dreq_suffix[4]_reg/SI`` (see
``r10_closure_run``), and that build was not one ``make signoff`` of one
commit. This record covers the fix and the run from a clean checkout.

The model against flat timing
-----------------------------

The partition's timing models gave each input one setup and one hold value,
taken at the slew of the session's driving cell (a BUFx2, about 11 ps at
the pin). The top's wire from ``place10208`` (BUFx12f, 21.5 fF) reached
``u_pipe0/scan_in[2]`` at 167.7 ps, which made the partition's first buffer
121.3 ps slow in flat timing; the top with the model read the path 46.8 ps
better than flat timing.

``flow/scripts/model_ocv.tcl`` now writes each input's setup and hold as
tables over the pin's own slew (``constraint_slew``, 5 to 320 ps): each
input's worst slack is taken at each slew by ``set_input_transition``,
before the driving cell is set, and the table holds the model's single
value at the session's own slew and adds what the slack loses at each
other slew, never less (commit c0b00ad). ``flow/celaeno_lpm/abstract.tcl``
now uses these procedures instead of its own copy; its single values are
unchanged (all 300 setup and hold groups of both corners compared on P11's
database). On P11's database:

.. code-block:: text

    [INFO FLW-0066] model slow: 150 inputs' setup and hold tabled over the pin's slew, at most 13.3 ps more hold at 5 ps and 61.4 ps more setup at 320 ps
    [INFO FLW-0066] model fast: 150 inputs' setup and hold tabled over the pin's slew, at most 4.4 ps more hold at 5 ps and 42.5 ps more setup at 320 ps
    scan_in[2], slow setup (rise): -4.7 ps at 5 and 10 ps, 6.4 ps at 40 ps, 35.3 ps at 160 ps, 56.5 ps at 320 ps

R12's routed top in a scratch OpenSTA session (its SPEF, ``func``
constraints, SS) read ``scan_in[2]`` into ``u_pipe0`` at +41.6 ps with the
old model and +0.7 ps with the new one, and no endpoint under 0 ps.
``tests/scripts/model_ocv.sh`` checks the tables on a made-up model and
sees each of the new guards (``FLW-0063`` to ``FLW-0065``) stop on a bad
one.

P12, T13, C11: the tables alone (commit c0b00ad)
------------------------------------------------

Started as ``make signoff RECORD=--record`` in a clean clone of c0b00ad.
P12 repeated P11 exactly (7,195 cells, setup +5.7 ps, hold +8.3 ps, 0
routing violations), and its release run L6 said SIGNOFF PASS (28 passed).
T13 placed the top at +12.8 ps, but C11 read -57.3 ps after the tree
(TNS -238.5 ps, 7 scan port paths into the partitions), and its timing
repair ended with the same figure after 1,688 iterations:

.. code-block:: text

     375.0  881.5 v input external delay
      16.2  897.7 v scan_in[10] (in)
      26.9  924.6 v input561/Y (BUFx6f_ASAP7_75t_SL)
      50.9  975.4 v place10225/Y (BUFx16f_ASAP7_75t_SL)
     100.6 1076.0 v u_pipe2/scan_in[2] (lpm_pipe), slew 304.0 ps
     -54.4        library setup time (the table at 304 ps)
                  slack -57.3 ps

The placement's electrical repair cuts a wire at 150 um
(``REPAIR_MAX_WIRE_UM``), and a 150 um wire with one load still reaches the
pin at 304 ps; the timing repair resizes drivers and splits loads but puts
no repeaters on a wire with one load. The run was stopped in the route
stage.

The models now also give each tabled input a ``max_transition`` of 100 ps
(commit 1850026), which the top's electrical repair keeps with repeaters.
On C11's tree database, with the limit, the electrical repair left no pin
over its limit and ``u_pipe2/scan_in[2]`` at 36.3 ps behind two new
repeaters, where the table gives -0.1 ps of setup.

P13 to R13, S18 and S19: make signoff from a clean checkout of 1850026
----------------------------------------------------------------------

Started as ``make signoff RECORD=--record`` in a clean clone of 1850026,
with an empty build folder, at 01:31; ``make`` ended at 03:27 (116
minutes), stopped by the top's sign-off. P13 repeated P11 and P12 exactly.
Its sign-off S18 and its release run L7 (``--release``, into a folder of its
own):

.. code-block:: text

    S18  SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
         setup_slack_ns=0.005633 hold_slack_ns=0.008294 power_mw=24.732; IR 0.191 % VDD, 0.183 % VSS
    L7   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top, at 12 threads: T14 placed 27,371 cells at +15.8 ps (SS) and
+1.6 ps of hold (FF). C12 read -13.7 ps after the tree, at
``scan_in[10]`` into ``u_pipe2/scan_in[2]``, which its timing repair could
not mend; with the slew limit the wire now has two repeaters and reaches
the pin at 93.4 ps (304.0 ps in C11). R13 read -28.0 ps on the global
route before its repair, and +0.5 ps of setup, -4.4 ps of hold on the
extracted routes before the ECO. The ECO put 33 buffers on 23 nets over
their slew limit, found no setup miss, added 4,195 hold buffers, and
routed the whole top again with 0 violations. The final stage swapped 4
drivers to SLVT for slew and 4 cells for hold:

.. code-block:: text

    [INFO FLW-0055] 4 slew swaps; 3 pins still over their slew limit
    [INFO FLW-0042] 4 hold swaps; hold at FF 9.6 ps, setup at SS -7.5 ps
      placed cells 35892, cell area 5682.2 um2
      slow corner setup WNS -7.5 ps, TNS -16.4 ps
      fast corner hold WNS 9.6 ps, TNS 0.0 ps
      detailed route: 0 violations
      slew limit missed at 3 pins, load limit at 0 pins

The top's sign-off S19 failed on two items; every other item passed:

.. code-block:: text

    FAIL  electrical   13 of 19 items passed
            fail slew/func/SS: 3 pins over; worst u_pipe2/scan_in[0] 0.1275 ns (at most 0.1), u_pipe2/scan_in[1] 0.1108 ns (at most 0.1)
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.007798 ns (at least 0), scan_in[10] to u_pipe2/scan_in[2]; 4 of 19050 endpoints miss, by 0.01696 ns in all
            fail setup/bist/SS: -0.007798 ns (at least 0), scan_in[10] to u_pipe2/scan_in[2]; 4 of 19041 endpoints miss, by 0.01696 ns in all
    SIGNOFF FAIL celaeno_lpm (not signed off): 26 passed; failed: slack, electrical
    hold_slack_ns=0.009563 power_mw=187.6; IR 0.998 % VDD, 1.028 % VSS; clock slew 42.7 ps at TT;
    mutants 30 of 30 and 19 of 20 (mutant 92 survives); lines 100 %, branches 99.682 %

The failing path in S19 (``func``, SS), with the port's budget of 375 ps:

.. code-block:: text

     0.3750    0.8293 v input external delay
     0.0150    0.8443 v scan_in[10] (in)
     0.0233    0.8676 v input561/Y (BUFx6f_ASAP7_75t_SL)
     0.0413    0.9089 v place10497/Y (BUFx12f_ASAP7_75t_SL)
     0.0707    0.9796 v place10496/Y (BUFx12f_ASAP7_75t_SL)
     0.0473    1.0269 v wire13607/Y (BUFx2_ASAP7_75t_L)          (the ECO's slew repair)
     0.0189    1.0458 v u_pipe2/scan_in[2] (lpm_pipe), slew 78.2 ps
               1.0813   u_pipe2/core_clk;  -0.0250 uncertainty;  -0.0182 library setup time (the table at 78.2 ps)
                        slack -0.0078 ns

The own checks (``scripts/checks.sh``), run by hand on the same build since
``make`` had stopped: macro_power, ir_drop_sum, virus_activity, layout_pipe,
layout_top, flat_clock (insertion 451.4 ps SS and 298.9 ps FF, skew 91.7
and 70.4 ps), bist_active_paths, scan_shift (27 chains, 12,899 flops) and
gatesim_bist (all 40 macros) passed; the IR sum is 1.078% at worst
(``u_pipe2``, VSS). flat_timing failed, and now agrees with the top's own
sign-off:

.. code-block:: text

    setup_func_SS_between_levels_wns_ps -7.2 (2 of 3255 endpoints failing) scan_in[10] -> u_pipe2/dreq_suffix[4]_reg/SI
    setup_func_SS_top_wns_ps -2.1 (2 of 16021 endpoints failing) u_spine.g_pipe[3].u_fifo.read_select[7]_reg/QN -> u_spine.g_bank[2].u_bank.port_addr[6]_reg/D
    setup_bist_SS_between_levels_wns_ps -7.2 (2 of 3255 endpoints failing) scan_in[10] -> u_pipe2/dreq_suffix[4]_reg/SI
    hold_func_FF_wns_ps 8.9, hold_bist_FF_wns_ps 8.9, hold_shift_FF_wns_ps 8.9 (0 endpoints failing)

Flat timing read the scan port path 0.6 ps better than the top with the
model (-7.2 against -7.8 ps); with the single-value model it had read it
46.8 ps worse (S17). The model is now true of the partition at this pin,
and the miss is the top's own.

Cause of the two misses
-----------------------

Both lie on the scan ports' wires from the south edge to the partitions'
``scan_in`` pins, at the budget of 375 ps that the sign-off configuration
gives ports without a budget of the specification, in ``func`` and
``bist`` too. The extracted routes before the ECO met setup (+0.5 ps). Two
things in the ECO then lost it:

- The ECO repairs on the extracted SPEF, which has no parasitics for the
  nets that the repair itself makes. The resizer takes such a net as a
  wire-load net. The extracted routes had five partition pins over the
  100 ps limit (``u_pipe2/scan_in[0]`` at 159.1 ps, ``u_pipe2/scan_in[2]``
  at 101.7 ps). The repair cut such wires with BUFx2 cells of LVT
  (``wire13607`` is the one on the path to ``u_pipe2/scan_in[2]``), which
  looked enough with no wire behind them. The new route put
  ``u_pipe2/scan_in[0]`` at 127.5 ps, and on the path to
  ``u_pipe2/scan_in[2]`` the new BUFx2 takes 47.3 ps.
- The ECO's route of the whole top (kept because the incremental route
  stopped on DRT-1231, run R7) moves every wire, and the ECO keeps no setup
  margin.

Two trials on a copy of R13's route database, not committed: global-route
parasitics for the ECO's repair stopped on RSZ-0074 ("Failed to build tree
from global routes ... found route to 1 pins, expected 2") on a net of the
routed database; placement estimates read -49.2 ps of setup and -28.6 ps of
hold at FF (against +0.5 and -4.4 ps extracted) and the repair asked for
5,873 hold buffers, so that trial was stopped. The next attempt is to give
the ECO's new nets estimated parasitics of their own (a placement estimate
of the new nets only, kept beside the extracted ones) and a setup margin
that covers the whole route after it; in ``func`` and ``bist`` the scan
ports' paths into ``SI`` pins are not functional paths, but no exception
was written for them, since the sign-off configuration gives the scan
ports their budget in every mode.

Views and release runs of that build
------------------------------------

``make views`` on the build of 1850026 built every view of both levels and
read each back (``EXIT=0``); the top's read-back with the partition's
views, one instance per partition, reads:

.. code-block:: text

    func slow setup -7.5 ps at u_pipe2/scan_in[2]
    func fast hold 9.6 ps at u_spine.g_bank[1].u_bank.captured_suffix[13]_reg/D
    celaeno_lpm.lef and both models: 383 pins, u_celaeno_lpm placed in a 348.03 x 348.03 um outline
    celaeno_lpm.gds: 172 cells in a 348.03 x 348.03 um outline, black boxes 8 fakeram7_256x256, 32 fakeram_256x64

The partition's release run L7 said SIGNOFF PASS; the top's release run
was not made, since its sign-off S19 had failed.

P14 to R14, S20 and S21: the top's repair margins (commit 25f935f)
------------------------------------------------------------------

The third attempt works at the two causes above, in the top's flow only:
the electrical repair before routing keeps 40% of slew margin
(``REPAIR_SLEW_MARGIN``), so that the detailed routes leave no partition
pin over its limit for the ECO's slew repair to cut, and the timing ECO
keeps 15 ps of setup against the route of the whole top after it.
Started as ``make signoff RECORD=--record`` in a clean clone of 25f935f,
with an empty build folder, at 03:47.

P14 repeated P13 exactly (7,195 cells, setup +5.7 ps, hold +8.3 ps). T15
placed 27,482 cells at +15.6 ps; C13 read -13.7 ps after the
tree, at the same scan port path as C12. R14 read -32.1 ps on the global
route before its repair, and on the extracted routes before the ECO:

.. code-block:: text

    slow corner setup WNS 3.6 ps, TNS 0.0 ps
    fast corner hold WNS -4.3 ps, TNS -32.8 ps
    max slew: no pin over its limit                 (R13: 5 partition pins, up to 159.1 ps)

The ECO put 3 buffers on 3 nets within 25% of their slew limit, repaired
the 11 endpoints under 15 ps of setup (24 cells resized, 21 of them to a
faster Vt, and 1 buffer) to +16.9 ps, added 4,279 hold buffers and routed
the whole top again with 0 violations. The final stage swapped nothing:

.. code-block:: text

    [INFO FLW-0055] 0 slew swaps; 0 pins still over their slew limit
    [INFO FLW-0042] 0 hold swaps; hold at FF 6.8 ps, setup at SS 8.8 ps
      placed cells 36192, cell area 5734.1 um2
      slow corner setup WNS 8.8 ps, TNS 0.0 ps
      fast corner hold WNS 6.8 ps, TNS 0.0 ps
      detailed route: 0 violations
      slew limit missed at 0 pins, load limit at 0 pins

The partition's sign-off S20 in that run:

.. code-block:: text

    SIGNOFF PASS lpm_pipe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.005633 hold_slack_ns=0.008294 power_mw=24.732

The top's sign-off S21 in the same ``make``, and the release runs L8 and
L9 (``--release``, each into a folder of its own) on the same build:

.. code-block:: text

    S21  SIGNOFF PASS celaeno_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
         setup_slack_ns=0.008753 hold_slack_ns=0.006767 power_mw=187.66 cell_area_um2=5734.1
         IR 1.001 % VDD, 1.028 % VSS; clock slew 43.2 ps at TT; mutants 30 of 30 and 19 of 20 (mutant 92 survives);
         lines 100 %, branches 99.682 %
    L8   SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    L9   SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no locked limits beside it, so ``lock`` is not applicable
there; ``signoff run --only lock`` in this repository passed at both levels
on the same limits files.

``make`` then ran the own checks, and every one passed:

.. code-block:: text

    PASS macro_power, ir_drop_sum (1.078 % at worst, u_pipe2 VSS; 1.347 % at 1.25x), virus_activity
    PASS layout_pipe (53.28 %, SLVT 1.54 %, widest channel 10.003 um), layout_top (SLVT 4.37 %, 10.824 um)
    PASS flat_timing
         setup_func_SS_wns_ps 8.8, setup_bist_SS_wns_ps 8.8
         setup_func_SS_between_levels_wns_ps 13.8 (0 of 3271 endpoints failing) scan_in[10] -> u_pipe2/dreq_suffix[4]_reg/SI
         hold_func_FF_wns_ps 6.8, hold_shift_FF_wns_ps 6.8, hold_bist_FF_wns_ps 6.8
         hold_func_FF_between_levels_wns_ps 7.7 (0 of 3005 endpoints failing)
    PASS flat_clock (core_clk insertion 456.6 ps SS, 300.9 ps FF; skew 97.0 and 72.5 ps)
    PASS bist_active_paths, scan_shift (27 chains, 12,899 flops), gatesim_bist

This is the first ``make signoff`` from a clean checkout of one commit that
gives SIGNOFF PASS at both levels with every own check passing; it is
release 1.0. The three attempts at the top's scan port misses, each from
a cause that the one before traced: slew tables (C11: -57.3 ps, a 304 ps
pin), a 100 ps pin limit (S19: -7.8 ps and 3 slew misses, from the ECO),
and the repair margins of 25f935f (S21: +8.8 ps, no slew miss).

``make`` ended with ``EXIT=0`` after 161 minutes. ``make views`` then
built every view of both levels on that build and read each back
(``EXIT=0``):

.. code-block:: text

    func slow setup 8.8 ps at u_spine.bank_hop[14]_reg/D
    func fast hold 6.8 ps at u_spine.g_bank[5].u_bank.captured_word[231]_reg/SI
    bist slow setup 8.8 ps at u_spine.bank_hop[14]_reg/D
    celaeno_lpm.lef and both models: 383 pins, u_celaeno_lpm placed in a 348.03 x 348.03 um outline
    celaeno_lpm_pg.v: 50047 instances, 100094 supply pins, each on its rail
    celaeno_lpm.gds: 174 cells in a 348.03 x 348.03 um outline, black boxes 8 fakeram7_256x256, 32 fakeram_256x64
    [INFO FLW-0066] model slow: 225 inputs' setup and hold tabled over the pin's slew, at most 9.3 ps more hold at 5 ps and 61.3 ps more setup at 320 ps

Release 1.0
-----------

Release 1.0 is commit 25f935f: a ``make signoff RECORD=--record`` from a
clean checkout of it, with an empty build folder, gave SIGNOFF PASS at both
levels (S20, S21) and every own check passed; the release runs on that
build said

.. code-block:: text

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults      (L8)
    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults          (L9)

and ``make views`` built and read back every view. Open at the release:
control mutant 92 at the top survives (the bar is met, 19 of 20), and the
ECO's slew repair still sees its own new nets without wires.
