P7, S10, P8, S11: the partition rebuilt from an empty folder
============================================================

P7 built ``lpm_pipe`` from an empty build folder with ``make lpm_pipe-route``
on commit a8d8c14 (the partition's flow inputs equal commit 33c63c6's), at 6
threads, in 15 minutes: placement 35 s, tree 31 s, route 463 s, ECO 300 s.

.. code-block:: text

    lpm_pipe: routing
      slow corner setup WNS 10.6 ps, TNS 0.0 ps
      fast corner hold WNS 0.4 ps, TNS 0.0 ps
      routing violations 0
    lpm_pipe: timing ECO
      [INFO FLW-0030] timing ECO: 1 new or resized cells
    lpm_pipe: fill, final views and GDS
      placed cells 7090, cell area 1002.4 um2, taps 21.1 um2, macros 5617.9 um2, core 12480.3 um2
      utilization 53.2%, SLVT 1.6% of cells
      slow corner setup WNS 4.7 ps, TNS 0.0 ps
      fast corner hold WNS 8.6 ps, TNS 0.0 ps

S10: sign-off fails on slew
---------------------------

S10 (``signoff run signoff/lpm_pipe.toml --record -j 3``, 8 minutes) passed
every check but one:

.. code-block:: text

    FAIL  electrical   10 of 19 items passed, 229 s
            fail slew/func/SS: 59 pins over; worst _7199_/A2 0.3869 ns (at most 0.32), _7143_/B1 0.3867 ns (at most 0.32)
            fail slew/func/FF: 59 pins over; worst _7199_/A2 0.4052 ns (at most 0.32), _7143_/B1 0.4051 ns (at most 0.32)
    SIGNOFF FAIL lpm_pipe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pins are the select inputs of the reorder buffer's read multiplexers.
Most lie on one net, ``net1769``, which the placement stage's buffering
gave to a BUFx10 with 96 loads; on P7's extracted routes it carries 28.2 fF
of wire and 32.2 to 51.7 fF of pins. The flow's own timing on
``6_final.spef`` reads the same misses (up to 405 ps at FF), but the flow
repaired slew only on the estimates before routing, which read this net
under its limit, and its final report did not count slew. S9 had found no
slew miss on P6's database, which this rebuild does not repeat exactly.

Fix and P8
----------

Commit acc4ebe gives the ECO stage a ``repair_design`` on the extracted
routes, with 10% margin on slew and load, ahead of its timing repair, and
the final report a count of slew and load misses. P8 reran the partition
from its ECO stage:

.. code-block:: text

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO FLW-0030] timing ECO: 2 new or resized cells
    placed cells 7091, cell area 1002.8 um2, taps 21.1 um2, macros 5617.9 um2, core 12480.3 um2
    slow corner setup WNS 4.7 ps, TNS 0.0 ps
    fast corner hold WNS 8.6 ps, TNS 0.0 ps
    detailed route: 0 violations
    slew limit missed at 0 pins, load limit at 0 pins

S11: sign-off passes
--------------------

S11 ran the same command on P8 (9 minutes on 3 cores) and wrote
runs/signoff.csv:

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 165 s
    PASS  slack        54 of 54 items passed, 165 s
    PASS  bench        15 of 15 items passed, 367 s
    PASS  ir           2 of 2 items passed, 396 s
    PASS  drc          3 of 3 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 526 s
    figures: synth_cells=5449 die_area_um2=12480 cell_area_um2=1002.8 power_mw=24.613
             setup_slack_ns=0.004547 hold_slack_ns=0.008558 timed_endpoints=9706
    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
