T8, C5: the top with rows in the partition channels
===================================================

T8 placed the top on commit d6e733a, whose grid script gives the channels
between the partitions and the bank columns their rows (4,248 strip and
channel rows in all, taps at both ends). Placement now meets setup:

.. code-block:: text

    placed cells 27280, cell area 4861.3 um2, taps 403.7 um2, macros 72265.2 um2, core 120374.3 um2
    utilization 64.4%, SLVT 4.1% of cells
    slow corner setup WNS 15.7 ps, TNS 0.0 ps
    fast corner hold WNS 1.8 ps, TNS 0.0 ps

The scan ports' repeaters into the northern partitions now stand in the
channels along the wire, and the placement picture shows cells in each
channel beside the partitions' pins.

C5 built the tree in 23 minutes on 12 threads:

.. code-block:: text

    core_clk slow registers: 7238 clock pins, latency 410.7 to 471.7 ps, mean 435.6 ps, skew 61.0 ps
    core_clk fast registers: 7238 clock pins, latency 258.9 to 302.6 ps, mean 272.4 ps, skew 43.6 ps
    ring_clk slow registers: 695 clock pins, latency 210.0 to 233.9 ps, mean 226.4 ps, skew 23.9 ps
    clock buffers and inverters 811, 136.3 um2
    placed cells 30338, cell area 5258.6 um2, utilization 64.7%, SLVT 4.3% of cells
    slow corner setup WNS 14.2 ps, TNS 0.0 ps
    fast corner hold WNS 4.8 ps, TNS 0.0 ps

The worst setup path is inside the spine, from bank 7's capture flop
``captured_word[181]`` to ``u_spine.bank_hop[85]``, at +14.2 ps; the scan
port paths that stopped R3 are no longer among the worst 30.

.. list-table::
   :header-rows: 1

   * - Figure
     - T7, C4 (no channel rows)
     - T8, C5
   * - setup WNS at placement, SS
     - -23.5 ps
     - +15.7 ps
   * - setup WNS after the tree, SS
     - -20.5 ps (``u_pipe2/scan_in[3]``)
     - +14.2 ps
   * - hold WNS after the tree, FF
     - +5.0 ps
     - +4.8 ps
   * - cells after the tree
     - 30,398
     - 30,338
