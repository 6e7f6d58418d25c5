Run r19: antenna rounds that keep the top's routes, and the top on RTL 9d6be81
=============================================================================

Run r19 takes up where r18 stopped: the top's detailed route on RTL
``9d6be81``, whose route after the antenna repair stalled in the router's
"guides tiles" pass. It finds a way to mend the nets that break the antenna
ratio after detailed routing without that stall, builds the top to GDS on
it, and signs it off.

The builds ran in a clone of the repository under ``/var/cache/epd/c5``,
which held r18's build (the slice built, signed off and released on
``9d6be81``, the top up to its global route), and in a copy of it under
``/var/cache/epd/c6``, with the locked limits beside the clone so that
``lock`` compares them. Both clones were pulled to each commit named below
before their runs.

Antenna repair after detailed routing
-------------------------------------

Every trial started from the same first detailed route of the top, which is
the same in every run on this flow (16 nets over the cumulative-area ratio of
200 after it, up to 440, in r18 and in each run here). Most of the nets are
long strip nets: ``u_rect_unit``'s column-decode buffers, the ``mask``
nets into the slices' muxes and the scan trees, with gates 500 to 2,300 um
apart. Where one breaks the ratio, a long Metal3 piece joins a gate, and
the driver joins the piece only through Metal4 or Metal5.

.. list-table::
   :header-rows: 1

   * - Way
     - Where
     - Nets over the ratio after each round
     - Route
   * - the flow's ``repair_antennas``, then the whole top routed again from
       its guides (every wire destroyed)
     - trial on r18's route (``probe19/trialA``), 7 threads
     - 16, 7, 10 (six of the 7 and all 10 had passed the round before);
       stopped
     - 0 violations after each round, about 13.5 minutes a round
   * - a diode beside every gate of each failing net, then the whole top
       routed again (commit ``ec5a77b``)
     - ``c5``, 7 threads
     - 16, 8, 7 (none of the 8 among the 16); stopped in the third round
     - 0 violations, 12.5 minutes a round
   * - the same, with diodes also at every gate of the nets within half of
       the limit (``37046ca``: 216 nets and 750 diodes in the first round)
     - ``c6``, 7 threads
     - 16, 10; stopped in the second round
     - 0 violations
   * - a diode beside every gate of each failing net, every placed cell fixed,
       only those nets routed again (every other wire kept)
     - trial on the second route of the first row (``probe19/trialB``),
       7 threads
     - 10, 0
     - 0 violations after a "guides tiles" pass, 3 min 48 s

A route of the whole top ends clean, but it moves the long pieces of other
nets, and as many nets break the ratio after it as before. Of the eight
nets that broke it after the second row's first round, six had stood at 0.64
to 1.5 times the limit on the first row's route (read from
``check_antennas -verbose``), which led to the third row's margin; that made
no difference. With every other cell fixed and every other wire kept, the
route took the ten nets to none in one round. In r18 the flow's own repair
had put six diodes in, after which its route started from 491 violations and
stalled; whether cells moved there was not read.

The fourth row became the top's flow in commit ``bbe71c5``
(``flow/epd_engine/drt_antennas.tcl``, with ``SKIP_ANTENNA_REPAIR_POST_DRT``
set and the diode procedure shared with ``antennas.tcl`` in
``flow/epd_engine/diodes.tcl``), in up to four rounds. On the top's route at
8 threads (``c6``) its first round put 58 diodes beside the gates of the 16
nets, whose route went 2,851, 550, 516, 10, 0 violations (the fifth pass a
"guides tiles" one) and left 4 nets over the ratio (``u_rect_unit/net2312``,
``net3666``, ``g_decode[0].at_first[7]`` and ``scan_in[0]``), new ones that
the route had moved. The second round put 16 diodes on those 4, and its
route went 909, 120, 68 violations and then stayed in the start-up of its
"3rd guides tiles iteration" from 17:50 until it was stopped at 18:08, on one
thread and growing to 5.9 GB. A stack trace (``gdb -p``) showed where:

.. code-block:: text

   drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*)
   drt::FlexGCWorker::Impl::init(drt::frDesign const*)
   drt::FlexDRWorker::init(drt::frDesign const*)
   drt::FlexDRWorker::main(drt::frDesign*)
   drt::FlexDR::processWorkersBatch(...)
   drt::FlexDR::guideTilesFlow(...)

