S8: celaeno_lpm whole sign-off on the rebuilt top, and the own checks
=====================================================================

S8 ran every check of ``signoff/celaeno_lpm.toml`` with ``--record`` on run
R6's database (commit 122cfc8, one build from an empty folder with the
partition of run P6), on 12 cores. It took about an hour.

.. code-block:: text

    PASS  drc, lvs, ir, power, grid, parasitics, corners, placement, macros, gatesim, bench,
          mutants, coverage, equiv, rtl, design, structure, size, sdc, constrained, exceptions, goals
    OPEN  slack        51 of 54 items passed
          fail hold/func/FF: -0.003174 ns (at least 0), scan_in[5] to u_pipe1/scan_in[1]; 6 of 19002 endpoints miss
    FAIL  crossings, electrical, clocks, routing, levels, record: only 'nothing fails under the pending row ...: remove the row'
    figures: synth_cells=25246 die_area_um2=1.2112e+05 cell_area_um2=5419.7 wire_length_um=4.265e+05 power_mw=187
             setup_slack_ns=0.004557 hold_slack_ns=-0.003174 timed_endpoints=57597
    SIGNOFF FAIL celaeno_lpm (not signed off): 23 passed; failed: crossings, routing, clocks, electrical, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

The misses:

- ``slack``: hold at FF in every mode, 6 of 19,002 endpoints, worst
  -3.2 ps (``scan_in[5]`` to ``u_pipe1/scan_in[1]``), 10.7 ps in all. All
  six are inputs of the southern partitions. Setup passes. The flow's own
  final timing (R6) had read -3.5 ps on the same endpoints. The partitions
  are timed by their Liberty views here, not flat.
- ``crossings``, ``electrical``, ``clocks``, ``routing``, ``levels`` and
  ``record`` failed only on their pending rows, under which nothing failed
  any more: the crossings with the names of commit 88e2455, the scan-enable
  slew at the split gates and the clock slew at the capture gates (commit
  a0b3c80), routing with the bank gaps (no violation), the levels against
  the partition's run S7, and the record, which S8 wrote
  (``runs/signoff.csv``). The rows were removed after the run, so the same
  database now reads SIGNOFF OPEN, with only ``slack`` open.

Other figures: power 187.0 mW at TT on the virus window (162.9 mW of it in
the macros and the partitions' own runs), static IR drop 0.983% on VDD and
1.014% on VSS (limit 2.0%).

The project's own checks on the same run:

.. code-block:: text

    PASS virus_activity     every bank read toggles its address and capture flops
    PASS layout_top         widest channel 10.824 um, layout figures met
    PASS scan_shift         27 chains, 12,899 flops; both reset synchronizers' stages off the chains
    PASS gatesim_bist       32 fakeram_256x64 and 8 fakeram7_256x256 through March C-
    PASS ir_drop_sum        u_pipe2 VSS 1.076% of 0.7 V (at most 2.4%), 1.345% at 1.25x
    PASS bist_active_paths  every BIST-active register timed; setup +396.9 ps, hold +22.3 ps at FF
    FAIL flat_timing        between levels: hold -11.9 ps at FF (128 of 3,008 endpoints), setup -26.1 ps at SS (3)
    FAIL flat_clock         skew 140.3 ps SS, 105.2 ps FF (limit 100); insertion 472.3 ps SS (limit 595)
    PASS macro_power        every macro at its figure (run again once S8 had written its report)

Flat timing reads both levels' netlists with each copy's SPEF. Inside each
level every path passes; between the levels the southern partitions'
inputs miss hold, and three pipe inputs of ``u_pipe3`` miss setup behind
the ECO's LVT buffer, which the partition's model had passed with +2.5 ps.
Flat clock timing shows why: the southern partitions' registers are
clocked at 298 to 314 ps at FF, against 214 to 254 ps for the top's own
registers and 219 to 258 ps for the northern partitions'. The southern
branches (six BUFx12 over about 500 um from the northeast corner) are the
one cause under the sign-off hold miss, the flat misses and the flat skew.
Closing it means a faster or shorter branch to the southern partitions, or
a top tree balanced to them, and reruns the top from its tree.

``make celaeno_lpm-views`` built and read back every view of the top on the
same database:

.. code-block:: text

    func slow setup 4.4 ps at u_pipe3/pipe_req_valid
    func fast hold -3.5 ps at u_pipe1/scan_in[1]
    shift fast hold -3.0 ps at u_pipe1/scan_in[1]
    celaeno_lpm.lef and both models: 383 pins, u_celaeno_lpm placed in a 348.03 x 348.03 um outline
    celaeno_lpm_pg.v: 46354 instances, 92708 supply pins, each on its rail
    celaeno_lpm.gds: 165 cells in a 348.03 x 348.03 um outline, black boxes 8 fakeram7_256x256, 32 fakeram_256x64
