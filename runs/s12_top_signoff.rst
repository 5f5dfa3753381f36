S12, L2, L3: both levels' sign-off and release runs on run R8, and the own checks
=================================================================================

S12 ran ``signoff run signoff/celaeno_lpm.toml --record -j 8`` on run R8's
database and the partition's run P8 (whose recorded sign-off is S11), on
commit d4e82be, whose flow inputs equal those of R8 (commit e58ced2). It
took 33 minutes, beside the top's release run L3 on 5 cores and the
partition's release run L2 on 3:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 962 s
    PASS  slack        54 of 54 items passed, 966 s
    PASS  ir           2 of 2 items passed, 1423 s
    PASS  clocks       24 of 24 items passed, 1478 s
    PASS  routing      6 of 6 items passed, 1809 s
    PASS  drc          3 of 3 items passed, 1989 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=25246 die_area_um2=1.2112e+05 cell_area_um2=5477 wire_length_um=4.2907e+05
             power_mw=187.02 setup_slack_ns=0.015108 hold_slack_ns=0.001857 timed_endpoints=57597
    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items that the documents quote:

.. code-block:: text

    slack setup/func/SS    0.015108 ns (at least 0), p1_req_valid to u_pipe1/pipe_req_valid
    slack hold/func/FF     0.001857 ns (at least 0), p3_req_valid to u_pipe3/pipe_req_valid
    ir drop/VSS            1.0246 % (at most 2), 7.17 mV at clkbranch_u_pipe3_0 (344.412, 343.98)
    ir drop/VDD            1.0197 % (at most 2), 7.14 mV at clkbuf_leaf_76_core_clk (187.866, 125.01)
    clocks slew/func/TT    42.007 ps (at most 60), 0 of 7933 pins over
    power total            187 mW on the run test=virus, mode func, corner TT
    mutants all            100 % (at least 85), 30 of 30 caught
    mutants control        95 % (at least 70), 19 of 20 caught
    coverage lines         100 % (at least 90), 798 of 798 covered
    coverage branches      99.682 % (at least 90), 313 of 314 covered; not rtl/spine_req_fifo.sv:99 (else)

The control mutant that survives at the top is number 92,
``rtl/lpm_bist.sv:74``: ``bist_active_q`` stuck at 1 in the term that ends a
BIST run, in ``u_pipe3``. An engine so changed reports done in every idle
cycle. The partition's bench catches it (S11: 20 of 20); the top's bench
does not, and no test was added for it. By reading ``ctl_sequencer.sv`` and
``ctl_registers.sv`` (not by a run): the sequencer then counts that engine
done from the first cycles of a run, and records its stale result, but the
five engines run the same March C- over 256 addresses from one start, so
the real result should arrive while the run is still open and overwrite
it, leaving nothing different at the top's ports.
Such a mutant may be equivalent at the top; that was not proved.

The release runs, on commit e58ced2 (L2) and d4e82be (L3):

.. code-block:: text

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

``make checks`` on S12 and S11 (``scripts/checks.sh``):

.. code-block:: text

    PASS macro_power        every macro at its figure
    PASS ir_drop_sum        u_pipe2 VDD 1.078% of 0.7 V (at most 2.4%), 1.347% at 1.25x virus power
    PASS virus_activity     every bank read toggles its address and capture flops
    PASS layout_pipe        utilization 53.22%, SLVT 1.55%, widest channel 10.003 um
    PASS layout_top         widest channel 10.824 um
    FAIL flat_timing        hold -5.0 ps at FF between the levels (46 of 3,004 endpoints); setup +0.9 ps at SS
    PASS flat_clock         skew 89.1 ps SS, 80.6 ps FF (limit 100); insertion 460.2 ps SS, 312.3 ps FF (limit 595)
    PASS bist_active_paths  every BIST-active register timed; setup +396.1 ps, hold +16.9 ps at FF
    PASS scan_shift         27 chains, 12,899 flops
    PASS gatesim_bist       32 fakeram_256x64 and 8 fakeram7_256x256 through March C-

Flat timing reads both levels' netlists with each copy's sign-off SPEF.
Inside each level every path passes in every mode. Between the levels 45 of
the 46 hold misses run from ``u_control``'s fan-out registers for
``u_pipe3`` into that partition's L1 update registers
(``upd_data[46]`` worst, -5.0 ps), and one from ``p3_req_valid`` into
``u_pipe3/lookup_valid_reg`` (-2.9 ps). The worst setup between the levels is
+0.9 ps (``p1_req_valid`` into ``u_pipe1/ctl_idle_reg``).

Two measured causes:

- The partition's models read an input's hold better than flat timing.
  ``write_timing_model`` leaves out the derates: written again with the
  partition's 5% (10% on the fakeram view), the 150 inputs' hold values at
  FF rose by up to 7.9 ps and their setup values by up to 11.3 ps (SS model:
  14.3 and 20.6 ps). Written with a 20 ps slew on the clock pin in place of
  none, every hold value rose by 4.4 ps and every setup value fell by
  4.5 ps; the top's branches reach the pins with 23.1 ps at FF. Both
  experiments were run on P8's database into a scratch folder; the flow's
  models were not changed, since that reruns the top from its abstract.
- The top's tree is faster on its routes than on the placement estimate
  that the tree stage balanced it on: the top's registers average 257.5 ps
  at FF and 412.8 ps at SS on the routes, against 296.6 and 473.2 ps at C7,
  while the partitions' registers moved by under 10 ps. Flat at FF, u_pipe1's
  registers are clocked at 284.8 to 301.1 ps and u_pipe3's at 296.0 to
  312.3 ps, about 40 ps after the top's. R6 showed the same offset before
  the tree was built without double spacing; that change removed part of it.

The two together explain the misses: on the models these endpoints have
+1.9 to about +12 ps at FF, and flat timing reads them about 10 ps lower
(``upd_data[62]``: +9.2 ps on the models after its Vt swap, -1.8 ps flat).
The fix is to write the models with the derates and the clock slew, and to
balance the tree on routed figures (or on the estimate with the offset that
R8 measured), which reruns the top from its abstract; ``signoff/pending``
keeps the row with these figures.