that is, one worker of the pass building the polygon corners of a net's pin
shapes, which for a worker of ordinary size takes well under a second. The
four nets span 650 um at most, so the worker's size does not come from their
guides; which net it was building was not found. Trial B's round, at 7
threads, had passed the same kind of pass from 80 violations in seconds.

The flow therefore runs one round (commit ``c31711c``) and leaves the nets
that it does not mend to the routed ECO's antenna rounds, whose first round
keeps every routed cell fixed as well
(``flow/common/routed_eco.tcl``).

The top's build on RTL ``9d6be81``
----------------------------------

``make -C flow top-route`` and then ``top-final top-views`` at
``NUM_CORES=8 TOP_CORES=8`` in ``c6`` at ``c31711c``, with nothing else heavy
on the machine. The stages up to the global route were those of r18's build
(their stamps and databases unchanged: 0 overflow, the flow's antenna
repair at global route 59, 14, 1, 0 violations with 69 jumpers and 28
diodes, 864 diodes at the slice boundary).

.. code-block:: text

   top: detailed route took 13:47   first route 0 violations, 16 nets over the ratio;
                                    drt_antennas round 1: 58 diodes, 0 violations, 4 nets left (177 s)
   top: routed ECO took 21:48
   top: final report took 0:56
   top: GDS merge took 0:08

The routed ECO (``flow/common/routed_eco.tcl``), from its log:

.. code-block:: text

   eco: Routed, extracted: setup slow -0.292 ns (TNS -1.375), hold fast 0.033 ns (TNS 0.000), hold slow 0.201 ns
   eco: trunk arms: east minus west 0.076 ns slow, 0.048 ns fast (slice clock pins)
   eco: clk_trunk_west_buffer/A: sg13g2_buf_8 added, trunk arms from 0.076/0.048 to about -0.012/0.018 ns apart (slow/fast)
   eco: After the electrical repair: setup slow -0.288 ns (TNS -1.128), hold fast 0.033 ns (TNS 0.000), hold slow 0.201 ns
   eco: After setup round 1: setup slow 0.126 ns (TNS 0.000), hold fast 0.032 ns (TNS 0.000), hold slow 0.196 ns
   eco: After the hold repair: setup slow 0.126 ns (TNS 0.000), hold fast 0.059 ns (TNS 0.000), hold slow 0.228 ns
   eco: antenna round 1, 7 nets with antenna faults
   eco: antenna round 2, 4 nets with antenna faults
   eco: antenna round 3, 2 nets with antenna faults
   eco: antenna round 4, 0 nets with antenna faults
   eco: After the ECO: setup slow 0.024 ns (TNS 0.000), hold fast 0.059 ns (TNS 0.000), hold slow 0.228 ns
   eco: clk flops: 3204, arrivals 2.923 to 3.219 ns, spread 0.296 ns, median 3.093 ns at the slow corner
   eco: trunk arms: east minus west -0.012 ns slow, 0.014 ns fast (slice clock pins)

Each antenna round's route passed its "guides tiles" passes (the first
round's went 1,036, 100, 63, then 5, 5 and 0 in a "stubborn tiles" pass; the
second round freed 61 cells beside its 9 diodes and moved none). The antenna
diodes took setup from +0.126 to +0.024 ns at the ECO's extraction, which is
above the ECO's closing threshold of 0.02 ns, so its closing round measured
and repaired nothing. The trunk's two arms were -0.016 ns apart once the
alignment was routed and end -0.012 ns apart at the slow corner (r15 to r17:
0.132 ns between the slices' earliest flops once the antenna rounds had put
a diode on an arm's wire); this time no diode went on an arm.

Layout figures from the project's scripts on the final databases (``make -f
scripts/checks.mk hold_buffers utilization``):

.. code-block:: text

   hold_buffers: epd_slice 556 hold cells, 9052 of 412344 um2, 2.20% (limit 10%)
   hold_buffers: epd_engine 203 hold cells, 3315 of 541381 um2, 0.61% (limit 10%)
   hold_buffers: whole design 39523 of 2190757 um2, 1.80%
   utilization: epd_slice 53.4% against 52%, band 38 to 62%: inside
   utilization: epd_engine 47.9% against 52%, band 25 to 60%: inside

