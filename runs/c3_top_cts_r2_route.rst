C3, R2: top tree and the interrupted route on commit ec2058b
============================================================

C3 built the top's clock tree on placement T6 (commit ec2058b), with the
capture and write gates split by location and each copy behind a scan-enable
buffer of its own (``flow/scripts/clock_tree.tcl``). The stage took 68
minutes on 6 threads.

.. code-block:: text

    top registers, SS: arrivals 417.5 to 476.9 ps, skew 59.3 ps
    top registers, FF: skew 34.3 ps
    after repair:      setup WNS +6.6 ps (SS), hold WNS +4.6 ps (FF), 30,467 cells

A scratch session on the C3 database read the split gates' outputs: the
capture gates' GCLK slew is about 35 ps, and the write gates' SE nets 90 ps,
where run S4 had 149 ps and 345 ps.

R2 routed C3. Global route had no overflow (9.16% of the resources used).
The repair on global-route parasitics added 1,338 hold buffers and left one
setup miss:

.. code-block:: text

    u_pipe2/scan_in[2]   -5.5 ps (SS)   one BUFx16 at the south port drives about 200 um, 333 ps slew

``repair_design`` buffers a net only where slew, load or fanout break a
limit, and this wire was just inside them, so nothing split it. R2's
detailed route had started when the machine that ran it was replaced, and
the run was lost with its build folder.

The fix, in commit 33c63c6: electrical repair at the top caps an unbuffered
wire at 150 um (``REPAIR_MAX_WIRE_UM``, ``repair_design -max_wire_length``)
in placement, the tree stage and routing. The partition leaves the knob unset.
The top also pins 12 threads, since detailed routing is most of its run.
The next top run starts from synthesis on an empty build folder.
