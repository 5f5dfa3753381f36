P5: lpm_pipe rebuilt with port buffers at the pins and a timing ECO
====================================================================

P5 ran the partition from synthesis to GDS on commit a0b3c80, with three
changes against S3's database.

The top's run R1 found that each ``pipe_`` input pin loaded 13 fF of the
partition's own wire, because global placement had pulled the port buffer
towards its loads. Each port buffer now goes to its pin after timing-driven
placement, and the pin's capacitance in the slow timing model fell from
13.15 fF to 0.62 fF (``pipe_req_valid``). The partition's budget of 420 ps
outside is then true of the top's port path as derived, and the wire inside
is timed by the partition.

The repair at global route keeps 14 ps of hold instead of 8, because S3 left
+1.9 ps at FF and flat timing reads hold inside a partition a few ps worse.
The new timing ECO stage then extracts the routes and repairs what is left
at 8 ps. It found one endpoint at +6.8 ps (``u_rob.g_slot[25].tag_q[9]_reg/SI``),
added one hold buffer and routed it clean.

The first ECO attempt extracted the parasitics in the same session as the
ECO's detailed route. Extraction drops the router's patches from the
database in memory, and the router then found 250,000 violations in its first
pass, so it was stopped. Extraction now runs in a session of its own
(``flow/scripts/extract.tcl``). Each ECO route is a whole detailed-route pass
of the partition, 17 minutes for the one buffer.

.. code-block:: text

    6_3_eco_before: slow corner setup WNS 4.7 ps, fast corner hold WNS 6.8 ps
    [INFO RSZ-0032] Inserted 1 hold buffers.
    placed cells 7091, cell area 1002.5 um2, taps 21.1 um2, macros 5617.9 um2, core 12480.3 um2
    utilization 53.2%, SLVT 1.6% of cells
    slow corner setup WNS 4.8 ps, TNS 0.0 ps
    fast corner hold WNS 8.5 ps, TNS 0.0 ps
    detailed route: 0 violations
    core_clk slow registers: 1248 clock pins, latency 165.1 to 189.4 ps, mean 173.9 ps, skew 24.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - S3's database
     - P5
   * - ``pipe_req_valid`` pin capacitance, slow model
     - 13.15 fF
     - 0.62 fF
   * - setup WNS, SS (flow)
     - +12.1 ps
     - +4.8 ps
   * - hold WNS, FF (flow)
     - +1.5 ps
     - +8.5 ps
   * - placed cells
     - 6,492
     - 7,091
   * - utilization
     - 52.9%
     - 53.2%

Setup lost 7 ps. The worst path is now ``upd_all`` into
``u_l1_table.upd_all_q_reg``, whose input path carries three hold buffers,
because the port's minimum budget is 0 while the register's clock arrives
about 180 ps after the partition's pin.
