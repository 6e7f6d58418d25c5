Runs
====

Each row is one run of the flow or of a check that decided something. WNS and
TNS are setup figures at the slow corner, hold is the worst hold slack before
hold repair unless the stage says otherwise, and area is the standard-cell
area. A dash means the stage does not give the figure.

The file ``signoff.csv`` beside this page is written by ``signoff run --record``
and holds the main figures of the last recorded run of each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lanes`
     - epd_slice
     - RTL ``065da8d``
     - synthesis, LANES 5 and 10; bench at 5 lanes
     - 
     - 
     - 
     - 
     - 
     - 240,171 / 292,873
   * - :doc:`r1_slice_place`
     - epd_slice
     - ``bbf9e32``
     - detailed placement
     - -0.452
     - -5.443
     - -0.738
     - 
     - 
     - 361,628
   * - :doc:`r2_top_place`
     - epd_engine
     - ``2de648f``
     - placement and setup repair
     - -0.058
     - -1.05
     - -0.594
     - 
     - 
     - 
   * - :doc:`r2_top_place` (again)
     - epd_engine
     - ``8d1109b``
     - placement and setup repair
     - -0.058
     - -0.891
     - -0.607
     - 
     - 
     - 
   * - :doc:`r3_placement`
     - epd_slice
     - ``7e94c6d``
     - detailed placement (CI's flow, clean clone)
     - +0.241
     - 0
     - -0.738
     - 
     - 
     - 360,160
   * - :doc:`r3_placement`
     - epd_engine
     - ``7e94c6d``
     - placement and setup repair (CI's flow)
     - -0.091
     - -0.203
     - -0.596
     - 
     - 
     - 447,366
   * - :doc:`r4_top_backend`
     - epd_engine
     - after ``8d1109b``
     - clock trees and repair, quarter trees
     - -0.048
     - -0.061
     - 0.079 after repair
     - 
     - 
     - 511,042
   * - :doc:`r4_top_backend`
     - epd_engine
     - after ``8d1109b``
     - global route, failed (GRT-0116)
     - 
     - 
     - 
     - 49,162
     - 
     - 
   * - :doc:`r4_top_backend` (again)
     - epd_engine
     - after ``8d1109b``
     - global route, top's own reserve, failed (GRT-0116)
     - 
     - 
     - 
     - 28,014
     - 
     -
   * - :doc:`r5_slice_backend`
     - epd_slice
     - ``fa3447e`` (RTL before it)
     - clock tree and repair
     - +0.253
     - 0
     - +0.050 slow, +0.012 fast, after repair
     - 
     - 
     - 373,540
   * - :doc:`r5_slice_backend`
     - epd_slice
     - ``fa3447e`` (RTL before it)
     - global route with repair, failed (GRT-0232)
     - +0.078
     - 
     - +0.050 after repair
     - 83
     - 
     - 

   * - :doc:`r6_slice_channel`
     - epd_slice
     - ``98480f2``
     - placement, north channel 120 um, 49%
     - +0.130
     - 0
     - -0.686
     - 
     - 
     - 366,124
   * - :doc:`r6_slice_channel`
     - epd_slice
     - ``98480f2``
     - global route (0 overflow), detailed route stopped
     - -2.064
     - -8.125
     - -0.375
     - 0
     - 30,776 after 2 iterations
     - 410,674

   * - :doc:`r7_top_strip`
     - epd_engine
     - ``92ff4e1`` RTL, 450 um strip
     - global route, previous slice size (run A)
     - +0.039 after repair
     - 
     - +0.076 after repair
     - 0
     - 
     - 456,577
   * - :doc:`r7_top_strip`
     - epd_engine
     - ``9d110fc``
     - detailed route (run E)
     - +0.002 at global route
     - 
     - +0.081 at global route
     - 0
     - 0
     - 470,035 placed
   * - :doc:`r8_slice_route`
     - epd_slice
     - ``8c3bb68`` on the 49% outline
     - detailed route, stopped in its third pass
     - +0.062 at global route
     - 0
     - +0.053 slow, -0.027 fast
     - 0
     - 19,118 after 3 passes
     - 
   * - :doc:`r8_slice_route`
     - epd_slice
     - ``8c3bb68``, 40% outline
     - detailed route and antenna round
     - +0.025 at global route
     - 0
     - +0.099 slow, +0.007 fast
     - 0
     - 0
     - 


   * - :doc:`r9_signoff`
     - epd_slice
     - ``f6fefc0``, RTL ``92ff4e1``
     - routed, GDS, whole sign-off (FAIL)
     - -2.451
     - 
     - -0.010 fast
     - 
     - 0
     - 415,973
   * - :doc:`r9_signoff`
     - epd_engine
     - ``9d110fc``, RTL ``92ff4e1``
     - routed, GDS, whole sign-off (FAIL)
     - -1.483
     - 
     - -0.005 fast
     - 
     - see the record
     - 540,356

   * - :doc:`r10_closure`
     - epd_slice
     - ``cc6e633``, RTL ``065da8d``
     - routed (fitted wire RC), GDS, whole sign-off (FAIL, 24 passed)
     - +0.039
     - 0
     - -0.058 fast
     - 0
     - 0
     - 420,077
   * - :doc:`r10_closure`
     - epd_engine
     - ``cc6e633``, RTL ``065da8d``
     - routed (fitted wire RC), GDS, whole sign-off (OPEN, 27 passed)
     - +0.273
     - 0
     - +0.014
     - 0
     - 0
     - 548,876

   * - :doc:`r11_top_strip`
     - epd_engine
     - ``88176b8``, RTL ``065da8d``
     - strip from the data flow, through global route
     - -0.064
     - -0.201
     - +0.082
     - 0
     - 
     - 
   * - :doc:`r13_slice_closure`
     - epd_slice
     - ``3de1999``, RTL ``065da8d``
     - r10's layout and the routed ECO, GDS, whole sign-off (PASS, 30 passed)
     - +0.040
     - 0
     - +0.004
     - 0
     - 0
     - 420,520

   * - :doc:`r13_top`
     - epd_engine
     - ``5b5a2db``, RTL ``065da8d``
     - strip from the data flow on the r13 slice views, routed ECO, GDS, whole sign-off
     - +0.029
     - 0
     - +0.070
     - 0
     - 0
     - 542,535
   * - :doc:`r13_flat`
     - both
     - r13 layouts
     - flat timing, clock report, hold buffers
     - -0.165
     - -4.205
     - -0.030 fast
     - 
     - 
     - 
   * - :doc:`r14_rebuild`
     - epd_slice
     - ``fe28324``, RTL ``065da8d``
     - make signoff from an empty build/, clock rebalanced in the routed ECO, GDS, whole sign-off (PASS, 30 passed)
     - +0.043
     - 0
     - +0.003
     - 0
     - 0
     - 420,634
   * - :doc:`r14_rebuild`
     - epd_engine
     - ``7bb8349`` (final stage), RTL ``065da8d``
     - rebuilt on the r14 slice views, routed ECO, GDS, whole sign-off (no verdict: the session ended during its DRC; LVS had stopped on the slice's unsigned final GDS)
     - +0.069
     - 0
     - +0.068
     - 0
     - running
     - 542,110
   * - :doc:`r14_rebuild`
     - both
     - r14 layouts
     - flat timing (PASS), clock report, hold buffers
     - +0.043
     - 0
     - +0.007 fast
     - 
     - 
     - 
   * - :doc:`r15_top_rebuild`
     - epd_slice
     - r14's final layout, RTL ``065da8d``
     - whole sign-off of the final ECO pass's layout (PASS, 30 passed)
     - +0.043
     - 0
     - +0.003
     - 0
     - 0
     - 420,634
   * - :doc:`r15_top_rebuild`
     - epd_engine
     - ``73dcc02`` to routing, ``b629615`` final stage, RTL ``065da8d``
     - rebuilt from synthesis (host ports beside rows, trunk arms aligned in the ECO), GDS, whole sign-off (OPEN: 30 passed, mutants open under its tool: row)
     - +0.090
     - 0
     - +0.066
     - 0
     - 0
     - 542,262
   * - :doc:`r15_top_rebuild`
     - both
     - r15 layouts
     - flat timing (PASS), clock report (0.491 ns flops of both levels), hold buffers, strict antenna deck (PASS)
     - +0.043
     - 0
     - +0.008 fast
     - 
     - 
     - 

   * - :doc:`r16_trunk_head`
     - epd_slice
     - r14's final layout, RTL ``065da8d``, bench with long waveforms
     - whole sign-off on the new bench (PASS, 30 passed)
     - +0.043
     - 0
     - +0.003
     - 0
     - 0
     - 420,634
   * - :doc:`r16_trunk_head`
     - epd_engine
     - r15's routed top, final stage with ``EPD_TRUNK_AT_HEAD=1``
     - routed ECO with the trunk buffer at the arm's head: arms 0.042/0.051 ns after alignment; stopped in a detailed route (guides tiles pass, 96 violations)
     - +0.091 after setup round 2
     - 0
     - +0.072 fast after hold repair
     - 
     - 
     - 
   * - :doc:`r16_trunk_head`
     - epd_engine
     - r15's layout, bench with long waveforms
     - whole sign-off (OPEN: 30 passed, mutants open under its tool: row)
     - +0.090
     - 0
     - +0.066
     - 0
     - 0
     - 542,262

   * - :doc:`r17_release`
     - epd_slice
     - clean clone at ``bc715ea``, empty build, RTL ``065da8d``
     - ``make signoff`` from nothing: same databases as r14; whole sign-off (PASS, 29 passed) and release run (PASS, 30 passed)
     - +0.043
     - 0
     - +0.003
     - 0
     - 0
     - 420,634
   * - :doc:`r17_release`
     - epd_engine
     - clean clone at ``bc715ea``, empty build, RTL ``065da8d``
     - ``make signoff`` from nothing: same databases as r15; whole sign-off (OPEN: 29 passed, mutants open under its tool: row)
     - +0.090
     - 0
     - +0.066
     - 0
     - 0
     - 542,262
   * - :doc:`r18_lane_select`
     - epd_engine
     - r17's clone and build (``bc715ea``, RTL ``065da8d``); then RTL ``9d6be81``
     - release run at ``-j 1`` stopped after 15 checks passed (mutant proof killed at 43.7 GB); on the new RTL ``--only mutants``: PASS, 29 of 30, 20 of 20, 377 s
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`r18_lane_select`
     - epd_slice
     - clean clone at ``9d6be81``, empty build (release run at ``c3e940f``)
     - ``make signoff`` from nothing: whole sign-off (PASS, 30 passed) and release run (PASS, 31 passed), locked limits compared
     - +0.140
     - 0
     - +0.028
     - 0
     - 0
     - 412,344
   * - :doc:`r18_lane_select`
     - epd_engine
     - same clone, flow of ``c4a57fd`` from its scan stage
     - global route (0 overflow); detailed route stalled after the antenna repair (61 violations left in its "guides tiles" pass); stopped
     - 
     - 
     - 
     - 0
     - 
     - 
   * - :doc:`r19_antenna_rounds`
     - epd_engine
     - trials on r18's route and in the clones ``c5`` and ``c6``, RTL ``9d6be81``
     - antenna repair after detailed routing: whole-top routes after each round (16, 7, 10; 16, 8, 7; 16, 10 nets over the ratio) and rounds that keep every other wire (10 to 0; on the flow's route 16 to 4, then a stall in the second round)
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`r19_antenna_rounds`
     - epd_engine
     - ``c6`` at ``c31711c`` (views ``2c3db49``), RTL ``9d6be81``, on r18's slice
     - detailed route with one antenna round, routed ECO (antenna rounds 7, 4, 2, 0), GDS, views; whole sign-off with ``--record``: SIGNOFF PASS, 31 passed, locked limits compared; flat checks pass but for the clock report; release run: SIGNOFF PASS, 32 passed
     - +0.024
     - 0
     - +0.059
     - 0
     - 0
     - 541,381

   * - :doc:`r20_clock_plan`
     - epd_slice
     - ``c7``, flow of ``3cd52e2`` (RTL ``9d6be81``), from r18's route
     - routed ECO with the bank clock trim and a 0.30 ns flop window, views; whole sign-off with ``--record``: SIGNOFF PASS, 30 passed, locked limits compared
     - +0.148
     - 0
     - +0.047
     - 0
     - 0
     - 412,498
   * - :doc:`r20_clock_plan`
     - epd_engine
     - ``c7``, flow of ``3cd52e2`` (RTL ``9d6be81``), on r20's slice views
     - synthesis to GDS with the region alignment and the trunk arm's sizing in the ECO, views; whole sign-off with ``--record``: SIGNOFF PASS, 31 passed, locked limits compared; every project check passes
     - +0.043
     - 0
     - +0.064
     - 0
     - 0
     - 541,462
   * - :doc:`r21_release`
     - epd_slice
     - fresh clone of ``054edfc`` (RTL ``9d6be81``), empty build
     - ``make release``: synthesis to GDS, views, release run SIGNOFF PASS, 31 passed, record 15 of 15, locked limits compared; layouts equal to r20's
     - +0.148
     - 0
     - +0.047
     - 0
     - 0
     - 412,498
   * - :doc:`r21_release`
     - epd_engine
     - fresh clone of ``054edfc`` (RTL ``9d6be81``), empty build
     - ``make release``: synthesis to GDS, views, release run SIGNOFF PASS, 32 passed, record 16 of 16; every project check passes; release 1.1 (2 h 23 min)
     - +0.043
     - 0
     - +0.064
     - 0
     - 0
     - 541,462
   * - :doc:`r22_stop_eco`
     - epd_engine
     - ``eco/stop_rtl.patch`` on RTL ``9d6be81``; stop ECO on r21's top
     - ECO trials through GDS and views; one sign-off run stopped early
     - +0.043
     - 0.000
     - +0.064
     - 
     - 
     - 
   * - :doc:`r23_mends`
     - epd_engine
     - ``eco/stop_rtl.patch`` and ``eco/mend_rtl.patch`` on RTL ``9d6be81``;
       ECO with a proven patch on a rebuilt r21 top
     - ECO through GDS and views; sign-off run and reruns; 21 antenna nets,
       2 slew pins
     - +0.035
     - 0.000
     - +0.063
     - 
     - 0
     - 543,549
   * - :doc:`r24_reset`
     - epd_slice, epd_engine
     - ``eco/reset_rtl.patch`` on the slice (not applied in the end); the
       top's ECO on r23's patches with the antenna diode list
     - slice: proven patch, route stalled at about 70 violations; top: ECO
       through GDS and views, sign-off run
     - +0.020
     - 0.000
     - +0.063
     - 0
     - 0
     - 543,816
   * - :doc:`r25_reset_order`
     - epd_slice, epd_engine
     - the acknowledge mend in ``eco/mend_rtl.patch``; ``eco/reset_rtl.patch``
       applied; the slice's ECO routed whole and closed by release 1.1's
       routed ECO; the top's ECO on its views
     - slice: ECO through GDS and views, sign-off run (FAIL: frozen,
       electrical, goals); top: ECO through GDS and views, sign-off run
     - -0.002
     - -0.002
     - +0.063
     - 0
     - 0
     - 
   * - :doc:`r26_eco_closure`
     - epd_slice, epd_engine
     - the slice ECO's repair without clock steps, its clk root net on
       TopMetal1, a port driver sized in place; the top ECO's closure stage
     - slice: SIGNOFF PASS (31); top: SIGNOFF PASS (32)
     - +0.073
     - 0.000
     - +0.063
     - 0
     - 0
     - 544,230
   * - :doc:`r27_clock_wires`
     - epd_slice
     - the slice ECO's clock nets given release 1.1's wires
       (``flow/epd_slice/eco_clock_wires.py``), three trials;
       ``clock_compare`` read at release 1.1's pin
     - slice repair stage, not to its end; flow and layouts stay r26's
     - 
     - 
     - 
     - 
     - 
     - 

.. toctree::
   :hidden:

   lanes
   r1_slice_place
   r2_top_place
   r3_placement
   r4_top_backend
   r5_slice_backend
   r6_slice_channel
   r7_top_strip
   r8_slice_route
   r9_signoff
   r10_closure
   r11_top_strip
   r13_slice_closure
   r13_top
   r13_flat
   r14_rebuild
   r15_top_rebuild
   r16_trunk_head
   r17_release
   r18_lane_select
   r19_antenna_rounds
   r20_clock_plan
   r21_release
   r22_stop_eco
   r23_mends
   r24_reset
   r25_reset_order
   r26_eco_closure
   r27_clock_wires
