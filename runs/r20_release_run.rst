Runs P17 to R20, S30, S31, D6, L10, L11: the release run of release 1.1
=======================================================================

The build of commit 57cf528 (runs P16 to R19, :doc:`r17_attempt2`) met
every target, timing under the static drop at 1.25 times the virus power
included, but it was made stage by stage and signed off by hand. This
record covers one ``make signoff RECORD=--record`` of commit 0eb7a2b from a
clean checkout, its release runs and ``make views``. The flow of 0eb7a2b is
that of 57cf528; the commits between them change comments, records,
documents, ``signoff/pending`` and ``flow/supply_sensitivity.csv``.

How it ran
----------

- A clean clone of 0eb7a2b beside the locked limits (so ``lock`` is
  judged), with ``build`` linked to an empty folder. One script ran, in
  order and without a hand between them:

  .. code-block:: text

      make signoff RECORD=--record
      signoff run signoff/lpm_pipe.toml --release -j 8 --out build/signoff_release/lpm_pipe
      signoff run signoff/celaeno_lpm.toml --release -j 12 --out build/signoff_release/celaeno_lpm
      make views

- ``make signoff`` started at 04:01 and ended with exit code 0 at 07:00
  (178 minutes): the partition's flow, its sign-off, the top's flow, its
  sign-off, the supply-sensitivity table and its check, and the project's
  own checks (``scripts/checks.sh``).
- A first start of the same script from a clean clone of 0eb7a2b had been
  stopped in the top's routing stage with the session that ran it; this run
  started again from an empty build folder.

The flow: P17, T19, C17, R20
----------------------------

Every stage repeated the stage-by-stage build of 57cf528 to the figure:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Result
     - Same as
   * - P17, partition
     - 7,195 cells, 1,010.4 um2, SLVT 1.5%; setup +5.7 ps at SS, hold
       +8.3 ps at FF; 0 routing violations; ECO: 0 cells
     - P14, P16
   * - T19, top placement
     - 27,509 cells, setup +20.9 ps at SS, hold +1.6 ps at FF
     - T18
   * - C17, top tree
     - 30,711 cells, 834 clock buffers and inverters; setup -4.0 ps at
       SS, hold +4.9 ps at FF
     - C16
   * - R20, top route
     - 0 violations; on the route stage's report -60.8 ps at SS (TNS
       -5,436.5 ps), -7.5 ps hold at FF
     - R17
   * - R20, ECO
     - 4,109 new or resized cells, whole top routed again, 0 violations
     - R17 (second ECO)
   * - R20, final
     - 36,015 cells, 5,730.9 um2, SLVT 4.6%; setup +1.2 ps at SS, hold
       +1.8 ps at FF; 0 routing violations; no pin over its slew or load
       limit
     - R19

The top's routed picture (``runs/celaeno_lpm_route.png``) is the same
file, byte for byte, as R19's; the partition's is that of P14.

Sign-off: S30 and S31
---------------------

.. code-block:: text

    S30  SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
         setup_slack_ns=0.005633 hold_slack_ns=0.008294 power_mw=24.732
         IR 0.191% VDD, 0.183% VSS; clock slew 50.5 ps at TT
    S31  SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
         setup_slack_ns=0.001188 hold_slack_ns=0.001797 power_mw=187.62
         IR 0.823% VDD (clkbuf_leaf_232_core_clk_regs), 0.877% VSS (clkbranch_u_pipe3_0)
         clock slew 45.4 ps at TT; drc 3 of 3, lvs 7 of 7, lock 2 of 2, levels 1 of 1

