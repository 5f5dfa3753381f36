K2: scan_in isolation with scan_en low
======================================

The setup exceptions on the shift-only paths in ``func`` and ``bist`` (a
``scan_in`` port into an SI pin or a partition's ``scan_in`` pin, and a
chain's last flop into its ``scan_out`` port) hold only if ``scan_in``
reaches no register while ``scan_en`` is low. ``scripts/scan_isolation.py``
shows this on the final netlists of the top and the partition, here those
of release 1.1 (runs P17 and R20).

We build the bench once with Verilator around both final netlists and run
its ``smoke`` and ``bist`` tests twice each with the same seed, so every
flop starts from the same random state. The bench keeps ``scan_en`` low
throughout. In one run ``scan_in[26:0]`` stays at 0, and in the other a
probe module bound into the bench draws a new value at every falling edge
of ``core_clk``. At each falling edge the probe writes every flop, every
clock gate's enable latch, every macro read register and every output but
``scan_out``. The macro contents are written at the end. A register that
differs before every register in its fan-in is reported as a leak point,
with the ``scan_in`` bits that its input cone reaches.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Netlists
     - Compared
     - Result
   * - final top and partition
     - 17,789 register bits (12,925 flops, 768 clock gate latches, 40 macro
       read registers) and 125 output bits over 5,977 (smoke) and 5,871
       (bist) cycles; 14,947 and 15,436 register bits toggle in the held runs
     - no difference, benches pass in all four runs
   * - SE of ``ring_out_data[0]_reg`` (first flop of chain 26) tied high,
       and the partition's chain 2 SI net joined to the D input of
       ``u_rob.deep_slot_q[1]_reg`` through an XOR2
     - the runs stop after 633 to 810 cycles, when the bench gives up
     - exactly the five planted leaks reported (the top flop from
       ``scan_in[26]``, the four partition copies from ``scan_in[2]``,
       ``[6]``, ``[10]`` and ``[14]``), exit 1
   * - partition netlist missing
     - nothing
     - exit 2

The check takes 7.5 minutes on 4 threads, of which 7 minutes are the
Verilator build (2.1 minutes of conversion and 4.6 minutes of C++ at
``-O``). The four runs take 25 to 30 seconds side by side. A rerun on
unchanged netlists reuses the build and takes 33 seconds. With ``-O0`` the
build was 5.1 minutes, but the runs took 2.9 minutes, so the total did not
improve.

The simulation is two-state, so it says nothing about X propagation from
``scan_in``. The macro contents are compared only at the end, and ``scan_out``
is not compared. Only the bench's ``smoke`` and ``bist`` tests were run.
