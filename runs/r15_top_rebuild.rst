Run r15: the slice's final layout signed off, the top rebuilt with its host ports beside rows and its trunk arms aligned in the ECO
==================================================================================================================================

Run r15 follows r14 (runs/r14_rebuild.rst) on RTL ``065da8d`` (unchanged).
The slice was not rebuilt: its sign-off ran again on the layout that r14's
build left (the final ECO pass, GDS SHA-256 ``f89c3245``). The top was
rebuilt from synthesis on the committed slice views (``views/epd_slice``, from
r14) with ``make -C flow top-route top-final top-views top-views-commit``
at 8 threads, from the flow of ``73dcc02`` up to routing and, for the final
stage, from ``b629615`` (the same trunk alignment code as ``73dcc02``, with
the new cell's supplies tied, and antenna rounds that lift dont_touch). The
stages up to routing read no file that changed between ``73dcc02`` and
``b629615``. Its sign-off ran as
a whole run at ``-j 8`` with ``--record``.

The slice
---------

Whole sign-off (``-j 2``, recorded, nothing else heavy on the machine):
**SIGNOFF PASS**, 30 checks passed, 2,317 s; frozen, levels, faults and record
not applicable. The figures equal those of r14's first ECO pass: setup
+0.043 ns (slow), hold +0.003 ns (fast), electrical 19 of 19, antenna, DRC,
LVS, routing, IR drop, mutants 29 of 30 and 20 of 20. So the slice's final
GDS now has a sign-off run of its own, and the top's ``lvs`` check finds it
clean (see the top's sign-off below). ``runs/signoff.csv`` was unchanged by the
record.

The top
-------

Host ports beside rows (``flow/epd_engine/pins.tcl``)
   In r14 the 36 host ports lay level with the overlay buffers, from 10 um
   below the core's top edge, where the core has 20 um between the die edge
   and the buffers and no rows. The hold repair's delay cells on
   ``host_data[5]`` and ``host_data[11]`` stood 115 um south of their ports,
   and the Metal2 down to them broke the antenna ratio (209 and 243 against
   200), with the rows beside the gates full (runs/r14_rebuild.rst). The
   ports are now centred between the slices' north edge and the overlay
   buffers' south edge (y = 1,865.5 to 1,953.7 um), where the strip's rows
   reach the west edge. Placed, the delay cells on those two inputs stand 4
   to 8 um from their ports (``hold5380`` at 8.2/1,882.4 um for
   ``host_data[5]``, ``hold5378`` at 8.2/1,893.8 um for ``host_data[11]``).

Metal5 unreserved at global route (``flow/epd_engine/route_layers.tcl``)
   The first global route of the new placement ended with 3 gcells one
   Metal5 track over (capacity 22, usage 23), all at x = 2,650 um, y = 1,901
   to 1,987 um, below the waveform table, where the strip's horizontal nets
   pass between the slices and the table. The count stayed at 3 from the
   20th of 30 extra iterations. Setting Metal5's reserve from 5% to none in
   ``fastroute.tcl`` changed nothing, because ORFS reads ``FASTROUTE_TCL``
   at the floorplan only and the database keeps the adjustments; the setting
   is now made just before global routing, as in the slice. Global route:
   no overflow (Metal5 at 26.6%), 3,126,196 um of wire. Detailed route:
   0 violations, 27:03 at 8 threads.

Trunk arms aligned in the routed ECO (``flow/epd_engine/trunk_eco.tcl``)
   In r14 the east arm's routed nets carried 25 to 35% more capacitance than
   the west arm's (``clk_trunk_east`` 279 fF against 222 fF; 380 um of Metal4
   jogs), and ``u_slice2`` and ``u_slice3`` took the clock 0.098 ns after
   ``u_slice0`` and ``u_slice1`` at the slow corner. A new first step of the
   top's ECO puts one buffer ahead of the early arm's buffer, chosen by trial.
   On a copy of r14's routed top (scratch folder) it chose an
   ``sg13g2_buf_8``, and after rerouting and extraction the arms were
   0.000 ns apart at the slow corner and 0.020 ns at the fast one; the top's
   flops then spread 0.203 ns.

The placed and clocked top (4_clock.rpt, placement parasitics): slice clock
pins within 0.020 ns (slow) and 0.014 ns (fast); top flops 0.232 ns (slow);
setup +0.124 ns and hold +0.080 ns after the tree's repair. At global route,
setup -0.02 ns on ``u_rect_unit/mask[295]``.

Routed and extracted, the top read -0.435 ns of setup (the global route's
estimate had been -0.02 ns), and the arms stood 0.139 ns apart (slow), more
than in r14. The worst paths, read in ``sta`` on the ECO's extraction after
its electrical repair (-0.522 ns, first run of the final stage), run from
``u_sequencer/line_sample`` through ``u_rect_unit``'s mask decode into
``u_rect_unit/mask[288..299]``, where an ``sg13g2_nor2_2`` drives 243 fF at a
1.56 ns slew and an ``sg13g2_a21oi_1`` drives an ``sg13g2_buf_1`` that drives
254 fF at 1.60 ns. The ECO's setup round resized these drivers and closed
setup in one round.

The final stage ran five times; the ECO report and edit list of the fifth
(``6_1_eco_timing.rpt``, 76 lines in ``6_1_eco_edits.rpt``; the fourth's
were the same line for line):

.. code-block:: text

   Routed, extracted: setup slow -0.435 ns (TNS -4.780), hold fast 0.054 ns (TNS 0.000), hold slow 0.267 ns
   trunk arms: east minus west 0.139 ns slow, 0.088 ns fast (slice clock pins)
   After the level's clock alignment: setup slow -0.626 ns (TNS -5.833), hold fast 0.074 ns (TNS 0.000), hold slow 0.267 ns
   trunk arms: east minus west -0.052 ns slow, 0.010 ns fast (slice clock pins)
   clk flops: 3204, arrivals 3.497 to 3.871 ns, spread 0.375 ns, median 3.653 ns at the slow corner
   After clock round 1: setup slow -0.621 ns (TNS -5.760), hold fast 0.074 ns (TNS 0.000), hold slow 0.265 ns
   clk flops: 3204, arrivals 3.529 to 3.871 ns, spread 0.342 ns, median 3.653 ns at the slow corner
   After the electrical repair: setup slow -0.522 ns (TNS -4.334), hold fast 0.074 ns (TNS 0.000), hold slow 0.265 ns
   After setup round 1: setup slow 0.091 ns (TNS 0.000), hold fast 0.074 ns (TNS 0.000), hold slow 0.263 ns
   Before closing round 1: setup slow 0.090 ns (TNS 0.000), hold fast 0.036 ns (TNS 0.000), hold slow 0.183 ns
   After the ECO: setup slow 0.090 ns (TNS 0.000), hold fast 0.036 ns (TNS 0.000), hold slow 0.183 ns
   clk flops: 3204, arrivals 3.526 to 3.947 ns, spread 0.421 ns, median 3.666 ns at the slow corner
   trunk arms: east minus west -0.121 ns slow, -0.038 ns fast (slice clock pins)

The alignment chose an ``sg13g2_buf_2`` for the west arm (estimated -0.001 ns
slow, 0.037 ns fast; routed and extracted -0.052 and 0.010 ns). Antenna
rounds then went 7, 4, 2, 1 (two rounds), 1 and 0 nets; every routed net is
clear of the antenna rule after the ECO, the two host inputs included. One
of the first round's seven was the west arm's wire, now ending at the
``sg13g2_buf_2``'s small gate; ``repair_antennas`` put a diode
(``ANTENNA_81``) on it. That diode and the wire that connects it took the
west arm from -0.052 to -0.121 ns (slow) against the east arm, so the ECO
ended with the four slice pins further apart than before it (see the clock
report below), and the top's flops of regions 0 and 1 moved up with them
(spread 0.421 ns).

Found while reading this run, and left as they are in the flow that built
it:

- The antenna rounds record a diode as an edit, and route its net again,
  only for a net of signal type SIGNAL. ``ANTENNA_81`` on the clock net
  ``clk_trunk_west_repeat`` is therefore missing from the edit list, and its
  net was not in the ECO's list of nets to reroute; the detailed route
  connected the diode all the same (the final database is routed, and the
  antenna check passes), but the edit list is incomplete.
- The trunk alignment runs before the repairs that can change the arms' wires
  (the antenna rounds), and nothing measures the arms again until the end.

The three earlier runs of the final stage:

#. With ``73dcc02``: the same trajectory up to the first antenna round, which
   stopped the session: ``repair_antennas`` cannot add a diode to a
   dont_touch net (ODB-0373 on ``clk_trunk_west_repeat``). The antenna
   rounds now lift dont_touch around the repair (``routed_eco.tcl``).
#. With ``1e5774d``, a diode beside the new cell and a preference for
   stronger cells (``sg13g2_buf_4`` picked; arms -0.037/0.016 ns once
   routed): the
   detailed route of the setup round reached 95 violations after its second
   pass, and its third, a "guides tiles" iteration, stayed over 30 minutes
   on one thread in one worker's start-up (``FlexGCWorker`` init, seen in a
   stack sample) and was stopped. With ``649b00c``, an ``sg13g2_buf_16``
   only (arms -0.009/0.012 ns once routed), the same happened after 94 violations (over
   20 minutes) and the run was stopped. Where the 3rd pass was an ordinary
   optimization pass (103 violations, run 1 and the fourth run), it ended at
   0 violations. The cause of the stall was not found.