The layout picture is ``runs/top_route_r19.png`` (``scripts/layout_picture.py``
on ``6_final.odb``). The views were committed in ``2c3db49`` (``make -C flow
top-views-commit``) and ``views/manifest.tsv`` in ``53f1062``
(``scripts/manifest.py`` in two passes: the slice's entries stamped r18 from
a worktree at ``c3e940f``, where its views were committed, then the top's
stamped r19).

The top's whole sign-off
------------------------

``signoff run signoff/epd_engine.toml -j 8 --record --out
build/signoff/epd_engine`` in ``c6`` at ``2c3db49`` (the views committed),
from 18:41, with the project's checks beside it from 18:43:

.. code-block:: text

   PASS  lock 2 of 2, rebuilt 6 of 6, design 14 of 14, size, antenna, placement, grid 7 of 7,
         structure, bench 16 of 16, equiv, crossings, parasitics, corners 12 of 12,
         electrical 19 of 19, slack 39 of 39, constrained, clocks, sdc, exceptions,
         macros 15 of 15, gatesim 24 of 24, power, ir, coverage, routing, rtl,
         mutants 2 of 2 (1,325 s), lvs 12 of 12, drc 3 of 3 (2,443 s), levels, goals
   N/A   frozen, faults, record (14 figures written to runs/signoff.csv)
   SIGNOFF PASS epd_engine: 31 passed; not applicable: frozen, faults, record

.. code-block:: text

   setup +0.024 ns (func, slow), hold +0.059 ns (func, fast); shift: setup +3.281 ns, hold +0.059 ns
   DRC 0 markers, LVS 12 of 12, router violations 0, antenna pass
   IR drop 0.178% (VDD), 0.150% (VSS); power 128.21 mW (each slice counted at its own 22.43 mW)
   die 4,423.68 x 2,158.38 um = 9,547,982 um2 (goal 9,600,000); 29,180 placed cells, 541,381 um2
   coverage 99.3% lines, 98.6% branches; bench_pass_cycles 3,004
   mutants 29 of 30 (survivor 11; 12 and 21 set aside by rule, one equivalent), 20 of 20 in control

This is the first whole sign-off of the top on RTL ``9d6be81``, and the
first at the top with the mutant check inside the run passing (on RTL
``065da8d`` its proof step was killed for memory in every whole run).

The project's checks
--------------------

``make -f scripts/checks.mk checks`` in ``c6`` from 18:43, on the r19 top,
r18's slice and the sign-off parasitics of both levels; ``ir_split`` needs
the top's ``report.json``, which the sign-off run writes at its end, so it
failed in the first pass ("no sign-off report") and was run again at 19:32:

.. code-block:: text

   flat_timing     PASS  func slow setup +0.024 ns, func fast hold +0.031 ns; boundary
                         setup +1.056 in, +1.724 out (slow), hold +0.192 in, +0.254 out (fast)
   clock_report    FAIL  func and shift slow: clk flop spread 0.560 ns over 0.4;
                         each slice's SRAM lead 0.232 to 0.233 ns over 0.2
   hold_buffers    PASS  slice 2.20%, top 0.61%, whole design 1.80% (limit 10%)
   exceptions      PASS
   utilization     PASS  slice 53.4%, top 47.9%
   tm2_spacing     PASS  0 lines wider than 5 um
   antenna_strict  PASS  6 gates over 200 (200.2 to 200.4 on Metal3, Metal4, Metal5), none over 220
   ir_split        PASS  VDD sum 0.263%, VSS sum 0.255% (limit 2.5%), at 19:32
   xcheck_reset    PASS
   scan_shift      PASS  every chain of both levels shifted in exactly its length
   rtl_equiv       PASS

Worst paths of the flat timing report (``build/scripts/flat_timing/func_slow.rpt``
and ``func_fast.rpt``), with the clock arrival at the launching and the
capturing pin, read from the report (times in ns from the clock edge at
``clk``; the capture edge is 10 ns later for setup):

