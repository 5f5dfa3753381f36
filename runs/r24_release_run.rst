R24: the second release run of release 1.2, stopped on routing violations
=========================================================================

A clean clone of commit dea3bf3 beside the locked limits, with an empty
build folder, ran ``make signoff RECORD=--record`` from 05:08. It built runs
P20, T23, C21 and R24. The partition repeated P19 to the figure and its
sign-off S36 read SIGNOFF PASS (28 passed). The top did not repeat R23:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Stage
     - Cells
     - Area (um2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Routing violations
   * - T23 place
     - 31,233
     - 5,495.1
     - +45.4
     - +13.6
     - 
   * - C21 tree
     - 34,010 (C20: 33,997)
     - 5,896.6
     - -24.2 (``scan_en`` only)
     - +4.5
     - 
   * - R24 route
     - 34,010
     - 5,896.6
     - -82.2 (``scan_en`` only)
     - -21.7
     - 0
   * - R24 ECO and final
     - 35,335
     - 6,014.0
     - +17.2
     - +5.2
     - 1,282

The placement matched T22 to the figure. The tree stage, from the same
inputs on the same thread count, added 13 cells more than C20, so the ECO
met a layout of its own. It closed the 175 endpoints short of setup on the
extracted routes, added 6 hold buffers, placed the slew mend's buffer
before ``u_pipe3/scan_in[3]`` as in R23, and changed 26 cells with 142 Vt
swaps in place. Its incremental route (1,184 nets) then stopped at 1,282
violations, and the fallback that routes the whole top again from new
guides, in the same session, stopped at exactly the same count::

    [WARNING FLW-0042] ECO: the incremental route ended with 1282 violations
    [WARNING FLW-0038] ECO: the incremental route failed; the wires of all 37615 routed nets destroyed and their access points cleared, to be routed again from new guides
    ...
    [INFO DRT-0199]   Number of violations = 1282.

The violations are 572 shorts, 508 end-of-line keep-outs, 88 metal spacings
and smaller groups, most in the densest part of the spine between x = 140
and 200 um and y = 160 and 200 um, where the request pools are placed. Half
of them touch a net of the incremental route's list. R23's ECO, on C20's
tree, routed clean on its first attempt, and this fallback had not run to
its end in any earlier run.

The top's sign-off S37 was stopped after 12 of its checks had passed,
because ``routing`` and ``drc`` could only fail on 1,282 violations, so
the make did not reach its end and release 1.2 is not declared.

That both routes end on one count suggests that the second detailed route
of the session starts from the router's state of the first. A whole reroute
of R24's ECO database in an openroad session of its own (every signal wire
destroyed, the flow's routing layers and 0.25 of layer adjustment, global
route, then detailed route with 20 iterations on 12 threads) went from
14,187 violations after the first iteration to 0 in 14 minutes::

    [INFO DRT-0199]   Number of violations = 14187.
    ...
    [INFO DRT-0199]   Number of violations = 0.

So the fallback itself was at fault, not the layout. Since commit 47d514e
the ECO writes its database without wires and routes the whole top in a
child openroad session (``flow/celaeno_lpm/eco_reroute.tcl``), whose
database the stage then keeps.

ECO stage again with the fallback in its own session (R25)
----------------------------------------------------------

With that commit the ECO stage ran again on R24's routes in the same
build folder. Its repair made the same changes (26 cells, 142 Vt swaps, one
slew buffer). The incremental route met a different end this time: its
first attempt stopped on DRT-1231 at
``u_spine.g_bank[4].u_bank.captured_word[177]_reg/SE``, and its second
ended at 1,282 violations again. The child session then routed the whole
top clean::

    [WARNING FLW-0042] ECO: the incremental route ended with 1282 violations
    [WARNING FLW-0038] ECO: the incremental route failed; the wires of all 37615 routed nets destroyed, to be routed again from new guides in a session of its own
    [INFO FLW-0046] ECO: the whole top routed again in its own session, 0 violations

The final stage then read 35,335 cells and 6,014.0 um2, setup +28.1 ps at
SS and hold +5.2 ps at FF in the flow's timing, 0 routing violations and no
slew or load miss. This is not a release run: the build folder is that of
the stopped run, and the make restarted from the ECO stage.

The top's sign-off of R25 (S38, its own out folder, without ``--record``)
passed 29 checks, ``routing``, ``drc``, ``lvs``, ``slack``, ``electrical``
and ``ir`` among them: setup +28.1 ps, hold +5.2 ps, 189.29 mW, 0.945% of IR
drop, 42.7 ps of clock slew. It failed only ``record``, because that clone's
``runs/signoff.csv`` still held release 1.1's figures (cell area 5,730.9
against 6,014.0 um2, setup +1.2 ps against +28.1 ps, and five more)::

    SIGNOFF FAIL celaeno_lpm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
