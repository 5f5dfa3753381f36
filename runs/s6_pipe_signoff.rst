S6: lpm_pipe whole sign-off on the frozen RTL
=============================================

S6 ran every check of ``signoff/lpm_pipe.toml`` on P5's database and the RTL
of commit ec2058b, with ``--record``, and renewed the partition's rows of
``runs/signoff.csv``. It replaces S3, whose bench predated the top's scan port
change.

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  bench        15 of 15 items passed
    figures: synth_cells=5449 die_area_um2=12480 cell_area_um2=1002.5 power_mw=24.611
             setup_slack_ns=0.004896 hold_slack_ns=0.00852 timed_endpoints=9706
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier run on the same database, S5 (commit c532a13's bench and the RTL
before ec2058b), failed ``gatesim`` on all 22 runs with seeds 2 and 3: the
spine's new check of the banks' BIST-active copies fired before the first
reset, because gate-level runs start every register at a random value. The
check now waits for eight reset cycles, and S6's gatesim passed.

Mutant survivors in the partition's own run: ``rtl/pipe_rob.sv:155``
(``rsp_miss_q`` stuck at 1 on retire) and ``rtl/pipe_ingress.sv:55``
(``accept`` inverted in ``rob_room``); the bar is met.