.. code-block:: text

   func slow setup, inside the top (worst of all):
     u_sequencer/line_sample/CLK 3.205 -> u_rect_unit/mask[98]/D: data 12.161, capture CLK 12.798, slack +0.024
   func slow setup, into a slice:
     panel_line_start (input) -> u_slice3/u_strobe/line_q/D: data 11.286, capture CLK 12.973, slack +1.056
   func slow setup, out of a slice:
     u_slice2/u_drive_out/drive[9]/CLK 3.380 -> panel_drive[49] (output): data 4.694, slack +1.724
   func fast hold, inside a slice (worst of all):
     u_slice1/u_state_rmw/din_q[0][68]/CLK 1.272 -> u_slice1/u_state1/u_macro A_DIN[8]: data 1.750, capture 1.325, slack +0.031
   func fast hold, into a slice:
     slice_row_mask[129]/CLK 1.244 -> u_slice2/u_state_rmw/mask_q[19]/D: data 1.707, capture CLK 1.592, slack +0.192
   func fast hold, out of a slice:
     u_slice1/u_strobe/line_taken/CLK 1.360 -> line_taken_received[1]/D: data 1.546, capture CLK 1.374, slack +0.254

The clock report at the slow corner (func; shift gives the same):

.. code-block:: text

   group           sinks   min ns   max ns   spread
   flops           13092    2.923    3.483    0.560
   sinks           13111    2.851    3.483    0.632
   top.flops        3204    2.923    3.219    0.296
   u_slice0.flops   2472    3.117    3.474    0.357
   u_slice1.flops   2472    3.109    3.466    0.357
   u_slice2.flops   2472    3.126    3.483    0.357
   u_slice3.flops   2472    3.084    3.441    0.357
   u_sliceN.sram       4    SRAM pins lead the earliest flop by 0.232 to 0.233 ns

The slices' earliest flops are 0.042 ns apart (limit 0.1 ns; 0.132 ns on
the r15 to r17 layouts), since the trunk's arms end 0.012 ns apart and no
antenna diode went on an arm. The flops of both levels still spread 0.560
ns, because the top's earliest flops run 0.161 ns ahead of the slices'
earliest, and the slice of r18 leads its flops with its SRAM clock pins by
0.232 ns against the plan's 0.2 ns (r14's slice: 0.075 ns); that slice
figure was not measured before this run, since the flat report needs the
top. Both stand as project rows in ``signoff/pending``. At the fast corner
the flops spread 0.302 ns and the SRAM lead is 0.073 to 0.076 ns.

The top's release run
---------------------

``signoff run signoff/epd_engine.toml -j 8 --release --out
build/signoff/epd_engine.release`` in ``c6`` after the recorded run, from
19:32 (the clone at ``2c3db49``, with ``views/manifest.tsv`` and
``runs/signoff.csv`` as committed in ``53f1062`` and ``f0a2aa7``). A first
attempt with ``--release --record`` together was refused:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make release`` now runs the recorded whole runs first (``f5849b0``).
The release run:

.. code-block:: text

   PASS  lock 2 of 2, rebuilt 6 of 6, ... mutants 2 of 2, lvs 12 of 12, drc 3 of 3, levels, goals
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS epd_engine: 32 passed; not applicable: frozen, faults

with ``"release": true`` in its report and the same figures as the
recorded run. With the slice's release run of r18 (SIGNOFF PASS, 31 passed,
at ``c3e940f``) this makes release 1.0 on RTL ``9d6be81`` (doc/release.rst),
built in two runs in one clone rather than by one ``make release`` from an
empty build.

What is open
------------

- The plan's 0.4 ns for the flops of both levels together (0.560 ns) and
  the slices' SRAM lead of 0 to 0.2 ns (0.232 ns), as project rows in
  ``signoff/pending``; the second needs a rebuild of the slice.
- A second antenna round at the detailed-route stage stalled in the router;
  the flow runs one round and relies on the ECO's rounds, which did not
  stall on this layout. The cause inside the router was not found.
- ``make release`` from one empty build has not been run whole.
- Setup at the top is +0.024 ns at the slow corner: the ECO's antenna
  diodes took it from +0.126 ns, and the ECO repairs setup only under
  0.02 ns.
