T7, C4, R3: the top from an empty build folder, stopped at global route
=======================================================================

T7 placed the top on commit 33c63c6, on an empty build folder, with 12
threads and electrical repair capping unbuffered wires at 150 um:

.. code-block:: text

    placed cells 27207, cell area 4855.8 um2, taps 279.8 um2, macros 72265.2 um2, core 120374.3 um2
    utilization 64.3%, SLVT 4.1% of cells
    slow corner setup WNS -23.5 ps, TNS -57.7 ps
    fast corner hold WNS 1.7 ps, TNS 0.0 ps

C4 built the tree in 34 minutes (68 in C3 on 6 threads):

.. code-block:: text

    core_clk slow registers: 7238 clock pins, latency 418.4 to 476.9 ps, mean 439.4 ps, skew 58.5 ps
    core_clk fast registers: 7238 clock pins, latency 264.7 to 299.0 ps, mean 277.7 ps, skew 34.3 ps
    ring_clk slow registers: 695 clock pins, latency 206.4 to 229.0 ps, mean 222.0 ps, skew 22.6 ps
    placed cells 30398, cell area 5259.6 um2, utilization 64.6%, SLVT 4.5% of cells
    slow corner setup WNS -20.5 ps, TNS -53.6 ps
    fast corner hold WNS 5.0 ps, TNS 0.0 ps

The three misses left are scan ports into ``u_pipe2``, the northeast
partition, from the south edge:

.. code-block:: text

    scan_in[11] (in)            855.1
    input562/Y   BUFx2          890.5   at (244.4, 0.8)
    place9765/Y  BUFx3          931.0   at (244.7, 22.4)
    wire9810/Y   BUFx12f       1020.7   at (205.9, 109.1), 31.5 fF
    u_pipe2/scan_in[3]         1091.1   pin at (253.0, 240.8), 213.5 ps slew
    slack                       -20.5

R3 routed C4. Global route had no overflow, but on its parasitics the same
path read -49.4 ps over 604 endpoints, and setup repair ended at -34.5 ps on
five (``u_pipe2/scan_in[2]``, WNS unchanged through 984 passes). The run was
stopped there.

Diagnosis: the wire runs 240 um north from the port to the pin, between the
east bank column and the partitions. The channel there is 10.8 um wide,
6.8 um past both halos, and ``tapcell`` drops rows under 14 um, so it had no
rows. Every repeater that repair put on the wire's path was legalized into
the spine, 40 um west of it, and the last 130 um stayed unbuffered. The
150 um wire cap added 16 buffers in 15 nets and did not help here; OpenROAD
warns that a cap under 151 um lengthens delays on this kit (RSZ-0065).

The fix, in commit d6e733a: the top's grid script gives each channel beside a
partition its rows, with a tap at either end, as it did for the strips in
commit ec2058b (4,248 rows in all). The next run starts from the grid.