#. The fourth run (``99c289a``) went back to the first run's cell list, so
   that its trajectory matched the one that had routed, and ended with the
   figures above. Its whole sign-off failed the grid check: the new cell's
   VDD and VSS were on no net, because it was marked dont_touch before the
   ECO's last ``global_connect``, which skips dont_touch cells (ODB-0383).
   That run was stopped.
#. The fifth run (``b629615``) ties the new cell's supplies before marking
   it, and is the run of this record. Its ECO report equals the fourth's.

Sign-off
--------

Whole run (``-j 8``, recorded, after the fifth final stage; the slice's r15
sign-off in ``build/signoff/epd_slice``): **SIGNOFF OPEN**, 30 checks passed,
open: mutants (its ``tool:`` row); frozen, faults and record not applicable.
DRC, the last check, ended 2,858 s into the run.

.. code-block:: text

   setup +0.090 ns (slow), hold +0.066 ns (worst corner), 39 of 39 slack items
   DRC 0 markers (862 KLayout rules), LVS 12 of 12 (epd_slice as a black box passed in its own run), routing 6 of 6
   antenna pass, electrical 19 of 19, grid 7 of 7, clocks 16 of 16
   IR drop 0.211% (VDD, 2.53 mV), 0.175% (VSS, 2.10 mV)
   die 9,593,567 um2 (outline unchanged), cell area 542,262 um2, wire 2,532,610 um
   power 125.9 mW (typical, workload), coverage 99.3% lines and 98.6% branches
   cells at synthesis 20,872 (buffers and ties aside), 16 exceptions over 8,998 of 23,962 endpoints
   mutants 25 of 30 and 20 of 20: the proof and spread steps were killed for memory again