``record`` was not applicable in S30 and S31 because ``--record`` wrote the
figures to ``runs/signoff.csv`` (16 at the partition, 17 at the top); that
file is committed from this run. In S31 the worst setup of the ``slack``
items is +24.5 ps (``scan_in[10]`` into ``u_pipe2/scan_in[2]``), and the
recorded +1.2 ps is the output path from ``u_pipe2/scan_out[1]`` to
``scan_out[9]``. Mutants: 30 of 30 and 20 of 20 at the partition; 30 of
30 and 19 of 20 at the top, mutant 92 surviving (proved equivalent at the
top's ports by ``make formal``, unchanged). Coverage: lines 100% at both
levels, branches 100% (partition) and 99.682% (top).

Own checks: D6
--------------

``scripts/checks.sh``, run by the same ``make`` on S30 and S31: all 13
checks passed (``macro_power``, ``ir_drop_sum``, ``virus_activity``,
``layout_pipe``, ``layout_top``, ``flat_timing``, ``flat_clock``,
``bist_active_paths``, ``scan_shift``, ``gatesim_bist``, ``drop_map``,
``drop_timing``, ``drop_clock``), and ``make sensitivity``'s check found
the committed ``flow/supply_sensitivity.csv`` current.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, SS unless named
     - Without drop
     - With drop at 1.25x
   * - flat setup between the levels (``scan_in[10]`` into ``u_pipe2``)
     - +9.2 ps
     - +0.2 ps
   * - flat setup inside the top
     - +33.5 ps
     - +3.1 ps
   * - flat setup inside the partitions
     - +97.8 ps
     - +62.6 ps
   * - flat hold, FF (``u_pipe3/upd_data[56]``)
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

Every mode (``func``, ``shift``, ``bist``) gives the same worst setup and
hold, except shift's setup, which has over 480 ps. The drop at 1.25 times
the virus power reaches 2.336% at worst (``u_pipe2/clkbuf_macros_3``; the
log prints 1.869% at the virus power itself), and the worst delay ratio
applied is 1.0680 at SS and 1.0748 at FF. The IR sum of both levels is
0.970% at the virus power and 1.212% at 1.25 times (``u_pipe2``, VSS).
Scan shift: 27 chains, 12,899 flops. Gate-level BIST: all 40 macros.

D5 had +3.2 ps inside the top with the drop; D6 has +3.1 ps. D5 ran before
``flow/supply_sensitivity.csv`` was regenerated from that build (ratios
moved by at most 0.0008); every other figure of D5 is repeated.

Release runs: L10 and L11
-------------------------

.. code-block:: text

    L10  SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    L11  SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ran on the same build, each into its own folder (07:00 to 07:05 and
07:05 to 07:35); ``lock`` and ``record`` passed in both (``record`` 19 of
19 at the top, against the ``runs/signoff.csv`` that S30 and S31 wrote).

Views
-----

``make views`` ended with exit code 0 at 07:56. It built every hand-off
view of both levels and read each back:

.. code-block:: text

    lpm_pipe      func slow setup 5.7 ps at u_l1_table.upd_index_q[9]_reg/D; fast hold 8.3 ps
                  shift and bist alike (shift setup 5656.2 ps)
                  lpm_pipe.lef and both models: 227 pins; slow model: latest output at 382.8 ps
                  lpm_pipe_pg.v: 7927 instances, each supply pin on its rail; GDS: 96 cells, 8 black boxes
    celaeno_lpm   4 lpm_pipe placed from its LEF view and timed by its slow and fast models
                  func slow setup -19.0 ps at scan_out[9]; fast hold 1.8 ps at u_pipe3/upd_data[56]
                  bist alike; shift slow setup 492.2 ps at ring_out_data[2]_reg/D
                  celaeno_lpm.lef and both models: 383 pins; slow model: latest output at 834.2 ps (scan_out[9])
                  celaeno_lpm_pg.v: 49870 instances, each supply pin on its rail; GDS: 178 cells, 40 black boxes

The read-back reports its figures and does not judge them. The partition's
equal S30's. The top's hold equals S31's, but its setup at ``scan_out[9]``
is 20.2 ps below S31's +1.2 ps on the same path (one endpoint below zero
in ``func`` and ``bist``; the next are ``scan_out[10]`` at +13.3 ps and
``scan_out[2]`` at +20.2 ps, then ``u_pipe2/scan_in[2]`` at +24.5 ps, as
in S31). Sessions on this build's views (not part of the flow) found
where:

