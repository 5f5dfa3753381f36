R1: top routing, fill and GDS
=============================

R1 routed the top of run C2 on M2 to M7 (commit 94a0605). Global routing
used 10% of the resources with no overflow. The repair on global-route
parasitics met hold with its 8 ps margin, adding 1,207 buffers, and left
three setup misses on the pipe request ports (-13.4 ps, see
``pipe_req_budget`` in ``signoff/pending``). Detailed routing ran all 64
iterations in 3.5 hours on 6 threads and ended with 6 violations, one at
each bank that stands on another: the bank's ``read_data[0]`` pin at its
bottom edge lies within M4 spacing of the bank below, which abuts it.

.. code-block:: text

    placed cells 30465, cell area 5281.1 um2, taps 152.1 um2, macros 72265.2 um2, core 118136.6 um2
    utilization 65.8%, SLVT 4.4% of cells
    slow corner setup WNS -59.2 ps, TNS -417.1 ps
    slow corner hold WNS -54.8 ps, TNS -2953.9 ps
    fast corner hold WNS -60.2 ps, TNS -18951.8 ps
    core_clk slow registers: 7230 clock pins, latency 370.5 to 431.1 ps, mean 390.2 ps, skew 60.6 ps
    core_clk slow macros: 12 clock pins, latency 162.4 to 380.7 ps, mean 300.0 ps, skew 218.3 ps

The flow's final report is wrong about the partition branches. Each branch
net had its buffer's name, so OpenSTA could not annotate those nets from the
SPEF (STA-1652, "pin clkbranch_u_pipe3_5:24 not found") and timed them
without wires. The pins then seemed to arrive at 162 ps, and the paths from
the partitions into the spine seemed to miss hold by up to 60 ps. Flat
timing over both levels on sign-off's own extraction, after the nets were
renamed (``scripts/flat_sta.sh flat_clock``, run S4), puts the partitions'
registers at 400 to 434 ps at the slow corner, against 371 to 431 ps for the
top's, and meets the insertion and skew limits.

The final netlist first could not be read: the tree stage had named each
branch buffer's output net after the buffer. ``flow/celaeno_lpm/eco_net_names.tcl``
renamed those 25 nets on the final database, which changed no geometry, and
the tree stage now names them apart (commit d55d813).

Not done in R1: a branch abstract that sees the real pin slew, the bank
spacing, and the two fixes of commit d55d813, which take effect at the next
placement.
