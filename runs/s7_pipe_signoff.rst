P6, S7: lpm_pipe from an empty build folder, and its whole sign-off
===================================================================

The machine that held runs P5 and S6 was replaced, with its build folder.
P6 ran the partition from synthesis to GDS on an empty folder, on commit
33c63c6, whose flow differs from P5's only in the top's settings (the
partition leaves ``REPAIR_MAX_WIRE_UM`` unset and keeps 6 threads). It gave
P5's figures exactly:

.. code-block:: text

    placed cells 7091, cell area 1002.5 um2, taps 21.1 um2, macros 5617.9 um2, core 12480.3 um2
    utilization 53.2%, SLVT 1.6% of cells
    slow corner setup WNS 4.8 ps, TNS 0.0 ps
    fast corner hold WNS 8.5 ps, TNS 0.0 ps
    detailed route: 0 violations
    core_clk slow registers: 1248 clock pins, latency 165.1 to 189.4 ps, mean 173.9 ps, skew 24.3 ps

Routing took 22 minutes and the ECO stage about 20 on 6 threads.

S7 ran every check of ``signoff/lpm_pipe.toml`` on P6 with ``--record``
(``-j 3``, beside the top's flow). Its figures equal S6's, so
``runs/signoff.csv`` did not change:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=5449 die_area_um2=12480 cell_area_um2=1002.5 power_mw=24.611
             setup_slack_ns=0.004896 hold_slack_ns=0.00852 timed_endpoints=9706
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutant survivors, as in S6: ``rtl/pipe_rob.sv:155`` (``u_rob.rsp_miss_q``
stuck at 1 on retire) and ``rtl/pipe_ingress.sv:55`` (``accept`` inverted in
``rob_room``). The DRC deck ran on 36 of the die's 135 windows, which is the
tool's sampling.
