S3: lpm_pipe signed off
=======================

S3 is a whole run of ``signoff run signoff/lpm_pipe.toml --record`` on the
routed partition of S2, unchanged (commit ad92202). The first attempt
wrote ``runs/signoff.csv`` and failed only ``record``, because the pending
row for ``record`` no longer had anything under it. With the row removed,
the second run passed::

    SIGNOFF PASS lpm_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    power_mw=24.373 setup_slack_ns=0.012126 hold_slack_ns=0.001861 synth_cells=5437 cell_area_um2=962.18

It took 16.5 minutes on 4 cores (``build/signoff/lpm_pipe``). The
top's ``levels`` check reads this run. The partition's hold slack at the
fast corner is still 1.9 ps, and flat timing can read a few ps worse inside
a partition than its own run does, so flat hold is the figure to watch.