The first whole run of r15 (fourth final stage) was stopped after its grid
check failed on the trunk buffer's supplies; its other finished checks had
passed, the antenna check among them.

``scripts/ir_split.py`` on both reports: slice 0.066% (VDD) and 0.079%
(VSS), top 0.211% and 0.175%, sums 0.277% and 0.254% against 2.5%: PASS. ``xcheck_reset`` and
``scan_shift``: PASS.

Flat timing, the clock across both levels, hold buffers
-------------------------------------------------------

Project checks (``make -k -f scripts/checks.mk ...``) on the r15 sign-off
netlists and parasitics of both levels (the slice's from its r15 sign-off,
the top's from the whole run above), one ``sta`` session per mode and corner:

.. code-block:: text

   flat_timing   PASS  setup +0.043 ns (slow, u_slice1 cap_bank_q[0] -> g_lane[0].u_lane/code_q[1]), both modes
                       hold +0.008 ns (fast, u_slice2 bm_q[6] -> u_frame A_BM[13]), both modes
                       boundary setup +1.052 ns in, +2.032 ns out (slow, func)
                       boundary hold +0.134 ns in, +0.251 ns out (fast)
   clock_report  FAIL  func and shift, slow: clk flops of both levels 0.491 ns over the plan's 0.4
                       all clk sinks with the SRAM pins 0.566 ns slow, 0.376 ns fast (limit 0.7)
                       slice flops 0.331 ns slow, 0.201 ns fast; top flops 0.421 ns slow, 0.187 ns fast
                       earliest slice flop: u_slice0 3.580, u_slice1 3.588, u_slice2 3.481, u_slice3 3.456 ns (slow)
                       SRAM pins lead the earliest slice flop by 0.075 ns slow, 0.044 ns fast
                       insertion 3.947 ns (slow, limit 5.1)
   hold_buffers  PASS  slice 3.28%, top 0.65%, whole design 2.64% (limit 10%)
   utilization   PASS  slice 53.8%, top 47.7%
   tm2_spacing   PASS
   exceptions    PASS
   antenna_strict PASS (see below)

The clock across both levels is worse than in r14 (0.440 ns, slice pins
0.109 ns apart): the slices' earliest flops now differ by 0.132 ns at the
slow corner (0.052 ns at the fast one), ``u_slice0`` and ``u_slice1`` being
the late pair, and the top's own flops spread 0.421 ns; both come from the
west arm's delay, which the antenna rounds lengthened after the alignment
(above). The requirements' 0.7 ns with the SRAM pins and 5.1 ns of insertion
are met.

Antennas across the slice edge (strict deck)
--------------------------------------------

``scripts/antenna_strict.py`` (the kit's antenna deck in the stricter form
that the sign-off command's notes give) on the top's merged GDS, 2 threads:
**PASS**. Two gates lie over the kit's 200, both at 200.5 on Metal4 inside
``u_slice0`` (x = 924.2, y = 654.6 um), under the 220 that the notes let
stand. In r14's GDS the same check failed on ``host_data[11]``'s delay cell
(247.1) and listed ``host_data[5]``'s at 212.9 (doc/checks.rst).
