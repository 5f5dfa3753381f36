Runs P16 to R19, S25 to S29, D3 to D5: attempt 2 at timing under the drop
==========================================================================

Attempt 1 (runs R16, S24, D2 in :doc:`d1_drop_timing`) closed the spine
under the drop and left three misses: setup at the scan input
``scan_in[10]`` into ``u_pipe2`` (-1.3 ps in the top's sign-off, -18.1 ps
flat with the drop), and flat skew of 102.4 ps without the drop and
105.1 ps with it. Attempt 2 changes three things in the top's flow, each
from its own cause (commit 4303f7b, with e833c17 for the straps):

- **Scan feeds** (``flow/celaeno_lpm/scan_feeds.tcl``, tree stage). The
  scan wires from the south edge to the northern partitions' scan pins
  (250 to 290 um) lose placement's repeaters, two BUFx12f about 100 um
  apart, and get a chain of BUFx6f at most 50 um apart along the channel
  beside the partition.
- **Finer branch balance.** The tree stage's delay buffer for the
  partitions' branches is a BUFx2 of SLVT (12.9 ps a step on the mean of
  the corners) in place of a BUFx4 of LVT (20.2 ps), with a tolerance of
  4 ps in place of 8, since the coarser step had left the northern
  partitions 9.2 ps early.
- **Upper straps of 2.0 um** on M8 and M9 in place of 1.6 um: the widest
  that the deck allows (``M8.W.5``, ``M9.W.5``: 2.0 um), about the same
  centres, so the bumps and sign-off's feed points stay. pdngen places a
  strap by its centre line at its offset; a first try that moved the
  offset by half the widening put every feed point 0.2 um west and was
  corrected before placement (commit e833c17). The what-if straps of 2.4
  and 3.0 um in :doc:`d1_drop_timing` break those rules and were not
  built.

The build ran from a clone of e833c17 beside the locked limits, with an
empty build folder, on 12 threads for the top and 6 for the partition.

The partition: P16 and S25
--------------------------

The partition's flow did not change. P16 repeated P14 and P15 exactly
(7,195 cells, setup +5.7 ps, hold +8.3 ps at FF, 0 routing violations),
and its sign-off said::

    S25  SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
         setup_slack_ns=0.005633 hold_slack_ns=0.008294 power_mw=24.732

The top: T18, C16 and R17
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - Result
   * - T18, placement
     - 27,509 cells, setup +20.9 ps at SS, hold +1.6 ps at FF (T17: +20.9 ps)
   * - C16, tree
     - 21 scan feeds: 40 placement repeaters out, 79 feed buffers in
       (``u_pipe0`` and ``u_pipe2``, both directions, 248 to 288 um, and five
       wires of ``u_pipe1`` at 130 to 133 um). Balance: 3 delay buffers at the
       top tree's root and 11 on the branches, 12.9 ps each; on the
       placement estimate the partitions' registers came to 377.8, 384.1,
       389.1 and 383.2 ps and the top's to 388.9 ps (mean of the corners).
       After repair: 30,711 cells, setup -4.0 ps at SS, hold +4.9 ps at FF
   * - R17, route
     - no overflow, 0 violations. Extracted routes before the ECO: setup
       +7.8 ps at SS, hold -2.7 ps at FF, ``u_pipe2/scan_in[2]`` at +15.0 ps
   * - R17, ECO
     - stopped the first time with ``RSZ-0074`` (below); with commit
       d4863c7, 70 cells resized for setup and 4,109 new or resized cells in
       all, then the whole top routed again, 0 violations
   * - R17, final
     - 36,015 cells, 5,730.9 um2, SLVT 4.6%; setup +5.5 ps at SS, hold
       **-1.6 ps** at FF at ``u_pipe3/upd_data[56]``

