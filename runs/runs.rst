Runs
====

The RTL was frozen at commit 94a0605, after run T4's stitch asked for a
tenth ``core_clk`` scan chain. Runs from T4 to R22 are on the frozen RTL
with the two changes that the README lists, and runs from P19 on on the RTL
of commit 9dc4fa2 (request pools and the reset handshake's hold bits).

Every flow run that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the fakeram views and 25 ps
of setup uncertainty, with ideal clocks before the tree. Area is standard
cells without macros. Each run has a record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 10 10 10 10 8 12 10

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - P1
     - lpm_pipe
     - place
     - -333
     - 
     - 
     - 
     - 
     - 
     - :doc:`p1_pipe_place`
   * - P2
     - lpm_pipe
     - place
     - +14.1
     - 0
     - 
     - 
     - 
     - 5,683, 884.5
     - :doc:`p1_pipe_place`
   * - T1
     - celaeno_lpm
     - place
     - -282
     - -78,786
     - 
     - 
     - 
     - 25,582, 4,727
     - :doc:`t1_top_place`
   * - T2
     - celaeno_lpm
     - place
     - -165
     - -41,300
     - 
     - 
     - 
     - 25,582, 4,727
     - :doc:`t1_top_place`
   * - P3
     - lpm_pipe
     - cts
     - +16.0
     - 0
     - +5.0 (FF)
     - 
     - 
     - 6,306, 947.2
     - :doc:`p3_pipe_route`
   * - P4
     - lpm_pipe
     - route
     - +15.1
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 6,332, 952.0
     - :doc:`p3_pipe_route`
   * - T3
     - celaeno_lpm
     - place
     - -7.6
     - -24.6
     - +6.8 (FF)
     - 
     - 
     - 26,021, 4,766
     - :doc:`t3_top_place`
   * - S1
     - lpm_pipe
     - sign-off
     - +12.6
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 5,453 synthesized, 952.0
     - :doc:`s1_pipe_signoff`
   * - C1
     - celaeno_lpm
     - cts (trial)
     - -287
     - -76,403
     - -233 (SS)
     - 
     - 
     - 
     - :doc:`c1_top_cts_trial`
   * - S2
     - lpm_pipe
     - sign-off
     - +12.1
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 6,492, 962.2
     - :doc:`s2_pipe_signoff`
   * - S3
     - lpm_pipe
     - sign-off
     - +12.1
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 6,492, 962.2
     - :doc:`s3_pipe_signoff`
   * - T4
     - celaeno_lpm
     - place
     - +14.2
     - 0
     - +3.3 (FF)
     - 
     - 
     - 26,209, 4,805
     - :doc:`c2_top_cts`
   * - C2
     - celaeno_lpm
     - cts
     - -11.7
     - -20.4
     - +5.0 (FF)
     - 
     - 
     - 29,165, 5,180
     - :doc:`c2_top_cts`
   * - R1
     - celaeno_lpm
     - route
     - -59.2
     - -417.1
     - -60.2 (FF)
     - 0
     - 6
     - 30,465, 5,281
     - :doc:`r1_top_route`
   * - S4
     - celaeno_lpm
     - sign-off
     - -46.3
     - -210.1
     - -4.8 (FF)
     - 0
     - 6
     - 30,465, 5,281
     - :doc:`s4_top_signoff`
   * - P5
     - lpm_pipe
     - route + ECO
     - +4.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`p5_pipe_rebuild`
   * - S5
     - lpm_pipe
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`s6_pipe_signoff`
   * - S6
     - lpm_pipe
     - sign-off
     - +4.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`s6_pipe_signoff`
   * - T5
     - celaeno_lpm
     - place
     - -34.9
     - 
     - 
     - 
     - 
     - 
     - :doc:`t5_top_place`
   * - T6
     - celaeno_lpm
     - place
     - -23.5
     - -43.5
     - +1.7 (FF)
     - 
     - 
     - 27,185, 4,850
     - :doc:`t5_top_place`
   * - C3
     - celaeno_lpm
     - cts
     - +6.6
     - 0
     - +4.6 (FF)
     - 
     - 
     - 30,467
     - :doc:`c3_top_cts_r2_route`
   * - R2
     - celaeno_lpm
     - global route
     - -5.5
     - 
     - 
     - 0
     - 
     - 
     - :doc:`c3_top_cts_r2_route`
   * - P6
     - lpm_pipe
     - route + ECO
     - +4.8
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`s7_pipe_signoff`
   * - S7
     - lpm_pipe
     - sign-off
     - +4.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`s7_pipe_signoff`
   * - T7
     - celaeno_lpm
     - place
     - -23.5
     - -57.7
     - +1.7 (FF)
     - 
     - 
     - 27,207, 4,856
     - :doc:`t7_top_r3_route`
   * - C4
     - celaeno_lpm
     - cts
     - -20.5
     - -53.6
     - +5.0 (FF)
     - 
     - 
     - 30,398, 5,260
     - :doc:`t7_top_r3_route`
   * - R3
     - celaeno_lpm
     - global route
     - -34.5
     - -34.5
     - 
     - 0
     - 
     - 
     - :doc:`t7_top_r3_route`
   * - L1
     - lpm_pipe
     - release
     - +4.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`l1_pipe_release`
   * - T8
     - celaeno_lpm
     - place
     - +15.7
     - 0
     - +1.8 (FF)
     - 
     - 
     - 27,280, 4,861
     - :doc:`t8_top_place_cts`
   * - C5
     - celaeno_lpm
     - cts
     - +14.2
     - 0
     - +4.8 (FF)
     - 
     - 
     - 30,338, 5,259
     - :doc:`t8_top_place_cts`
   * - R4
     - celaeno_lpm
     - route
     - +18.1
     - 0
     - -43.6 (FF)
     - 0
     - 0
     - 31,512
     - :doc:`r4_top_route`
   * - R5
     - celaeno_lpm
     - ECO
     - 
     - 
     - -7.9 (FF)
     - 
     - 
     - 
     - :doc:`r6_top_eco`
   * - R6
     - celaeno_lpm
     - ECO + final
     - +4.4
     - 0
     - -3.5 (FF)
     - 0
     - 0
     - 32,499, 5,420
     - :doc:`r6_top_eco`
   * - S8
     - celaeno_lpm
     - sign-off
     - +4.6
     - 0
     - -3.2 (FF)
     - 0
     - 0
     - 32,499, 5,420
     - :doc:`s8_top_signoff`
   * - S9
     - lpm_pipe
     - sign-off
     - +4.9
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,091
     - :doc:`s9_pipe_signoff`
   * - C6
     - celaeno_lpm
     - tree
     - +13.9
     - 0
     - +4.8 (FF)
     - 
     - 
     - 30,216, 5,251
     - :doc:`c6_top_clock_balance`
   * - R7
     - celaeno_lpm
     - route
     - +18.6
     - 0
     - -30.1 (FF)
     - 0
     - 0
     - ECO route stopped (DRT-1231)
     - :doc:`c6_top_clock_balance`
   * - P7
     - lpm_pipe
     - route
     - +4.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,090, 1,002.4
     - :doc:`p7_pipe_rebuild`
   * - S10
     - lpm_pipe
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - slew 0.387 ns > 0.32
     - :doc:`p7_pipe_rebuild`
   * - P8
     - lpm_pipe
     - route
     - +4.7
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,091, 1,002.8
     - :doc:`p7_pipe_rebuild`
   * - S11
     - lpm_pipe
     - sign-off
     - +4.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 7,091, 1,002.8
     - :doc:`p7_pipe_rebuild`
   * - T9
     - celaeno_lpm
     - place
     - +13.8
     - 0
     - +1.7 (FF)
     - 
     - 
     - 27,264, 4,861.4
     - :doc:`r8_top_rebuild`
   * - C7
     - celaeno_lpm
     - tree
     - +8.2
     - 0
     - +4.8 (FF)
     - 
     - 
     - 30,259, 5,256.0
     - :doc:`r8_top_rebuild`
   * - R8
     - celaeno_lpm
     - route
     - +15.2
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 33,208, 5,477.0
     - :doc:`r8_top_rebuild`
   * - S12
     - celaeno_lpm
     - sign-off
     - +15.1
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 33,208, 5,477.0
     - :doc:`s12_top_signoff`
   * - L2
     - lpm_pipe
     - release
     - +4.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`s12_top_signoff`
   * - L3
     - celaeno_lpm
     - release
     - +15.1
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`s12_top_signoff`
   * - P9
     - lpm_pipe
     - route
     - +2.1
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 7,221, 1,012.2
     - :doc:`r10_closure_run`
   * - T10
     - celaeno_lpm
     - place
     - +14.9
     - 0
     - +2.1 (FF)
     - 
     - 
     - 27,271, 4,862.7
     - :doc:`r10_closure_run`
   * - C8
     - celaeno_lpm
     - cts
     - -23.6
     - -83.5
     - +4.9 (FF)
     - 
     - 
     - 30,087, 5,243.8
     - :doc:`r10_closure_run`
   * - R9
     - celaeno_lpm
     - route (stopped in ECO)
     - -0.4
     - -0.4
     - -14.6 (FF)
     - 0
     - 0
     - 31,365, 5,344.8
     - :doc:`r10_closure_run`
   * - P10
     - lpm_pipe
     - route
     - +6.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 7,224, 1,011.9
     - :doc:`r10_closure_run`
   * - T11
     - celaeno_lpm
     - place
     - +13.2
     - 0
     - +1.8 (FF)
     - 
     - 
     - 27,280, 4,862.5
     - :doc:`r10_closure_run`
   * - C9
     - celaeno_lpm
     - cts
     - +0.5
     - 0
     - +5.0 (FF)
     - 
     - 
     - 30,189, 5,248.7
     - :doc:`r10_closure_run`
   * - R10
     - celaeno_lpm
     - route
     - +4.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 32,946, 5,454.3
     - :doc:`r10_closure_run`
   * - S13
     - lpm_pipe
     - sign-off
     - +6.1
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - SIGNOFF FAIL (clock slew 72.0 ps)
     - :doc:`r10_closure_run`
   * - S14
     - celaeno_lpm
     - sign-off
     - +4.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - SIGNOFF FAIL (levels only)
     - :doc:`r10_closure_run`
   * - P11
     - lpm_pipe
     - route
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r10_closure_run`
   * - L4
     - lpm_pipe
     - release
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r10_closure_run`
   * - T12
     - celaeno_lpm
     - place
     - +16.0
     - 0
     - +1.6 (FF)
     - 
     - 
     - 27,266, 4,862.0
     - :doc:`r10_closure_run`
   * - C10
     - celaeno_lpm
     - cts
     - +8.0
     - 0
     - +5.0 (FF)
     - 
     - 
     - 30,073, 5,246.0
     - :doc:`r10_closure_run`
   * - R11
     - celaeno_lpm
     - route
     - +5.4
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - 33,113, 5,473.8
     - :doc:`r10_closure_run`
   * - S15
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r10_closure_run`
   * - S16
     - celaeno_lpm
     - sign-off
     - +5.4
     - 0
     - -1.4 (FF)
     - 0
     - 0
     - SIGNOFF FAIL (hold, slew)
     - :doc:`r10_closure_run`
   * - R12
     - celaeno_lpm
     - eco and final (again)
     - +7.1
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 35,758, 5,667.4
     - :doc:`r10_closure_run`
   * - S17
     - celaeno_lpm
     - sign-off
     - +7.1
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r10_closure_run`
   * - L5
     - celaeno_lpm
     - release
     - +7.1
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r10_closure_run`
   * - P12
     - lpm_pipe
     - route
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r13_release_run`
   * - L6
     - lpm_pipe
     - release
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - T13
     - celaeno_lpm
     - place
     - +12.8
     - 0
     - +1.8 (FF)
     - 
     - 
     - 27,266, 4,862.2
     - :doc:`r13_release_run`
   * - C11
     - celaeno_lpm
     - cts
     - -57.3
     - -238.5
     - +5.0 (FF)
     - 
     - 
     - 30,075, 5,246.9 (stopped)
     - :doc:`r13_release_run`
   * - P13
     - lpm_pipe
     - route
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r13_release_run`
   * - S18
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - L7
     - lpm_pipe
     - release
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - T14
     - celaeno_lpm
     - place
     - +15.8
     - 0
     - +1.6 (FF)
     - 
     - 
     - 27,371, 4,875.6
     - :doc:`r13_release_run`
   * - C12
     - celaeno_lpm
     - cts
     - -13.7
     - -13.7
     - +4.9 (FF)
     - 
     - 
     - 30,450, 5,277.9
     - :doc:`r13_release_run`
   * - R13
     - celaeno_lpm
     - route, eco and final
     - -7.5
     - -16.4
     - +9.6 (FF)
     - 0
     - 0
     - 35,892, 5,682.2
     - :doc:`r13_release_run`
   * - S19
     - celaeno_lpm
     - sign-off
     - -7.8
     - -17.0
     - +9.6 (FF)
     - 0
     - 0
     - SIGNOFF FAIL (slack, electrical)
     - :doc:`r13_release_run`
   * - P14
     - lpm_pipe
     - route
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r13_release_run`
   * - S20
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - L8
     - lpm_pipe
     - release
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - T15
     - celaeno_lpm
     - place
     - +15.6
     - 0
     - +1.6 (FF)
     - 
     - 
     - 27,482, 4,896.5
     - :doc:`r13_release_run`
   * - C13
     - celaeno_lpm
     - cts
     - -13.7
     - -13.7
     - +4.9 (FF)
     - 
     - 
     - 30,577, 5,301.1
     - :doc:`r13_release_run`
   * - R14
     - celaeno_lpm
     - route, eco and final
     - +8.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 36,192, 5,734.1
     - :doc:`r13_release_run`
   * - S21
     - celaeno_lpm
     - sign-off
     - +8.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - L9
     - celaeno_lpm
     - release
     - +8.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r13_release_run`
   * - P15
     - lpm_pipe
     - synthesis to final (rebuild of 25f935f)
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195
     - :doc:`d1_drop_timing`
   * - R15
     - celaeno_lpm
     - synthesis to final (rebuild of 25f935f)
     - +8.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 36,192, 5,734.1
     - :doc:`d1_drop_timing`
   * - S22
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`d1_drop_timing`
   * - S23
     - celaeno_lpm
     - sign-off, timing, power and IR only
     - +8.8
     - 0
     - +6.8 (FF)
     - 
     - 
     - SIGNOFF PARTIAL
     - :doc:`d1_drop_timing`
   * - D1
     - both
     - flat timing under 1.25 times the virus drop
     - -24.7
     - -1,862.8
     - +6.8 (FF)
     - 
     - 
     - drop_timing FAIL
     - :doc:`d1_drop_timing`
   * - R16
     - celaeno_lpm
     - synthesis to final, 45 ps setup margin (daeb527)
     - +1.1
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 36,473, 5,764.2
     - :doc:`d1_drop_timing`
   * - S24
     - celaeno_lpm
     - sign-off, timing, power and IR only
     - -1.3
     - -1.3
     - +8.6 (FF)
     - 
     - 
     - SIGNOFF FAIL (slack)
     - :doc:`d1_drop_timing`
   * - D2
     - both
     - flat timing under 1.25 times the virus drop
     - -18.1
     - -25.5
     - +8.1 (FF)
     - 
     - 
     - drop_timing FAIL
     - :doc:`d1_drop_timing`
   * - P16
     - lpm_pipe
     - synthesis to final (flow of 25f935f)
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195
     - :doc:`r17_attempt2`
   * - S25
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r17_attempt2`
   * - T18
     - celaeno_lpm
     - place, attempt 2 (e833c17)
     - +20.9
     - 0
     - +1.6 (FF)
     - 
     - 
     - 27,509, 4,900.3
     - :doc:`r17_attempt2`
   * - C16
     - celaeno_lpm
     - cts, scan feeds and finer branch balance
     - -4.0
     - -4.5
     - +4.9 (FF)
     - 
     - 
     - 30,711, 5,326.0
     - :doc:`r17_attempt2`
   * - R17
     - celaeno_lpm
     - synthesis to final, attempt 2 (e833c17, ECO of d4863c7)
     - +5.5
     - 0
     - -1.6 (FF)
     - 0
     - 0
     - 36,015, 5,730.9
     - :doc:`r17_attempt2`
   * - S26
     - celaeno_lpm
     - sign-off, timing, power and IR only
     - +5.1
     - 0
     - -1.6 (FF)
     - 
     - 
     - SIGNOFF PARTIAL (slack)
     - :doc:`r17_attempt2`
   * - S27
     - celaeno_lpm
     - sign-off
     - +5.1
     - 0
     - -1.6 (FF)
     - 0
     - 0
     - SIGNOFF OPEN (slack)
     - :doc:`r17_attempt2`
   * - D3
     - both
     - own checks and flat timing under the drop
     - -11.1
     - -11.1
     - -0.6 (FF)
     - 
     - 
     - drop_timing, drop_clock, flat FAIL
     - :doc:`r17_attempt2`
   * - R18
     - celaeno_lpm
     - final stage, branch trim and clock swaps (d74038c)
     - +6.9
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 36,015, 5,730.9
     - :doc:`r17_attempt2`
   * - S28
     - celaeno_lpm
     - sign-off, timing, power and IR only
     - +6.9
     - 0
     - +1.8 (FF)
     - 
     - 
     - every timing item passes
     - :doc:`r17_attempt2`
   * - D4
     - both
     - own checks and flat timing under the drop
     - -2.9
     - -2.9
     - +2.8 (FF)
     - 
     - 
     - drop_timing FAIL
     - :doc:`r17_attempt2`
   * - R19
     - celaeno_lpm
     - final stage, trim margin 1 ps (57cf528)
     - +1.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 36,015, 5,730.9
     - :doc:`r17_attempt2`
   * - S29
     - celaeno_lpm
     - sign-off
     - +1.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r17_attempt2`
   * - D5
     - both
     - own checks and flat timing under the drop
     - +0.2
     - 0
     - +2.8 (FF)
     - 
     - 
     - every own check PASS
     - :doc:`r17_attempt2`
   * - P17
     - lpm_pipe
     - synthesis to final (release run of 0eb7a2b)
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r20_release_run`
   * - S30
     - lpm_pipe
     - sign-off
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r20_release_run`
   * - T19
     - celaeno_lpm
     - place
     - +20.9
     - 0
     - +1.6 (FF)
     - 
     - 
     - 27,509, 4,900.3
     - :doc:`r20_release_run`
   * - C17
     - celaeno_lpm
     - cts
     - -4.0
     - -4.5
     - +4.9 (FF)
     - 
     - 
     - 30,711, 5,326.0
     - :doc:`r20_release_run`
   * - R20
     - celaeno_lpm
     - route, eco and final
     - +1.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - 36,015, 5,730.9
     - :doc:`r20_release_run`
   * - S31
     - celaeno_lpm
     - sign-off
     - +1.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r20_release_run`
   * - D6
     - both
     - own checks, flat timing with and without the drop
     - +0.2
     - 0
     - +2.8 (FF)
     - 
     - 
     - every own check PASS
     - :doc:`r20_release_run`
   * - L10
     - lpm_pipe
     - release
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r20_release_run`
   * - L11
     - celaeno_lpm
     - release
     - +1.2
     - 0
     - +1.8 (FF)
     - 0
     - 0
     - SIGNOFF PASS
     - :doc:`r20_release_run`
   * - K2
     - both
     - own check, scan isolation on release 1.1's netlists
     - 
     - 
     - 
     - 
     - 
     - PASS, 17,789 register bits over 11,848 cycles
     - :doc:`k2_scan_isolation`
   * - E1
     - celaeno_lpm
     - timing ECO trial on R20's routes, incremental route
     - 
     - 
     - 
     - 
     - 428
     - 25 hold buffers, 48 new or resized cells
     - :doc:`r21_incremental_eco`
   * - E2
     - celaeno_lpm
     - timing ECO trial, setup repair with buffering
     - 
     - 
     - 
     - 
     - 
     - stopped, RSZ-0074
     - :doc:`r21_incremental_eco`
   * - E3
     - celaeno_lpm
     - timing ECO trial, as E2 with new guides
     - 
     - 
     - 
     - 
     - 
     - stopped, RSZ-0074
     - :doc:`r21_incremental_eco`
   * - S32
     - lpm_pipe
     - sign-off under scan ports by mode (P17's database)
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 28 passed, ``record`` fails on 8 exceptions against 4 recorded
     - :doc:`r21_incremental_eco`
   * - T20
     - celaeno_lpm
     - place
     - +39.5
     - 0
     - +1.4 (FF)
     - 
     - 
     - 27,456, 4,887.2
     - :doc:`r21_incremental_eco`
   * - C18
     - celaeno_lpm
     - cts
     - +11.4
     - 0
     - +5.0 (FF)
     - 
     - 
     - 30,591, 5,295.8
     - :doc:`r21_incremental_eco`
   * - R21
     - celaeno_lpm
     - route, eco and final (one slew miss at ``u_pipe3/scan_in[1]``)
     - +26.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 32,092, 5,420.1
     - :doc:`r21_incremental_eco`
   * - S33
     - celaeno_lpm
     - sign-off of R21
     - +26.7
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - FAIL: crossings (16 scan_in ports), electrical (1 pin), levels, record
     - :doc:`r21_incremental_eco`
   * - P18
     - lpm_pipe
     - synthesis to final (clean build, 40% of slew margin)
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r22_slew_mend`
   * - T21
     - celaeno_lpm
     - place
     - +39.5
     - 0
     - +1.4 (FF)
     - 
     - 
     - 27,522, 4,901.9
     - :doc:`r22_slew_mend`
   * - C19
     - celaeno_lpm
     - cts
     - +14.3
     - 0
     - +5.0 (FF)
     - 
     - 
     - 30,589, 5,303.5
     - :doc:`r22_slew_mend`
   * - R22
     - celaeno_lpm
     - route, eco and final (the slew miss at ``u_pipe3/scan_in[1]`` again)
     - +40.2
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 32,150, 5,434.2
     - :doc:`r22_slew_mend`
   * - P19
     - lpm_pipe
     - synthesis to final (first release run of release 1.2, 864c803)
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r23_release_run`
   * - T22
     - celaeno_lpm
     - place
     - +45.4
     - 0
     - +13.6 (FF)
     - 
     - 
     - 31,233, 5,495.1
     - :doc:`r23_release_run`
   * - C20
     - celaeno_lpm
     - cts (every miss from ``scan_en``, which only the flow times at 1.2 GHz)
     - -24.2
     - -170.6
     - +4.5 (FF)
     - 
     - 
     - 33,997, 5,895.6
     - :doc:`r23_release_run`
   * - R23
     - celaeno_lpm
     - route, eco and final
     - +30.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 35,322, 6,011.2
     - :doc:`r23_release_run`
   * - S34
     - lpm_pipe
     - sign-off of P19
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed
     - :doc:`r23_release_run`
   * - S35
     - celaeno_lpm
     - sign-off of R23 (make signoff then stopped at the stale supply sensitivity)
     - +30.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; 189.31 mW
     - :doc:`r23_release_run`
   * - D7
     - both
     - own checks on the R23 build (dea3bf3)
     - +30.8 flat, +6.1 with the drop
     - 0
     - +5.0 (FF)
     - 
     - 
     - 18 of 18 pass
     - :doc:`r23_release_run`
   * - L12
     - lpm_pipe
     - release run on P19
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 29 passed
     - :doc:`r23_release_run`
   * - L13
     - celaeno_lpm
     - release run on R23
     - +30.8
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 passed
     - :doc:`r23_release_run`
   * - P20
     - lpm_pipe
     - synthesis to final (second release run of release 1.2, dea3bf3)
     - +5.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,195, 1,010.4
     - :doc:`r24_release_run`
   * - S36
     - lpm_pipe
     - sign-off of P20
     - +5.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed
     - :doc:`r24_release_run`
   * - T23
     - celaeno_lpm
     - place
     - +45.4
     - 0
     - +13.6 (FF)
     - 
     - 
     - 31,233, 5,495.1
     - :doc:`r24_release_run`
   * - C21
     - celaeno_lpm
     - cts (13 cells more than C20 from the same inputs)
     - -24.2
     - -170.6
     - +4.5 (FF)
     - 
     - 
     - 34,010, 5,896.6
     - :doc:`r24_release_run`
   * - R24
     - celaeno_lpm
     - route, eco and final (the ECO's incremental route and its whole-top fallback both end at 1,282 violations)
     - +17.2
     - 0
     - +5.2 (FF)
     - 0
     - 1,282
     - 35,335, 6,014.0
     - :doc:`r24_release_run`
   * - S37
     - celaeno_lpm
     - sign-off of R24, stopped after 12 checks had passed
     - 
     - 
     - 
     - 
     - 1,282
     - not run to its end
     - :doc:`r24_release_run`
   * - R25
     - celaeno_lpm
     - eco and final again on R24's routes, the fallback in a child session
     - +28.1
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 35,335, 6,014.0
     - :doc:`r24_release_run`
   * - S38
     - celaeno_lpm
     - sign-off of R25 (not a release run)
     - +28.1
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 29 passed, ``record`` fails on release 1.1's recorded figures; 189.29 mW
     - :doc:`r24_release_run`
