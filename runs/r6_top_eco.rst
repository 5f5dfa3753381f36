R5, R6: the top's timing ECO and final views
============================================

R5 ran the ECO stage of commit 113ec0f on R4's routed database: the shared
hold pass at 8 ps of margin, then a second pass at zero margin. The second
pass found two endpoints short of hold and added nothing:

.. code-block:: text

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        final |  0 |  0 | 0 | +0.0% | -7.877 | -12.519 | u_pipe1/pipe_req_valid
    [WARNING RSZ-0066] Unable to repair all hold violations.

The resizer's hold buffer (BUFx2, RVT) adds about 30 ps at SS, one more
than the path's 30.8 ps of setup allowed once its own wire is counted. R5
was stopped there.

R6 ran the ECO stage of commit 122cfc8, which then puts one LVT BUFx2
(about 10 ps at FF, 22 ps at SS) before each endpoint that is still short,
and reports both slacks after it, on the ECO's parasitics:

.. code-block:: text

    [INFO FLW-0033] ECO hold buffer before u_pipe1/pipe_req_valid: hold -7.9 -> 3.2 ps, setup 5.8 ps
    [INFO FLW-0033] ECO hold buffer before u_pipe3/pipe_req_valid: hold -4.6 -> 6.2 ps, setup 2.5 ps
    [INFO FLW-0030] timing ECO: 987 new or resized cells

The ECO's detailed route took 53 minutes (violations by pass: 586, 107,
97, 9, 3, 0). The final stage extracted the routes again:

.. code-block:: text

    core_clk slow registers: 7238 clock pins, latency 335.1 to 396.4 ps, mean 364.9 ps, skew 61.4 ps
    core_clk fast registers: 7238 clock pins, latency 213.8 to 253.7 ps, mean 228.4 ps, skew 40.0 ps
    ring_clk slow registers: 695 clock pins, latency 169.1 to 196.1 ps, mean 187.3 ps, skew 27.0 ps
    placed cells 32499, cell area 5419.7 um2, utilization 64.9%, SLVT 4.3% of cells
    slow corner setup WNS 4.4 ps, TNS 0.0 ps
    fast corner hold WNS -3.5 ps, TNS -11.8 ps
    detailed route: 0 violations

On the final parasitics six endpoints at the southern partitions' inputs
miss hold at FF, each by less than the 8 ps margin that the ECO had left
them on its own parasitics:

.. code-block:: text

    u_pipe1/scan_in[1]     -3.54 ps
    u_pipe1/scan_in[0]     -2.87 ps
    u_pipe1/drsp_valid     -2.04 ps
    u_pipe1/upd_data[51]   -1.43 ps
    u_pipe3/scan_in[0]     -1.30 ps
    u_pipe1/upd_data[31]   -0.60 ps
    u_pipe1/pipe_req_valid +0.31 ps

The ECO's rerouting of 987 cells' nets moved these paths by up to 11 ps
between its parasitics and the final ones. The cause under them is the one
of R4: the southern partitions' clock branches arrive about 50 ps after the
top's registers at FF, so these inputs need 60 to 70 ps of delay at FF with
little room at SS.
