R4: the top routed with rows in the partition channels, and its timing ECO
=========================================================================

R4 routed the tree C5 (commit d6e733a) on 12 threads.

Global route: no overflow, 9.12% of the resources, 491,136 um of wire. The
repair on its parasitics met setup (+15.2 ps after 483 endpoints had missed)
and added 1,122 hold buffers. Detailed route converged in five passes and
56 minutes, with no violation left:

.. code-block:: text

    violations by pass: 11969, 1830, 1312, 19, 0

The ECO stage then extracted the routes and read timing on them:

.. code-block:: text

    placed cells 31512, utilization 64.8%, SLVT 4.4% of cells
    slow corner setup WNS 18.1 ps, TNS 0.0 ps
    slow corner hold WNS -9.1 ps, TNS -21.6 ps
    fast corner hold WNS -43.6 ps, TNS -5142.8 ps

The hold misses are at the inputs of the southern partitions (``u_pipe1``,
``u_pipe3``): pipe ports, update buses and scan inputs. Their clock
branches reach the partition pins at 228.8 ps at FF, 17 ps after the top's
registers, and the partition's own tree then adds 96 ps, so each path needs
about 66 ps of delay at FF. At SS the same paths may take no more than about
170 ps, which is close to what 66 ps at FF becomes. The tree stage's report
already had the southern branches 55 ps (SS) and 39 ps (FF) behind the
northern ones (``5_cts_branches.txt``), whose six stages of BUFx12 cover
about 500 um from the northeast corner.

The ECO's hold pass at its 8 ps margin added 180 buffers and stopped at
-7.9 ps (``u_pipe1/pipe_req_valid``, TNS -12.5 ps). A scratch session
on the same database and parasitics showed that path after the pass:

.. code-block:: text

    fast, hold:  arrival 269.75 ps, required 277.63 ps, slack -7.88 ps (five BUFx2)
    slow, setup: arrival 907.72 ps, required 938.54 ps, slack +30.82 ps

A BUFx2 adds about 11 ps at FF and 28 ps at SS. The margin asked for 15.9 ps
more at FF, which would have broken setup, so the pass added nothing on this
path; one buffer would have left hold at about +3 ps and setup at about
+3 ps. The run was stopped during the ECO's detailed route.

The fix, in commit 113ec0f: the top's ECO script (``flow/celaeno_lpm/eco.tcl``)
wraps the shared stage and runs a second hold pass at zero margin. The
narrow window itself comes from the southern branches' length, and closing
it there (a faster branch on a higher layer, or a later top tree) would
rerun the top from its tree.