On the global-route estimate the feed of ``scan_in[10]`` took 217 ps from the
port to ``u_pipe2/scan_in[2]`` (five BUFx12f after repair, 32 ps a stage),
as much as placement's two repeaters had taken in S19 (216 ps): at about
0.17 fF and 32 ohm a micron, a repeater's own delay bounds the speed of
such a wire, and 290 um cannot be crossed much faster on M2 to M7. The
feed's gain came on the extracted routes (+15.0 ps before the ECO, where
R13 had +0.5 ps over the whole top) and in the slew at the pin.

The ECO's setup repair stopped the stage::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_spine.g_bank\[1\].u_bank.captured_word\[141\]_reg/QN
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_spine.g_bank\[1\].u_bank.captured_word\[103\]_reg/QN'
                     and net '_00024_' at grid (198075, 271035): found route to 1 pins, expected 10

It had rebuffered a net of a bank's capture flops, which then had no
extracted parasitics, and the incremental global route could not build its
tree. The ECO's setup repair now only resizes and swaps threshold voltages
(``-skip_buffering -skip_gate_cloning -skip_buffer_removal``, commit
d4863c7), which keeps every net's extracted parasitics valid. Only the ECO
and final stages ran again.

Sign-off and own checks of R17: S26, S27, D3
--------------------------------------------

