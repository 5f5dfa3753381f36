S9: lpm_pipe's whole sign-off on the stronger bench
===================================================

S9 ran ``signoff run signoff/lpm_pipe.toml --record -j 3`` on commit
8241bc8 (the bench of commit b66a436) and P6's database (the partition's flow inputs have not
changed since commit 33c63c6, so the flow rebuilt nothing). The bench now
checks that a pipe's result outputs hold between results and that no pipe
has more than 32 lookups in flight, and the ``conflicts`` run has a phase
that fills pipe 2's reorder buffer (32 lookups in flight, printed by the
run). It took 23 minutes on 3 cores:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 827 s
    PASS  slack        54 of 54 items passed, 641 s
    PASS  drc          3 of 3 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1372 s
    figures: synth_cells=5449 die_area_um2=12480 cell_area_um2=1002.5 power_mw=24.611
             setup_slack_ns=0.004896 hold_slack_ns=0.00852 timed_endpoints=9706
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every drawn mutant is now caught, S7's two survivors among them:

.. code-block:: text

    1,all,caught,test=latency,"rtl/pipe_rob.sv:155: u_rob.rsp_miss_q stuck at 1 in 'if (retire) begin', ..."
    93,control,caught,test=conflicts,"rtl/pipe_ingress.sv:55: u_ingress.accept inverted in '!accept', ..."

Applied by hand to a copy of the RTL, the first (``rsp_miss_q`` loaded in
every cycle) fails ``smoke`` on the held result outputs, and the second
fails ``conflicts`` with 33 lookups in flight. Mutant 29
(``rtl/pipe_rob.sv:93``) hangs the ``bist`` run, which counts as caught.
The figures written to runs/signoff.csv equal S7's.
