Run r17: both levels from an empty build with the current flow, and the slice's release run
===========================================================================================

Run r17 built both levels from an empty build folder with the committed
flow: a fresh clone of the repository at ``bc715ea`` (RTL ``065da8d``,
unchanged), with ``build/`` a link to an empty folder outside the checkout,
and

.. code-block:: text

   make signoff NUM_CORES=8 TOP_CORES=8 RUN=r17

started at 03:34 and ended at 09:11 (5 h 38 min). Nothing was copied into that
build. The slice and the top ran their flows at 8 threads, the slice's
sign-off at ``-j 2`` beside the top's flow, the top's at ``-j 8`` after it,
then the project's checks, as ``make signoff`` has them. The later commits
of this run change documents, the pending list and a comparison script
only; no stage input.

Stage times (wall clock, from the flow's logs):

.. code-block:: text

   epd_slice   synthesis to CTS 03:34-03:38, global route 3:17, detailed route 1:13:57,
               routed ECO 04:56-05:36, views 05:38
   epd_engine  synthesis to CTS 05:39-05:44, global route 2:41, detailed route 35:55,
               routed ECO 06:23-07:08 (beside the slice's release run), views 07:11
   sign-off    slice 05:39-06:30 (-j 2), top 07:15-08:33 (-j 8)

Both levels rebuild exactly
---------------------------

Each stage's database was compared with the build that the README's
figures come from (the slice of r14, the top of r15, kept in the session's
build folder and in a saved copy of r15's top):

.. code-block:: text

   epd_slice   3_place, 4_cts, 5_2_route, 5_route, 6_1_fill, 6_final.odb,
               6_final.def, 6_final.v: byte for byte equal to r14's
               6_final.gds: SAME apart from dates (scripts/gds_compare.py,
               3,880,655 records, dateless SHA-256 cb9390e5d284e21e)
               6_final.spef and the three corner SPEFs: only the *DATE line differs (diff)
               1_2_yosys.v: differs only in the source paths of its src
               attributes (the checkout's folder)
               5_1_grt.odb: differs, although the detailed route read from it
               (5_2_route.odb) is equal; the cause was not looked into
   epd_engine  2_floorplan, 3_place, 3_6_place_repair_timing, 4_cts, 5_1_grt,
               5_route, 6_1_fill, 6_final.odb, 6_final.def, 6_final.v:
               byte for byte equal to r15's
               6_final.gds: SAME apart from dates (8,306,753 records,
               dateless SHA-256 071cf949b6083682)
               the three corner SPEFs: only the *DATE line differs (diff)
               1_2_yosys.v: differs (src paths, as for the slice)
   views       LEF, Liberty at three corners and the netlists of both levels
               equal the committed ones and the r14 and r15 manifest entries;
               GDS and SPEF checksums differ by their dates only

The GDS writers put the time of writing into every ``BGNLIB`` and
``BGNSTR`` record, so a rebuilt GDS never has the old checksum.
``scripts/gds_compare.py`` (doc/checks.rst, Layout comparison) compares
two files without those dates; it was seen to fail on a copy with one byte
changed, on two different layouts, on a file cut short and on a missing
file.

Since the databases are equal, the routed pictures committed before,
``runs/slice_route_r14.png`` and ``runs/top_route_r15.png``, show the
layouts of this build; they were not drawn again.

The routed ECO of each level printed the same report as in r14 (slice) and
r15 (top). The top's, in short:

.. code-block:: text

   Routed, extracted: setup slow -0.435 ns (TNS -4.780), hold fast 0.054 ns
   trunk arms: east minus west 0.139 ns slow, 0.088 ns fast (slice clock pins)
   After the level's clock alignment: arms -0.052 ns slow, 0.010 ns fast; clk flops spread 0.375 ns
   After setup round 1: setup slow 0.091 ns, hold fast 0.074 ns
   After the ECO: setup slow 0.090 ns (TNS 0.000), hold fast 0.036 ns, hold slow 0.183 ns
   clk flops: 3204, arrivals 3.526 to 3.947 ns, spread 0.421 ns; trunk arms -0.121 ns slow, -0.038 ns fast

The slice's sign-off (inside ``make signoff``)
----------------------------------------------

Whole run, ``-j 2``, ``--record``, beside the top's flow: **SIGNOFF PASS**,
29 checks passed; lock, frozen, levels, faults and record not applicable.
The lock is not applicable because the clone has no ``../shared/lock`` beside
it, which is how a checkout built from the repository alone stands; the
limits files of ``bc715ea`` are the ones that ``signoff lock`` passes in the
working checkout. Figures: setup +0.043 ns (slow), hold +0.003 ns (fast),
mutants 29 of 30 and 20 of 20, coverage 98.9% lines and 98.1% branches,
gatesim 24 of 24, IR drop 0.079%, power 21.76 mW, DRC 0, LVS 10 of 10: the
same as r14 to r16. ``runs/signoff.csv`` was unchanged by the record.

The slice's release run
-----------------------

``signoff run signoff/epd_slice.toml --release -j 2`` in the same checkout
and build, 06:32 to 07:11, after the slice's views and sign-off and beside
the top's routed ECO:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt 6 of 6, design 14 of 14, size, structure, equiv, antenna, grid,
         placement, macros 7 of 7, crossings, lvs 10 of 10, routing, drc 3 of 3,
         parasitics, corners 12 of 12, electrical 19 of 19, slack 42 of 42, rtl,
         power, ir, coverage, constrained 19 of 19, exceptions, clocks, sdc 20 of 20,
         bench 15 of 15, gatesim 24 of 24, mutants 2 of 2, goals
   N/A   levels       no macro is a hardened netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed (each figure against runs/signoff.csv)
   SIGNOFF PASS epd_slice: 30 passed; not applicable: lock, frozen, levels, faults

Its report gives ``"release": true``. ``make views`` had not yet run in
the checkout when it started. ``make views RUN=r17``, run after
``make signoff`` had ended, took 10 s: every stage stamp of both levels
was unchanged, so nothing was rebuilt, and it wrote ``views/manifest.tsv``
again the same as ``make signoff`` had.

The top's sign-off (inside ``make signoff``)
--------------------------------------------

Whole run, ``-j 8``, ``--record``, after the top's views, with nothing else
heavy on the machine until 07:50 (below): **SIGNOFF OPEN**, 29 checks
passed, open: mutants (its ``tool:`` row); lock, frozen, faults and record
not applicable (lock as for the slice). DRC, the last check, ended 4,690 s
into the run (08:33).

.. code-block:: text

   setup +0.090 ns (slow), hold +0.066 ns (worst corner)
   DRC 0 markers, LVS 12 of 12, routing, antenna, electrical 19 of 19, grid
   IR drop 0.211%, power 125.86 mW, die 9,593,567 um2 (goal 9,600,000)
   coverage 99.3% lines and 98.6% branches, gatesim 24 of 24 (ended at 938 s)
   mutants 25 of 30 (at least 26) and 20 of 20: proof and spread steps killed
   (yosys exit -9; the kernel log gives OOM kills of Yosys at 29.2 and 39.5 GiB)

Every figure equals r16's, which ran on the same layout. The five
survivors are r16's (11, 12, 21, 23, 25; doc/verification.rst, Mutant
check). ``gatesim`` ended at 938 s here and at 2,653 s in r16 with the
same bench, which bears out the correction to r16's record: the check's
time is spent waiting for the run's slots.

A run of the top's mutant check alone (``--only mutants -j 1``, in the
working checkout, which has the same sources) was started at 07:50 to
measure the check on the r16 bench. It was not alone: the top's DRC was
still running, and the kernel killed both its Yosys steps (35.6 and
38.0 GiB in the kernel log; the second at about 08:11, when the machine's
memory was seen full). It was stopped and gives no figure.
The last run alone that finished is from before r14, on the earlier bench
(29 of 30, 20 of 20).

The project's checks
--------------------

``make -f scripts/checks.mk checks`` on the r17 databases, netlists and
sign-off parasitics, 08:34 to 09:11, in the order of the check list:

.. code-block:: text

   flat_timing     PASS  func slow setup +0.043 ns, func fast hold +0.008 ns; boundary
                         setup +1.052 in, +2.032 out (slow), hold +0.134 in, +0.251 out (fast)
   clock_report    FAIL  func slow and shift slow: clk flop spread 0.491 ns over 0.4
                         flops 3.456 to 3.947 ns, with the SRAM pins 3.381 to 3.947 ns (0.566)
                         at the slow corner; 0.376 ns at the fast; SRAM pins lead the earliest
                         flop of each slice by 0.075 ns slow, 0.044 ns fast
   hold_buffers    PASS  slice 3.28%, top 0.65%, whole design 2.64% (limit 10%)
   exceptions      PASS  16 exceptions; 0 clk-to-clk register endpoints under one
   utilization     PASS  slice 53.8%, top 47.7%
   tm2_spacing     PASS  0 TopMetal2 lines wider than 5 um
   antenna_strict  PASS  2 gates over 200 (200.5, Metal4, inside u_slice0), none over 220
   ir_split        PASS  VDD sum 0.277%, VSS sum 0.254% (limit 2.5%)
   xcheck_reset    PASS  448 checks, 0 failures
   scan_shift      PASS  every chain of both levels shifted in exactly its length

Every figure equals r15's (runs/r15_top_rebuild.rst), as the databases do.
The clock report's miss is the plan's 0.4 ns for the flops of both levels,
now a project row in ``signoff/pending`` (``flat:clock_report``), so
``make signoff`` ended with ``FAIL checks: clock_report`` and exit status
2.

The top's release run
---------------------

Not run. The release bars allow no open item, and the top's mutant
check stays open under its ``tool:`` row in every whole run at ``-j 8``; a
release run at ``-j 8`` would have ended the same way. A whole run at
``-j 1``, in which the two 42 GB steps run one after the other, is the way
left; at about 4 to 5 hours of check time it did not fit in this run's
session after the build.

A reading of r16's stalled detailed route
-----------------------------------------

The log of r16's repeated head-alignment ECO (kept in the session's cache)
shows what the stalled pass was routing: antenna round 2 found 5 nets, all
in ``u_rect_unit`` (``net4854``, ``net4783``, ``_09379_``, ``net2860``,
``net2876``), put 46 diodes on them and moved 90 cells to legalize them;
the detailed route that followed began with 875 violations and reached the
"3rd guides tiles iteration" with 96, where it stayed. In r15's final ECO
(which this run repeated) the same kind of pass ran six times, with 0 to
2 violations at its end, and none took more than 69 s, so the pass itself
is not the fault. Which worker held the
single thread, and why, was not found: the router prints nothing inside
the pass, and its source is not on the machine. This is a reading of the
log only; no run tested it.
