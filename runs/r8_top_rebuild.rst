T9, C7, R8: the top rebuilt from an empty folder
================================================

The top was built again from an empty build folder with
``make celaeno_lpm-route`` on the partition of run P8, at 12 threads. The
flow's inputs are those of commit e58ced2: the tree of C6, the ECO stage
that routes the whole top again (commit 424cfaf), keeps 12 ps of hold
(e285bbf) and repairs slew (acc4ebe), and the final stage's Vt swaps
(b2afe4a, 948c4ca, e58ced2). Synthesis to the end of the ECO took 73 minutes; the
final stage 6.

T9, C7: placement and tree
--------------------------

.. code-block:: text

    celaeno_lpm: placement
      4_place: 246 s
      placed cells 27264, cell area 4861.4 um2, taps 403.7 um2, macros 72265.2 um2, core 120374.3 um2
      slow corner setup WNS 13.8 ps, TNS 0.0 ps
      fast corner hold WNS 1.7 ps, TNS 0.0 ps
    celaeno_lpm: clock tree
      5_cts: 835 s
    [INFO FLW-0025] balance round 3 (mean of corners, target 381.2 ps): top registers 385.2 ps, partition registers 372.0 381.2 371.1 380.4 ps
    [INFO FLW-0022] 2 delay buffers at the top tree's root, 6 on the partition branches, 20.2 ps each
      placed cells 30259, cell area 5256.0 um2, taps 403.7 um2, macros 72265.2 um2, core 120374.3 um2
      slow corner setup WNS 8.2 ps, TNS 0.0 ps
      slow corner hold WNS 7.4 ps, TNS 0.0 ps
      fast corner hold WNS 4.8 ps, TNS 0.0 ps

The balance rounds repeat C6's within 0.4 ps. On the estimate the top's
registers average 473.2 ps at SS and 296.6 ps at FF, the northern
partitions' 457.4 and 287.1 ps, the southern partitions' 462.3 and
300.2 ps.

R8: route, ECO and final
------------------------

Global route: no overflow, 490,640 um, 1.5 minutes. As in R7, the timing
before repair read -29.2 ps on the flow constraints' ``scan_en`` path into
the ``ring_clk`` clock gate, which no sign-off mode times. Repair added 8
buffers on 3 slew misses and 1,186 hold buffers. Detailed route: 0
violations after 7 passes, 8 minutes 52 seconds.

On the extracted routes (report ``6_3_eco_before``):

.. code-block:: text

    placed cells 31517, cell area 5353.3 um2
    slow corner setup WNS -1.9 ps, TNS -8.3 ps
    slow corner hold WNS -6.4 ps, TNS -6.4 ps
    fast corner hold WNS -24.9 ps, TNS -796.0 ps

The ECO buffered 3 slew misses, swapped 28 cells' Vt for setup, and added
1,688 hold buffers for the 1,545 endpoints under its 12 ps margin at FF. It
reached the margin everywhere but at ``u_pipe3/pipe_req_valid`` (+8.3 ps),
whose setup at SS left no more room (``RSZ-0064``). It then destroyed the
wires of all 32,114 routed nets, cleared their access points, routed the
top globally again (497,417 um) and in detail: 0 violations after 7 passes,
8 minutes 43 seconds, with no DRT-1231.

The route moved hold at FF again: the final stage read -0.0 ps at
``p3_req_valid`` into ``u_pipe3/pipe_req_valid`` and +2.4 to +5 ps on 23
more inputs of ``u_pipe3``. The path shows why that input is tight: the
port's external delay follows the top's registers' clock (239.6 ps at FF),
the partition's pin gets its clock at 227.3 ps with a slew of 23.1 ps, and
the model asks for 40.4 ps of hold there; three buffers of 36 ps fill the
window, and setup at SS through them had 24 ps left.

The final stage now mends such endpoints by Vt swaps on the extracted
routes (``flow/celaeno_lpm/hold_swap.tcl``): 26 swaps, 22 of them launching
registers of ``u_control``'s fan-out to ``u_pipe3`` (LVT to RVT, +7 ps
each), the rest buffers on the port paths:

.. code-block:: text

    [INFO FLW-0041] hold swap input541 BUFx12f_ASAP7_75t_SL -> BUFx12f_ASAP7_75t_L: hold at u_pipe3/pipe_req_valid -0.0 -> 0.5 ps, setup through it 24.0 ps
    [INFO FLW-0041] hold swap u_control.g_fanout[3].u_fanout.upd_data[62]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R: hold at u_pipe3/upd_data[62] 2.4 -> 9.2 ps, setup through it 550.5 ps
    [INFO FLW-0041] hold swap input541 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R: hold at u_pipe3/pipe_req_valid 0.5 -> 1.9 ps, setup through it 18.1 ps
    [INFO FLW-0042] 26 hold swaps; hold at FF 1.9 ps, setup at SS 15.2 ps

The first version of the swap script read setup in the first path group
only (the flow constraints' ``scan_en`` delay, +83.7 ps), not the worst of
all groups; corrected in commit e58ced2, it chose the
same 26 swaps. Final:

.. code-block:: text

    core_clk fast registers: 7238 clock pins, latency 239.8 to 280.5 ps, mean 257.5 ps, skew 40.6 ps
    core_clk slow registers: 7238 clock pins, latency 390.7 to 436.9 ps, mean 412.8 ps, skew 46.2 ps
    ring_clk fast registers: 695 clock pins, latency 94.0 to 106.5 ps, mean 102.8 ps, skew 12.5 ps
    ring_clk slow registers: 695 clock pins, latency 169.0 to 197.9 ps, mean 189.4 ps, skew 28.8 ps
    placed cells 33208, cell area 5477.0 um2, taps 403.7 um2, macros 72265.2 um2, core 120374.3 um2
    utilization 64.9%, SLVT 4.6% of cells
    slow corner setup WNS 15.2 ps, TNS 0.0 ps
    slow corner hold WNS 18.7 ps, TNS 0.0 ps
    fast corner setup WNS 169.5 ps, TNS 0.0 ps
    fast corner hold WNS 1.9 ps, TNS 0.0 ps
    detailed route: 0 violations
    slew limit missed at 0 pins, load limit at 0 pins
