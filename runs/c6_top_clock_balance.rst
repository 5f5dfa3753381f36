C6, R7: the top's tree balanced to the southern partitions
==========================================================

Diagnosis on run R6
-------------------

R6 met every figure but hold at FF on the southern partitions' inputs, and
the own flat checks missed skew (140.3 ps at SS against 100) and hold
between the levels. A scratch session read R6's final database twice, once
on the placement estimate that the tree stage balances on and once on the
extracted parasitics, and printed every branch buffer's arrival and the mean
arrival at the top's registers (slow, fast, in ps):

.. code-block:: text

    figure                          estimate          extraction
    top registers, mean             435.6  272.4      364.9  228.4
    u_pipe1 last branch buffer      304.2  203.1      298.7  209.4
    u_pipe0 last branch buffer      249.9  161.1      204.4  132.9

The branches' wires read within 2 to 5 ps of extraction: a branch net of
87 um carries 14.9 fF in the estimate and 15.2 fF extracted. The top's tree
read 71 ps slower in the estimate, and most of that lies on the trunk from
the port to the tree's root, whose nets the tree builder had given double
spacing (16 nets under its rules CTS_NDR_0 to CTS_NDR_3). The clock path of
one register shows it stage by stage:

.. code-block:: text

    stage                        load (fF) estimate/extraction   arrival at SS (ps)
    core_clk (in)                 8.6 /  5.0                       30.2 /  18.2
    wire10272/Y (BUFx6f)         22.5 / 10.4                       60.0 /  39.7
    wire10271/Y (BUFx6f)          8.6 /  5.3                      108.9 /  70.8
    clkbuf_regs_0_/Y (BUFx12)     1.1 /  0.9                      206.2 / 150.8
    clkbuf_leaf_1_.../Y (BUFx8)   5.3 /  5.0                      414.9 / 344.2

The estimate knows no spacing rule, so it gave those nets single-spaced
capacitance. The branches were balanced against that reading, and once
routed the southern partitions' registers came 114 ps after the top's at
SS and 83 ps at FF. Even on the estimate, the southern branches (six
BUFx12 over 430 um) were 55 ps late, since the branch rule could only delay
a branch, never the top's tree.

Fix
---

- ``flow/celaeno_lpm/cts.tcl``: the tree is built with ``-apply_ndr none``,
  so that the estimate reads the trunk as it will be routed.
- ``flow/celaeno_lpm/clock_branches.tcl``: ``balance_branches`` delays the
  top's tree as well as the branches. Each round adds a delay buffer
  (BUFx4, LVT) at the root of the top's tree when its registers come early,
  and one at the start of each branch whose partition's registers come
  early, judged on the mean of both corners. A buffer goes in only where its
  group is short by more than half a buffer's delay; the target is the
  latest group that has no buffer yet. A first version that aimed at the
  latest group of all ratcheted the groups past each other twenty ps at a
  time and was stopped at round 12.

C6: the tree
------------

C6 built the tree on commit 4dbe2c8, from T8's placement, in
the same 23 minutes:

.. code-block:: text

    [INFO FLW-0025] balance round 0 (mean of corners, target 401.5 ps): top registers 354.0 ps, partition registers 332.7 401.5 331.9 400.7 ps
    [INFO FLW-0025] balance round 1 (mean of corners, target 380.1 ps): top registers 365.1 ps, partition registers 332.0 380.1 331.1 379.2 ps
    [INFO FLW-0025] balance round 2 (mean of corners, target 380.8 ps): top registers 385.2 ps, partition registers 352.1 380.8 351.3 380.0 ps
    [INFO FLW-0025] balance round 3 (mean of corners, target 380.9 ps): top registers 385.2 ps, partition registers 371.7 380.9 370.8 380.1 ps
    [INFO FLW-0022] 2 delay buffers at the top tree's root, 6 on the partition branches, 20.2 ps each

The first buffer at the root took the tree's load off the port, so every
branch came 21 ps earlier in round 1.

.. code-block:: text

    slow: top registers mean 473.3 ps, partition registers 173.9 ps behind their pin
      u_pipe0 pin 283.1 ps, its registers' mean 457.0 ps
      u_pipe1 pin 288.0 ps, its registers' mean 461.9 ps
    fast: top registers mean 296.7 ps, partition registers 96.3 ps behind their pin
      u_pipe0 pin 190.6 ps, its registers' mean 286.9 ps
      u_pipe1 pin 203.7 ps, its registers' mean 300.0 ps
    core_clk slow registers: 7238 clock pins, latency 448.4 to 509.4 ps, mean 473.3 ps, skew 61.0 ps
    placed cells 30216, cell area 5251.0 um2, utilization 64.7%, SLVT 4.3% of cells
    slow corner setup WNS 13.9 ps, TNS 0.0 ps
    slow corner hold WNS 7.5 ps, TNS 0.0 ps
    fast corner hold WNS 4.8 ps, TNS 0.0 ps

(u_pipe2 and u_pipe3 read within 0.5 ps of u_pipe0 and u_pipe1.) On the
estimate the groups now lie within 16 ps of each other at SS and 13 ps at
FF, against 55 ps at C5. Hold repair after the tree added 1,541 buffers
(C5: 1,670).

R7: route and timing ECO on tree C6
-----------------------------------

R7 routed C6's database on commit 4dbe2c8. Global route ended without
overflow in 3 minutes. Before repair the flow's timing read -22.1 ps of
setup, on a path that only the flow's constraints hold: ``scan_en`` into the
``ring_clk`` domain's clock gate under the flow's ``set_max_delay`` from
``core_clk`` to ``ring_clk``; the sign-off modes hold ``scan_en`` by case
analysis and do not time it. After repair setup read +6.0 ps, with 1,132 hold
buffers. Detailed route ended with 0 violations after 5 passes (46 minutes).

On the extracted routes (report ``6_3_eco_before``) setup read +18.6 ps at
SS, and hold -30.1 ps at FF (TNS -1,266.8 ps) on 435 endpoints, all
``pipe_req_addr`` and ``pipe_req_tag`` inputs of ``u_pipe1`` and
``u_pipe3``: on the routes, the southern partitions' registers are still
clocked after the top's at FF. The ECO's repair added 126 hold buffers and
resized others, 547 new or resized cells in all; its second pass and the
buffers by name then found nothing left on the ECO's parasitics.

Its detailed route did not end:

.. code-block:: text

    [ERROR DRT-1231] Pin u_spine.g_bank\[5\].u_bank.captured_suffix\[17\]_reg/SE does not have access point

The pin is a scan flop's, on a net that the ECO had not touched. A second
attempt, with the wires of the 998 cells beside new or resized ones
destroyed as well (2,190 nets), stopped on the same pin, and a third, in
the same session with that cell's nets destroyed, on
``cmd_l1_data[16]_reg/SE``. The route of the whole top from new guides, in
the route stage, never met the error (runs R4, R7). The ECO stage
(``flow/celaeno_lpm/eco.tcl``) therefore now routes the whole top again
after the repair: it destroys every signal wire, clears the access points
that the first route stored, makes new guides with a whole global route,
pads each new or resized cell by one site, and retries a route that still
stops on DRT-1231 with the named cell's nets destroyed. The ECO keeps
12 ps of hold at FF in place of 8, since the route after the ECO moved these
inputs by up to 11 ps in runs R4 to R6. R7 was cut off before that
version's route ended, and its build folder was lost; the top was built
again from an empty folder (run R8).
