R23: the first release run of release 1.2
=========================================

A clean clone of commit 864c803 beside the locked limits, with an empty
build folder, ran ``make signoff RECORD=--record`` from 02:54 to 05:07
(partition 6 threads, top 12). It built runs P19, T22, C20 and R23, and
both sign-offs passed::

    SIGNOFF PASS lpm_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (S34)
    SIGNOFF PASS celaeno_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record     (S35)

The make then stopped at the supply sensitivity, whose committed table was
made on release 1.1's netlists::

    SUPPLY SENSITIVITY STALE: /work/rel12/flow/supply_sensitivity.csv differs from /work/rel12/build/sensitivity/supply_sensitivity.csv
      FF gate ratio_3pct: committed 1.1017, regenerated 1.0951

so it exited with 2 before the project's own checks. Commit dea3bf3
carries the regenerated table, and the release is to be made again from a
clean clone of that commit. The own checks below ran on this build with the
regenerated table (D7), and so did the partition's release run L12.

The partition repeated P17 to the figure. The top, with the request pools
and the reset handshake's hold bits:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Stage
     - Cells
     - Area (um2)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Minutes
   * - T22 place
     - 31,233
     - 5,495.1
     - +45.4
     - +13.6
     - 6
   * - C20 tree
     - 33,997
     - 5,895.6
     - -24.2 (``scan_en`` only)
     - +4.5
     - 11
   * - R23 route
     - 33,997
     - 5,895.6
     - -82.9 (``scan_en`` only)
     - -21.7
     - 30
   * - R23 ECO and final
     - 35,322
     - 6,011.2
     - +30.8
     - +5.0
     - 20

After the tree and at global route, every path short of setup starts at
``scan_en``, which the flow's own constraints time in one core cycle from
the mean register arrival. The repair buffer that carries the port's net
into the fan-out tree was placed 96 um from the port (``wire3050`` at
(185, 96) um, 91 ps and a 164 ps slew on the port's BUFx2 model), where
run C19 had its first buffer at 5.7 um. No sign-off mode times ``scan_en``
at the core clock (``func`` and ``bist`` hold it low, ``shift`` runs at
100 MHz), so these paths bind only the flow.

On the extracted routes, the ECO found 178 endpoints short of setup, the
worst in the request pools::

    0* | ... |  -25.209 | ... | u_spine.g_pipe\[3\].u_pool.entry_valid\[5\]_reg/D
   38* | ... |    7.998 | ... | u_pipe0/scan_en

and closed them by sizing and 159 Vt swaps. It added one hold buffer, and
its slew mend (commit 864c803) placed one buffer at (252.9, 44.6) um before
``u_pipe3/scan_in[3]``, the wire of the same kind as R21's and R22's miss.
Its incremental route ended clean on the first attempt, and the final
report has no slew or load miss.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S34, ``lpm_pipe``
     - S35, ``celaeno_lpm``
   * - Setup, SS
     - +5.6 ps
     - +30.8 ps
   * - Hold, FF
     - +8.3 ps
     - +5.0 ps
   * - Virus power
     - 24.73 mW
     - 189.31 mW (macros 163.37 mW)
   * - Static IR drop
     - 0.191%
     - 0.947%
   * - Clock slew at TT
     - 50.5 ps
     - 47.5 ps
   * - Mutants, control mutants
     - 100%, 100%
     - 100%, 90% (survivors 92 and 108)
   * - Cell area
     - 1,010.4 um2
     - 6,011.2 um2

``crossings`` passed at the top with the scan ports under the setup
multicycle (S33 had failed it with 16 unlisted crossings under the false
path), and ``electrical`` passed.

Own checks (D7) and release run L12
-----------------------------------

On this build, in a checkout of dea3bf3, ``make sensitivity``'s check read
``SUPPLY SENSITIVITY CURRENT`` and ``scripts/checks.sh`` passed all 18
checks (exit code 0, 36 minutes). The figures that the README quotes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.1 (D6)
     - R23 (D7)
   * - Flat setup, SS, between the levels / inside the top
     - +9.2 / +33.5 ps
     - +35.0 / +30.8 ps
   * - Flat hold, FF, between the levels / inside the top
     - +2.7 / +8.5 ps
     - +22.2 / +5.0 ps
   * - Setup with the drop at 1.25x, between the levels / inside the top
     - +0.2 / +3.1 ps
     - +15.5 / +6.1 ps
   * - Hold with the drop, FF / SS
     - +2.8 / +23.9 ps
     - +5.0 / +12.9 ps
   * - Insertion, SS / FF (with the drop)
     - 469.3 / 316.9 ps (482.6 / 323.0)
     - 475.6 / 307.5 ps (487.5 / 312.3)
   * - Skew, SS / FF (with the drop)
     - 82.0 / 75.5 ps (87.2 / 78.0)
     - 85.7 / 66.2 ps (86.5 / 65.9)
   * - IR sum at virus power (1.25x)
     - 0.970% (1.212%)
     - 0.971% (1.214%)
   * - Scan chains, flops
     - 27, 12,899
     - 27, 13,537, at most 787 a chain
   * - Scan isolation
     - 17,789 bits, 11,848 cycles (K2)
     - 18,494 bits, 11,560 cycles

``saturation`` and ``x_check`` passed too, as did ``gatesim_bist`` on all 40
macros. The partition's release run L12 (``--release``, its own out folder)
read::

    SIGNOFF PASS lpm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top's release run L13 (``--release``, its own out folder, 62
minutes beside the other runs) read::

    SIGNOFF PASS celaeno_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` was not run on this build. The clean run of dea3bf3 builds
its own layout, and it is not the same to the cell: its tree stage C21 has
34,010 cells where C20 has 33,997, from the same placement figures.
