R22: the top at 40% of slew margin, and the ECO's slew mend
===========================================================

Run R21 missed the slew limit of one partition pin (``u_pipe3/scan_in[1]``,
113.7 ps against 100 ps) after the slew margin before routing was cut from
40% to 30%. Runs P18, T21, C19 and R22 built both levels again from a clean
build folder, on the RTL of release 1.1 and the flow and constraints of
commit 943e748 (40% of slew margin, the setup multicycle on the scan ports
in ``func`` and ``bist``), on 6 threads for the partition and 12 for the
top.

P18 repeated P17 to the figure: 7,195 cells, setup +5.7 ps and hold
+8.3 ps at FF, 0 routing violations. The top:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Stage
     - Cells
     - Area (um2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Minutes
   * - T21 place
     - 27,522
     - 4,901.9
     - +39.5
     - +1.4
     - 6
   * - C19 tree
     - 30,589
     - 5,303.5
     - +14.3
     - +5.0
     - 15
   * - R22 route
     - 30,589
     - 5,303.5
     - -35.1 (flow's estimate)
     - -5.5
     - 31
   * - R22 ECO and final
     - 32,150
     - 5,434.2
     - +40.2
     - +1.9
     - 20

The ECO found no setup violation on the extracted routes, added 5 hold
buffers and changed 191 cells, and its incremental route ended clean on
the first attempt. The final report still reads::

    u_pipe3/scan_in[1]                    100.00  113.66  -13.66 (VIOLATED)

so the margin before routing was not the cause. The net is a straight
85 um wire from a BUFx24 at the south edge, (252, 2) um, to the pin at
(253, 87) um. On the extracted routes it carries 18.4 fF of wire, where the
same run of wire to ``scan_in[0]`` carries 12.2 fF and arrives at 70.9 ps:
the router put it on thinner layers than the estimate assumes. The ECO's
repair saw the violation and reported the net as repaired with no cell
changed::

    [INFO RSZ-0034] Found 1 slew violations.
        final |     +0.0% |       0 |       0 |             1 |         0

because it estimates a net that it would buffer from placement, where the
wire passes. Since commit 864c803 the ECO gives each input pin still over
its limit on the extracted routes after the repair a BUFx12 halfway along
its wire (``eco_mend_slew`` in ``flow/celaeno_lpm/eco.tcl``). On R22's final
database, with its SPEF, the mend found exactly that pin and placed one
buffer at (253, 45) um. It was not routed there. Its first routed use is the
release run (:doc:`r23_release_run`).