S26 (``--only timing,power,ir``) and S27 (every check, into its own
folder)::

    S26  SIGNOFF PARTIAL celaeno_lpm: 9 passed; open: slack
         setup_slack_ns=0.005132 hold_slack_ns=-0.001558 power_mw=187.64
         fail hold/func/FF: -0.001558 ns, u_control.g_fanout[3].u_fanout.upd_data[56]_reg/QN to u_pipe3/upd_data[56]; 1 of 19002 endpoints
    S27  SIGNOFF OPEN celaeno_lpm (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults

S27 passed ``drc`` (51 minutes) and ``lvs`` with the 2.0 um straps, and
every other check. The IR drop fell with the wider straps: 0.823% on VDD
and 0.901% on VSS at the virus power (S21: 1.001% and 1.028%). Setup passed
at the scan input (+5.1 ps at ``scan_in[10]`` into ``u_pipe2``, S24:
-1.3 ps).

D3 (``scripts/checks.sh`` on S25 and S26): ``ir_drop_sum`` and
``drop_map`` passed; the flat checks did not. Flat setup was -2.0 ps at
``scan_in[10]`` into ``u_pipe2/dreq_suffix[4]_reg/SI`` (-11.1 ps with the
drop), and flat skew 105.9 ps at SS (108.3 ps with the drop). The flat
clock report gave the cause of both:

.. code-block:: text

    core_clk_SS_top_registers_ps       391.7 to 450.1 over 7238 pins
    core_clk_SS_u_pipe0_registers_ps   362.4 to 414.4 over 1248 pins
    core_clk_SS_u_pipe1_registers_ps   403.4 to 455.4 over 1248 pins
    core_clk_SS_u_pipe2_registers_ps   395.7 to 447.7 over 1248 pins
    core_clk_SS_u_pipe3_registers_ps   416.3 to 468.3 over 1248 pins

The partitions' branches, balanced within 11 ps on the placement estimate,
lay 54 ps apart on the final routes, at both corners alike (so in the
wires): the southern branches, six BUFx12 100 um apart, took about 30 ps
of wire a stage at FF. ``u_pipe0`` was the earliest, and ``u_pipe2`` 20 ps
earlier than ``u_pipe3``, which took the same from the scan path into it.

Balancing the branches once more in the ECO, on the extracted routes, was
tried in a scratch session and not kept. It delayed the top's own tree by
four buffers to meet the latest partition, which moves the ports' budgets
(they count from the top's registers) and would have cost the scan input
into ``u_pipe2`` about 35 ps; and the ECO routes the whole top again, which
moves the branches' wires once more.

Branch trim and clock swaps in the final stage: R18, S28, D4
------------------------------------------------------------

The final stage already mends the last hold misses by swapping cells to a
slower flavor of the same footprint, which needs no routing
(``flow/celaeno_lpm/hold_swap.tcl``). It now does two more things there, on
the final routes:

- **Branch trim** (commit d74038c): while a partition's clock pin lies more
  than 4 ps before the latest partition pin at SS, a cell of its branch,
  pin side first, goes to the next slower flavor, as long as the pin stays
  within 4 ps of the latest, hold at FF into the partition keeps 5 ps and
  setup at SS out of it keeps ``BRANCH_TRIM_SETUP_MARGIN_PS``. The top's
  own tree stays as it is.
- **Clock swaps** (commits 7d236df, 434a799): where a hold miss outlives
  the data path's swaps, the launching register's leaf clock buffer goes
  to the next slower flavor, if hold into the leaf's registers keeps 5 ps
  and setup into and out of them 10 ps. 7d236df took the path's start for
  a clock pin and found no candidate; the start is the register's output
  pin.

With a setup margin of 5 ps for the trim (R18)::

    [INFO FLW-0117] branch trim: partition pins at SS u_pipe0 249.2, u_pipe1 289.9, u_pipe2 282.3, u_pipe3 302.9 ps
    [INFO FLW-0119] 11 branch trims; partition pins at SS u_pipe0 300.4, u_pipe1 299.8, u_pipe2 297.2, u_pipe3 302.8 ps
    [INFO FLW-0106] clock swap clkbuf_leaf_86_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R:
                    hold at u_pipe3/upd_data[56] -1.6 -> 1.8 ps, into its 10 registers 17.3 ps, setup 374.5 and 502.8 ps
    [INFO FLW-0042] 70 hold swaps; hold at FF 1.8 ps, setup at SS 6.9 ps

S28 (``--only timing,power,ir``) passed every timing item: setup +6.9 ps,
hold +1.8 ps, 187.62 mW. It failed only on the pending row
``celaeno_lpm:slack``, which no longer matched a miss (``remove the row``).
D4 on S25 and S28:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, SS unless named
     - Without drop
     - With drop
   * - flat setup inside the top
     - +33.5 ps
     - +3.2 ps
   * - flat setup between the levels
     - +4.6 ps
     - **-2.9 ps** (1 endpoint, ``scan_in[10]`` into ``u_pipe2``)
   * - flat setup inside the partitions
     - +97.8 ps
     - +62.8 ps
   * - flat hold, FF
     - +2.7 ps
     - +2.8 ps
   * - ``core_clk`` insertion, SS and FF
     - 468.2 and 316.9 ps
     - 481.1 and 322.9 ps
   * - ``core_clk`` skew, SS and FF
     - 80.9 and 75.5 ps
     - 85.6 and 77.9 ps

``flat_timing``, ``flat_clock``, ``drop_map``, ``drop_clock`` and
``ir_drop_sum`` passed; ``drop_timing`` missed by 2.9 ps at the scan input
into ``u_pipe2``. That partition's scan output to the south edge had
+11.5 ps there (``u_pipe2/dreq_suffix[7]_reg`` to ``scan_out[9]``), and the
trim had stopped on it at +6.9 ps in the model's view. A clock 5 ps later
at ``u_pipe2`` evens the two. The trim's setup margin is therefore 1 ps
(commit 57cf528), which is what the top's sign-off reads through the
partition's model.

R19, S29 and D5: the build that meets the drop
----------------------------------------------

With commit 57cf528 the final stage ran once more on R17's routed ECO
database (the earlier stages did not change)::

    [INFO FLW-0118] branch trim clkbranch_u_pipe2_1 BUFx12_ASAP7_75t_SL -> BUFx12_ASAP7_75t_L: u_pipe2 pin 297.2 -> 302.6 ps at SS
                    (latest 302.8), hold into it 14.6 ps, setup out of it 1.2 ps
    [INFO FLW-0119] 12 branch trims; partition pins at SS u_pipe0 300.4, u_pipe1 299.8, u_pipe2 302.6, u_pipe3 302.8 ps
    [INFO FLW-0107] 2 clock swaps
    [INFO FLW-0042] 71 hold swaps; hold at FF 1.8 ps, setup at SS 1.2 ps

R19: 36,015 cells, 5,730.9 um2, SLVT 4.6%, 0 routing violations. Its
sign-off, every check, from the clone beside the locked limits, with
S25 for the partition::

    S29  SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
         setup_slack_ns=0.001188 hold_slack_ns=0.001797 power_mw=187.62
         setup/func/SS         +24.5 ps  scan_in[10] to u_pipe2/scan_in[2]
         output_setup/func/SS   +1.2 ps  u_pipe2/scan_out[1] to scan_out[9]
         hold/func/FF           +1.8 ps  u_control.g_fanout[3].u_fanout.upd_data[56]_reg/QN to u_pipe3/upd_data[56]
         drop/VDD 0.823 %, drop/VSS 0.877 % (at most 2); clock slew 45.4 ps at TT
         drc 3 of 3 (20 minutes), lvs 7 of 7, levels 1 of 1, lock 2 of 2

``make sensitivity`` on S25 and S29 gave ratios within 0.001 of the
committed table (the flop's setup ratio at 3% and SS 1.0658 against
1.0666, the gate's 1.0923 against 1.0920); the check's tolerance is
1.5e-4, so the table was regenerated from this build and committed. D5
(``scripts/checks.sh`` on S25 and S29, the drop checks with the new
table):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, SS unless named
     - Without drop
     - With drop at 1.25 times the virus power
   * - flat setup inside the top
     - +33.5 ps
     - +3.2 ps
   * - flat setup between the levels
     - +9.2 ps (``scan_in[10]`` into ``u_pipe2``)
     - +0.2 ps (the same path)
   * - flat hold, FF, every mode
     - +2.7 ps
     - +2.8 ps
   * - flat hold, SS
     - +23.5 ps
     - +23.9 ps
   * - ``core_clk`` insertion, SS and FF
     - 469.3 and 316.9 ps
     - 482.6 and 323.0 ps
   * - ``core_clk`` skew, SS and FF
     - 82.0 and 75.5 ps
     - 87.2 and 78.0 ps
   * - IR of both levels at 1.25 times, worst
     - 
     - 1.212% (``u_pipe2``, VSS)

``flat_timing``, ``flat_clock``, ``ir_drop_sum``, ``drop_map``,
``drop_timing`` and ``drop_clock`` pass. The drop at 1.25 times the virus
power (VDD drop plus VSS rise, a partition cell with the top's drop at its
copy's pins added) has a median of 1.19% on the top's cells and 1.81 to
1.92% in the partitions, and 2.34% at worst (``u_pipe2``); D1 had 1.47%,
2.13 to 2.25% and 2.66%. Every target of the timing under the drop is met, by
0.2 ps of setup at one scan input. That margin is thin: the scan wires
between the south edge and ``u_pipe2`` bound it both ways (+0.2 ps in,
+1.2 ps out in the top's sign-off), with 290 um of wire, a port budget of
375 ps in every mode and the partition's own hold buffers on its scan
inputs (three BUFx2 of RVT, about 90 ps at SS, for its 0 ps earliest input
arrival). The next step on that path is a retiming of the scan wire itself,
not more clock skew.

Not run on R19
--------------

- ``make views`` and the release runs (``--release``) were not run, and the
  build is not a ``make signoff RECORD=--record`` from a clean checkout:
  the top was built stage by stage in a clone, its ECO and final stages
  again after commits d4863c7 to 57cf528, and the sign-offs were run by hand.
  Release 1.1 therefore is not declared on it.
- S25 (the partition) ran without ``--record``.

The release run of commit 0eb7a2b, whose flow is that of 57cf528, repeated
this build to the figure from a clean checkout and is release 1.1 (runs P17
to R20, S30, S31, D6, L10, L11: :doc:`r20_release_run`).
