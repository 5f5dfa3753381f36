L1: lpm_pipe release run
========================

L1 ran ``signoff run signoff/lpm_pipe.toml --release`` on run P6's database
(commit 33c63c6, whose partition inputs are unchanged since), beside the
top's flow, into a folder of its own (``-j 3``). Under the release bars the
``record`` check compares the run's figures with ``runs/signoff.csv`` as
written by S7, and all 18 agreed.

.. code-block:: text

    PASS  record       18 of 18 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make lpm_pipe-views`` then built the partition's hand-off views from the
same database and read each one back:

.. code-block:: text

    func slow setup 4.8 ps at u_l1_table.upd_all_q_reg/D
    func fast hold 8.5 ps at u_rob.g_slot[21].hop_q[4]_reg/SI
    shift slow setup 5641.6 ps at ctl_idle_reg/D
    shift fast hold 8.5 ps at u_rob.g_slot[21].hop_q[4]_reg/SI
    bist slow setup 4.8 ps at u_l1_table.upd_all_q_reg/D
    bist fast hold 8.5 ps at u_rob.g_slot[21].hop_q[4]_reg/SI
    lpm_pipe.lef and both models: 227 pins, u_lpm_pipe placed in a 86.886 x 143.64 um outline
    slow model: latest output at 356.8 ps (pipe_rsp_valid)
    fast model: latest output at 190.5 ps (pipe_rsp_valid)
    lpm_pipe_pg.v: 7823 instances, 15646 supply pins, each on its rail
    lpm_pipe.gds: 98 cells in a 86.886 x 143.64 um outline, black boxes 8 fakeram_256x64
