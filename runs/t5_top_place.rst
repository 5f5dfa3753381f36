T5, T6: top placement with bank gaps, and the strips' missing rows
===================================================================

T5 placed the top on commit a0b3c80: stacked banks four rows apart, the die at
348.03 um, and the partition abstract of run P5, whose ``pipe_`` pins now
load 0.6 fF instead of 13 fF. Setup at placement missed by 34.9 ps, and after
the tree by 22.0 ps, both on pipe ports:

.. code-block:: text

    p3_rsp_valid:             u_pipe3/pipe_rsp_valid 45.8 fF, 287.8 ps slew, -34.9 ps (placement)
    u_pipe2/pipe_req_valid:   p2_req_valid (in) 8.9 fF, input496 9.4 fF, -30.5 ps (tree, before repair)

The port buffers stood far from their pins: ``input496`` at y = 342 um for
a pin at y = 297 um, ``output694`` at y = 39 um for a pin at y = 112 um. The
flow had moved them to their pins, but legalisation found no site there.
``tapcell`` drops every row under 14 um, and beside each partition the
west and east strips leave only 5.6 um past the 2 um halo, so those strips
had no rows at all. The strips of DR-7 existed only in the north strip.
T5 was stopped during the tree stage.

T6 (commit ec2058b) adds the strip rows in the top's grid script, 2,124
rows with a tap at either end, before the grid is built. The placement of T6:

.. code-block:: text

    placed cells 27185, cell area 4850.4 um2, taps 279.8 um2, macros 72265.2 um2, core 120374.3 um2
    utilization 64.3%, SLVT 4.1% of cells
    slow corner setup WNS -23.5 ps, TNS -43.5 ps
    fast corner hold WNS 1.7 ps, TNS 0.0 ps

The pipe ports are no longer among the worst paths. What is left at
placement (ideal clocks) are two partition scan outputs that cross the die
to the south edge (``u_pipe0/scan_out[2]`` to ``scan_out[2]``, -23.5 ps),
which the repair after the tree takes up.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - setup WNS at placement, SS
     - -34.9 ps (``p3_rsp_valid``)
     - -23.5 ps (``scan_out[2]``)
   * - taps
     - 155.9 um2
     - 279.8 um2
   * - SLVT share
     - 4.8%
     - 4.1%