.. code-block:: text

    arc core_clk -> u_pipe2/scan_out[1] (fall), slow model, read-back session:
      Pi model C2=0.62 Rpi=1.35 C1=10.19, Ceff=6.16; table 305.86 ps; with the 5% late derate 321.2 ps
    the same arc in S31's setup report: 301.0 ps
    flat timing (D6's netlists and SPEF), u_pipe2's own part of the path, pin to output282/Y: about 299 ps

Every other cell of the path has the same delay in the read-back and in
S31, the capture clock reaches the same arrival (1283.6 ps), and a
session with the slow corner alone gave the same arc. The arc of the
partition alone, on its own netlist and SPEF with the clock pin at 37 ps,
is 286.6 ps at 6.16 fF without derates and 301.0 ps with them, sign-off's
figure. The abstract that the top is built and signed off with
(``build/celaeno_lpm/abstract/lpm_pipe_slow.lib``) gives 286.6 ps there as
well, while the views' model gave 305.9 ps: every index of the views'
output tables lay at the abstract's delay for 10 fF more load (296.6 ps
at 1.44 fF against the abstract's 277.4 ps). The views are written in a
session that reads the level's constraints, whose ``set_load 10
[all_outputs]`` stays on the ports, and ``write_timing_model`` adds that
load to every index; the abstract is written without it. Written again
with ``set_load 0 [all_outputs]`` in a scratch session, the views' slow
model equalled the abstract to 0.0003 ps.

So the hand-off timing models of both levels from 0eb7a2b's ``make views``
make every output late by the delay of 10 fF: pessimistic for setup and
optimistic for hold at the level above. Release 1.0's views were written
by the same script. Commit 5e8bc26 writes the models with no output load.

Views of 5e8bc26 on the same build
----------------------------------

A clone of 5e8bc26 with a copy of this build's ``kit``, ``lpm_pipe`` and
``celaeno_lpm`` folders ran ``make views``; no stage of the flow ran again.

It ended with exit code 0 at 08:40. Against 0eb7a2b's views, only the four
Liberty models changed; the netlists, constraints, LEF, GDS and SPEF are
the same files (the SPEF but for its date line). The partition's new models
equal its abstract to 0.0003 ps. The read-backs:

.. code-block:: text

    lpm_pipe      func and bist: slow setup 5.7 ps, fast hold 8.3 ps (as before and as S30)
                  slow model: latest output at 354.1 ps (was 382.8); fast 192.9 ps (was 205.5)
    celaeno_lpm   func and bist: slow setup 1.2 ps at scan_out[9], fast hold 1.8 ps at u_pipe3/upd_data[56] (as S31)
                  shift: slow setup 492.2 ps, fast hold 1.8 ps
                  slow model: latest output at 817.9 ps (scan_out[9], was 834.2); fast 509.4 ps (was 519.0)

These are the hand-off views of release 1.1.

What was not run, and what stays open
-------------------------------------

- The views of 0eb7a2b's ``make views`` counted the 10 fF output load twice
  (above); the release's hand-off views are those of 5e8bc26 on the same
  build.
- No own check compares the views' timing models with the abstract or
  with sign-off; the read-back reports its slack without judging it, and
  the fault above was found by reading that report against S31.
- The margins are thin and come from one place: the scan wires between
  the south edge and ``u_pipe2`` (about 290 um) bound setup into the
  partition (+0.2 ps with the drop) and out of it (+1.2 ps in S31). A
  re-route can move them by a few ps. The next step is at the wire, a
  retiming flop or a shorter route, together with the partition's three
  hold buffers on each scan input (about 90 ps at SS).
- Mutant 92 stays a survivor at the top, proved equivalent at the ports.
- The figures through a macro rest on typical-only fakeram views with 10%
  derate, and IR and power on the specification's macro power figures.
