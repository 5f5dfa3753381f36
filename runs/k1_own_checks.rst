K1: the project's own checks on bad inputs
==========================================

Each of the project's own checks was run once on a bad input made for the
purpose, by its test under ``tests/scripts`` (``make script-tests``), on
commits af25b98 to bbea2b1. A test passes only when the check fails on its bad input. The
flat timing checks were tested on the partition alone and on the placed top
(without a top SPEF), since the routed top did not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Bad input
     - Result
   * - ``macro_power.py``
     - a partition macro at 3.4 mW on VDD; a top run with ``u_pipe2`` at
       20 mW against its run's 24.373 mW
     - both rejected
   * - ``ir_sum.py``
     - top maps with 16 mV at a copy's terminal and at a strap point
     - 2.487% and 2.508% against 2.4%, rejected
   * - ``layout_figures.py``
     - a 13.0 um L1 channel, 34.4% SLVT, 400 extra buffers, ``u_pipe0``
       moved 2 um west (12.8 um channels)
     - all rejected
   * - ``scan_shift.py``
     - an SI tied low, an SE tied low, a flop bypassed, a flop clocked from
       ``ctl_enable``, three chains joined (936 flops)
     - all rejected; the unchanged netlist passes
   * - ``virus_activity.py``
     - benches whose virus rows differ in four bits, or hold equal words
     - 4 of 8 address bits and 0 of 256 capture bits, rejected
   * - ``gatesim_bist.py``
     - macro models that flip one bit of all-ones words in partition 2's
       macro 5 and in bank 6
     - ``BIST_FAIL`` reads 0014, naming engines 2 and 4, rejected
   * - ``flat_timing.tcl``
     - the core period cut from 833 to 400 ps
     - -419.6 ps on the partition alone, rejected
   * - ``flat_clock.tcl``
     - half of the upper clock tree made of HB1xp67
     - insertion 393.5 ps and skew 240.9 ps on the partition, rejected
   * - ``bist_paths.tcl``
     - the BIST-active register renamed; a false path from it
     - missing register and 600 untimed endpoints, rejected

Run times: 2 s to 5 minutes each. The checks themselves ran on real
results too: on the partition's final netlist, scan shift passed with 4
chains of 312 flops (14 s) and the gate-level BIST passed on all 40 macros
with the top as RTL (3.9 minutes). On the placed top of commit 94a0605
with the partitions' final netlists, scan shift passed with 27 chains and
12,893 flops (5.6 minutes) and the gate-level BIST passed on all 40 macros
(13 minutes). The scan shift check also warns that the second stages of
the two reset synchronizers are on chains 22 and 26 there, which the
specification does not allow (see ``signoff/pending``).
