S4: first whole sign-off run of the top
=======================================

S4 is ``signoff run signoff/celaeno_lpm.toml`` on the routed top of run R1
(``build/signoff/celaeno_lpm``, 14 cores), with the partition's run S3 as
its ``levels`` reference, followed by the project's own checks
(``scripts/checks.sh``) on its netlist and parasitics. The configuration was
that of commit d55d813.

The run took 59 minutes and failed::

    SIGNOFF FAIL celaeno_lpm (not signed off): 23 passed; failed: crossings, routing, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
    power_mw=185.95 setup_slack_ns=-0.046318 hold_slack_ns=-0.004755 timed_endpoints=57557 synth_cells=23114

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Verdict
     - Figure and cause
   * - lock, size, structure, design, bench, equiv, coverage, rtl, mutants, placement
     - pass
     - equivalence of the synthesized and final netlists, 26 of 30 mutants, 100% of lines
   * - gatesim
     - pass
     - 22 of 22 items: the bench on the final top netlist with the partitions as RTL
   * - crossings
     - fail
     - the write pointers' Gray registers now carry the synchronizer input's name; with the names of commit 88e2455 the check passes alone (8 of 8)
   * - slack
     - fail
     - setup -46.3 ps at SS in func (14 endpoints), hold -4.8 ps at FF (5 endpoints)
   * - electrical
     - fail
     - 15 ``scan_en`` pins at 0.345 ns of slew against 0.32 ns, at the split write-data gates
   * - clocks
     - fail
     - clock slew up to 149 ps at TT against 60 ps at 131 of 7,925 pins, at split capture gates
   * - power, grid, parasitics, corners, lvs, macros, sdc, constrained, exceptions
     - pass
     - each partition counts at its run's 24.37 mW
   * - ir
     - pass
     - 1.19% on VDD (8.32 mV) and VSS (8.36 mV) against 2.0%
   * - drc
     - pass
     - 245 of the die's 1,225 windows, the banks as black boxes
   * - routing
     - fail
     - the 6 M4 spacing violations of R1, at the abutted banks
   * - levels
     - fail
     - S3 predates the scan port change of commit 94a0605 in the top's RTL, which the partition's bench reads
   * - record
     - fail
     - ``runs/signoff.csv`` has no row of the top yet

The project's own checks on S4 (``scripts/checks.sh``, logs in
``build/checks``):

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Verdict
     - Figure
   * - ``flat_clock``
     - pass
     - insertion 433.7 ps at SS and 287.3 ps at FF, skew 75.3 and 56.3 ps,
       40 of 40 macros reached
   * - ``flat_timing``
     - fail
     - the two misses of ``slack`` above, nothing else
   * - ``bist_active_paths``
     - fail
     - five registers found, none untimed, -46.3 ps on the path above
   * - ``macro_power``
     - pass
     - every bank at 8.0000 mW, every partition at its run's 24.3731 mW
   * - ``ir_drop_sum``
     - pass
     - 1.107% at worst (``u_pipe2``, VDD), 1.384% at 1.25 times
   * - ``scan_shift``
     - pass
     - 27 chains, 12,893 flops, longest 722 (8 minutes); warns that both
       reset synchronizers' second stages are on chains 22 and 26
   * - ``gatesim_bist``
     - pass
     - all 40 macros through March C-, bench passes (21 minutes)
   * - ``layout_pipe``, ``layout_top``
     - pass
     - utilization 52.89%, SLVT 1.51% and 4.41%, widest channel 10.8 um

Flat timing over both levels (``scripts/flat_sta.sh flat_timing``, each
copy's SPEF from S3) agreed with sign-off's own timing of the top to the
ps: the worst setup path and the worst hold path are top-level paths, and
inside the partitions and between the levels every mode and corner has
positive slack.

.. code-block:: text

    setup_func_SS_top_wns_ps -46.3 (14 of 16008 endpoints failing) bist_active_reg/QN -> u_spine.g_bank[0].u_bank.u_sram.u_macro/wd_in[99]
    setup_func_SS_partitions_wns_ps 97.4 (0 of 12020 endpoints failing)
    setup_func_SS_between_levels_wns_ps 27.2 (0 of 3252 endpoints failing) p0_req_valid -> u_pipe0/ctl_idle_reg/D
    hold_func_FF_top_wns_ps -4.8 (5 of 16155 endpoints failing) u_control.g_fanout[0].u_fanout.upd_data[32]_reg/QN -> u_spine.g_bank[1].u_bank.captured_word[182]_reg/SI
    hold_func_FF_partitions_wns_ps 3.7 (0 of 12030 endpoints failing)
    hold_func_FF_between_levels_wns_ps 7.7 (0 of 3005 endpoints failing)
    core_clk_SS_insertion_ps 433.7 (limit 595)   core_clk_SS_skew_ps 75.3 (limit 100)
    core_clk_FF_insertion_ps 287.3 (limit 595)   core_clk_FF_skew_ps 56.3 (limit 100)

The setup miss is the path that review row DR-6 asked to keep timed: the
BIST-active register at the south end of the spine drives the write data of
bank 0 at the north end in one cycle. The hold misses are scan paths from the
control's fan-out registers into bank 1's capture chain, 5 ps short after
the route. Both are for the next pass, the first by a register stage or a
multicycle path with its assertion, the second by a hold ECO on the routed
database.
