Run r20: the clock plan across both levels
==========================================

Run r20 closes the two clock figures that release 1.0 missed: the lead of
each slice's SRAM clock pins over its earliest flop (0 to 0.2 ns), and the
flops of both levels within 0.4 ns. The RTL is ``9d6be81``, unchanged.

The build ran in a clone under ``/var/cache/epd/c7`` with the locked limits
beside it. It started from a copy of r19's build, whose slice stages up to
the detailed route are those of r18 and match the committed flow, so the
slice reran from its routed ECO and the top from synthesis. The clone held
the flow commits of this run (``8e73c83``, ``c3a8611``, ``4a792c4``,
``bceb447`` and ``3cd52e2`` on main, picked one by one), without the move of
the bench's vectors and the manifest's new checksums. Its flow, scripts,
constraints, RTL and ``Makefile`` are those of ``3cd52e2`` (``git diff``
shows only the design files' vector folder, the bench, the model and the
manifest script). The design files are an input of the slice's synthesis
stamp, so a fresh build reruns the slice's synthesis, from the same RTL
files. A later commit shortened the comments of ``flow/epd_slice/eco.tcl``
and changed none of its commands. ``make signoff NUM_CORES=8 TOP_CORES=8
RUN=r20`` built and signed off both levels and ran the project's checks.

SRAM clock pins of the slice
----------------------------

The banks' clock pins of r18's slice were traced from the port at the clock
stage (placement parasitics), at global route and on the sign-off
extraction, one corner per session (``u_state0``, the earliest bank):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lead over the earliest flop, slow
     - Lead, fast
     - Long-wire stage of the bank's branch, slow
   * - Clock stage
     - 0.126 to 0.160 ns
     - 0.018 to 0.063 ns
     - 0.374 ns (wire 0.087, receiving slew 0.179 ns)
   * - Global route
     - 0.131 to 0.210 ns
     - 0.037 to 0.081 ns
     - 0.206 ns
   * - Sign-off extraction
     - 0.141 to 0.240 ns
     - 0.070 to 0.079 ns
     - 0.317 ns (wire 0.043, receiving slew 0.120 ns)

Two causes were read from the traces. Each bank's branch ends in one wire
of 400 to 730 um to a repeater beside the bank, which placement parasitics
make 0.06 ns slower than the routed wire, while the earliest flops hang from
shorter leaves. The branch is also built differently: after the root it is
a chain of six unloaded ``sg13g2_buf_16`` delay buffers (0.100 ns slow,
0.044 ns fast each), where the flops' branches pass loaded buffers (0.110 to
0.136 ns slow, 0.046 to 0.052 ns fast). Over 2 ns of insertion the bank path
is 2.31 times faster at the fast corner and the flop path 2.37 times, so a
lead of 0.24 ns at the slow corner is 0.08 ns at the fast one, and any delay
added to a bank's branch takes about 2.5 times more off the slow lead.

The fix is a trim on routed arrivals in the slice's ECO
(``flow/epd_slice/eco.tcl``): the last two cells of each bank's branch are
resized, every pair of sizes timed on the extracted wires, to bring the lead
nearest 0.1 ns at the worse corner. It runs first after the extraction and
again in the first closing round, since the flop rebalance moves the
earliest flops (at the first call the leads read 0.04 to 0.14 ns, because
the rebalance had not yet lifted the early flops from 2.146 to 2.247 ns).
The slice's rebalance window went from 0.36 to 0.30 ns, so that the top's
flops fit inside the slices'.

.. code-block:: text

   eco: u_state0/u_macro/A_CLK: u_state0/clock_sram_pad13413, delaybuf_16_clk resized to
        sg13g2_dlygate4sd1_1, sg13g2_buf_8, lead from 0.240/0.070 to about 0.115/0.030 ns (slow/fast)
   eco: After the ECO: setup slow 0.148 ns (TNS 0.000), hold fast 0.047 ns (TNS 0.000), hold slow 0.069 ns
   eco: clk flops: 2472, arrivals 2.249 to 2.549 ns, spread 0.300 ns, median 2.386 ns at the slow corner

.. list-table:: The slice alone, abstract extraction, one corner per session
   :header-rows: 1

   * - Figure
     - r18
     - r20
   * - Bank leads, slow
     - 0.140 to 0.232 ns
     - 0.108 to 0.143 ns
   * - Bank leads, fast
     - 0.071 to 0.084 ns
     - 0.042 to 0.071 ns
   * - Flop spread, slow
     - 0.372 ns
     - 0.315 ns
   * - Setup, hold (sign-off)
     - +0.140, +0.028 ns
     - +0.148, +0.047 ns

The aim of 0.05 to 0.15 ns at both corners is met at the slow corner and
missed at the fast one by two banks (``u_state0`` 0.042, ``u_state2``
0.045 ns); for these the trim's best pair was 0.115/0.030 ns, and no size
pair reaches both ends, because of the corner ratio above. In flat timing
the leads are 0.137 to 0.139 ns slow and 0.063 to 0.065 ns fast.

The later bank clock took hold from the paths into the banks. In the first
ECO of this run the closing rounds ended at +0.010 ns of hold (fast), and
the ECO now closes hold to 0.02 ns in up to three rounds (+0.047 ns). The
worst hold into a bank pin in flat timing (fast, ``func``) went from
+0.031 ns (r19, ``u_state1`` ``A_DIN[8]``) to +0.051 ns (``u_state0``
``A_MEN``).

The top's flops against the slices' flops
-----------------------------------------

The top's clock stage aligned each region of its registers to the middle of
the slice Liberty's window, from ``min_clock_tree_path`` to
``max_clock_tree_path``. That window's earliest sink is a bank's ``A_CLK``
(1.535 ns against flops from 1.726 ns at the slow corner, r18's view), which
pulled the middle 0.096 ns early. The model also assumes an ideal edge at
the slice pin, where the trunk gives a slew of 0.124 to 0.141 ns: at that
slew the slice's flops arrive 0.065 ns later than the model says. With both,
the regions of r19's routed top stood 0.18 to 0.27 ns early at the slow
corner and 0.08 to 0.10 ns at the fast one.

The slice's Liberty views now carry the flop and SRAM windows at input slews
of 0 and 0.2 ns, as comments, and the top's clock stage and routed ECO
interpolate them at each pin's slew (``flow/epd_engine/slice_window.tcl``).
The ECO then resizes each region's pads on the extracted wires. The first
ECO left the trunk's arms 0.068 ns apart after the arm alignment, whose
trial had estimated 0.015 ns, so the slices' earliest flops were 0.111 ns
apart and the flops of both levels 0.411 ns (a clock report on the views'
extraction). The arm's delay cell is now sized again once routed:

.. code-block:: text

   eco: trunk arms: east minus west 0.125 ns slow, 0.077 ns fast (slice clock pins)
   eco: clk_trunk_west_buffer/A: sg13g2_buf_2 added, trunk arms from 0.125/0.077 to about -0.015/0.026 ns apart (slow/fast)
   eco: region0 pads resized to buf_8, buf_4, buf_4, buf_4, buf_4, buf_4, buf_8, region from -0.087/-0.030 to about -0.001/0.001 ns early (slow/fast)
   eco: clk_trunk_west_delay: sg13g2_buf_2 resized to sg13g2_buf_8, trunk arms from -0.068/-0.006 to about -0.021/0.009 ns apart (slow/fast)
   eco: After the ECO: setup slow 0.043 ns (TNS 0.000), hold fast 0.064 ns (TNS 0.000), hold slow 0.256 ns
   eco: trunk arms: east minus west -0.038 ns slow, -0.001 ns fast (slice clock pins)
   eco: region1: the slice's flop middle less the region's 0.020 ns slow, 0.023 ns fast

Clock report
------------

``scripts/clock_report.tcl`` on the flat design with sign-off parasitics,
``func`` (``shift`` gives the same figures); r19 before, r20 after. It now
also fails a lead under 0 and slices' earliest flops more than 0.1 ns apart.

.. code-block:: text

   clock_report: func   slow  clk   slices' earliest flops 0.078 ns apart
   clock_report: func   slow  clk   u_slice0 SRAM pins lead the earliest flop by 0.137 ns
   clock_report: func   fast  clk   u_slice0 SRAM pins lead the earliest flop by 0.064 ns
   PASS clock_report

.. list-table:: ``clk`` arrivals from the port (ns), min to max (spread)
   :header-rows: 1

   * - Group
     - Sinks
     - Slow, r19
     - Slow, r20
     - Fast, r19
     - Fast, r20
   * - ``sinks``
     - 13,111
     - 2.851 to 3.483 (0.632)
     - 2.944 to 3.461 (0.517)
     - 1.315 to 1.622 (0.306)
     - 1.331 to 1.597 (0.266)
   * - ``flops``
     - 13,092
     - 2.923 to 3.483 (0.560)
     - 3.083 to 3.461 (0.378)
     - 1.320 to 1.622 (0.302)
     - 1.394 to 1.597 (0.203)
   * - ``sram``
     - 19
     - 2.851 to 3.197 (0.346)
     - 2.944 to 3.336 (0.392)
     - 1.315 to 1.429 (0.114)
     - 1.331 to 1.491 (0.160)
   * - ``top.flops``
     - 3,204
     - 2.923 to 3.219 (0.296)
     - 3.164 to 3.370 (0.206)
     - 1.320 to 1.443 (0.124)
     - 1.417 to 1.507 (0.090)
   * - ``top.overlay``
     - 2
     - 3.099 to 3.117 (0.018)
     - 3.301 to 3.314 (0.013)
     - 1.375 to 1.384 (0.009)
     - 1.456 to 1.464 (0.007)
   * - ``top.wave``
     - 1
     - 3.197 to 3.197 (0.000)
     - 3.336 to 3.336 (0.000)
     - 1.429 to 1.429 (0.000)
     - 1.491 to 1.491 (0.000)
   * - ``top.sram``
     - 3
     - 3.099 to 3.197 (0.098)
     - 3.301 to 3.336 (0.034)
     - 1.375 to 1.429 (0.055)
     - 1.456 to 1.491 (0.035)
   * - ``u_slice0.flops``
     - 2,472
     - 3.117 to 3.474 (0.357)
     - 3.124 to 3.425 (0.300)
     - 1.398 to 1.589 (0.190)
     - 1.400 to 1.568 (0.168)
   * - ``u_slice0.frame``
     - 1
     - 2.951 to 2.951 (0.000)
     - 2.987 to 2.987 (0.000)
     - 1.324 to 1.324 (0.000)
     - 1.336 to 1.336 (0.000)
   * - ``u_slice0.state``
     - 3
     - 2.885 to 2.984 (0.099)
     - 3.007 to 3.023 (0.016)
     - 1.326 to 1.334 (0.008)
     - 1.344 to 1.368 (0.024)
   * - ``u_slice0.sram``
     - 4
     - 2.885 to 2.984 (0.099)
     - 2.987 to 3.023 (0.035)
     - 1.324 to 1.334 (0.010)
     - 1.336 to 1.368 (0.032)
   * - ``u_slice1.flops``
     - 2,472
     - 3.109 to 3.466 (0.357)
     - 3.161 to 3.461 (0.300)
     - 1.389 to 1.579 (0.190)
     - 1.428 to 1.597 (0.168)
   * - ``u_slice1.frame``
     - 1
     - 2.942 to 2.942 (0.000)
     - 3.024 to 3.024 (0.000)
     - 1.315 to 1.315 (0.000)
     - 1.363 to 1.363 (0.000)
   * - ``u_slice1.state``
     - 3
     - 2.876 to 2.975 (0.099)
     - 3.044 to 3.060 (0.016)
     - 1.317 to 1.325 (0.008)
     - 1.371 to 1.395 (0.024)
   * - ``u_slice1.sram``
     - 4
     - 2.876 to 2.975 (0.099)
     - 3.024 to 3.060 (0.035)
     - 1.315 to 1.325 (0.010)
     - 1.363 to 1.395 (0.032)
   * - ``u_slice2.flops``
     - 2,472
     - 3.126 to 3.483 (0.357)
     - 3.117 to 3.418 (0.300)
     - 1.431 to 1.622 (0.190)
     - 1.423 to 1.591 (0.168)
   * - ``u_slice2.frame``
     - 1
     - 2.960 to 2.960 (0.000)
     - 2.980 to 2.980 (0.000)
     - 1.355 to 1.355 (0.000)
     - 1.359 to 1.359 (0.000)
   * - ``u_slice2.state``
     - 3
     - 2.894 to 2.993 (0.099)
     - 3.000 to 3.016 (0.016)
     - 1.356 to 1.365 (0.008)
     - 1.367 to 1.391 (0.024)
   * - ``u_slice2.sram``
     - 4
     - 2.894 to 2.993 (0.099)
     - 2.980 to 3.016 (0.035)
     - 1.355 to 1.365 (0.010)
     - 1.359 to 1.391 (0.032)
   * - ``u_slice3.flops``
     - 2,472
     - 3.084 to 3.441 (0.357)
     - 3.083 to 3.383 (0.300)
     - 1.393 to 1.584 (0.190)
     - 1.394 to 1.562 (0.168)
   * - ``u_slice3.frame``
     - 1
     - 2.916 to 2.916 (0.000)
     - 2.944 to 2.944 (0.000)
     - 1.320 to 1.320 (0.000)
     - 1.331 to 1.331 (0.000)
   * - ``u_slice3.state``
     - 3
     - 2.851 to 2.949 (0.099)
     - 2.963 to 2.979 (0.016)
     - 1.321 to 1.329 (0.008)
     - 1.339 to 1.363 (0.024)
   * - ``u_slice3.sram``
     - 4
     - 2.851 to 2.949 (0.099)
     - 2.944 to 2.979 (0.035)
     - 1.320 to 1.329 (0.010)
     - 1.331 to 1.363 (0.032)
   * - ``pclk`` flops (top)
     - 879
     - 1.383 to 1.576 (0.193)
     - 1.373 to 1.577 (0.204)
     - 0.558 to 0.648 (0.090)
     - 0.553 to 0.652 (0.099)

Flat timing
-----------

.. list-table:: ``scripts/flat_timing.tcl``, worst slack (ns)
   :header-rows: 1

   * - Check
     - r19
     - r20
   * - Setup, slow
     - +0.024
     - +0.043
   * - Hold, fast
     - +0.031
     - +0.051
   * - Boundary setup in / out, slow
     - +1.056 / +1.724
     - +0.987 / +1.749
   * - Boundary hold in / out, fast
     - +0.192 / +0.254
     - +0.226 / +0.170

The worst boundary hold out of the slices fell by 0.084 ns and the worst
boundary setup into them by 0.069 ns, as the top's registers moved about
0.25 ns later at the slow corner. Both stay positive.

Sign-off
--------

Both whole runs were recorded (``--record``) inside ``make signoff``, with
the locked limits compared, and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS epd_slice: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS epd_engine: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``epd_slice`` r18
     - ``epd_slice`` r20
     - ``epd_engine`` r19
     - ``epd_engine`` r20
   * - Setup, slow
     - +0.140 ns
     - +0.148 ns
     - +0.024 ns
     - +0.043 ns
   * - Hold, worst corner
     - +0.028 ns
     - +0.047 ns
     - +0.059 ns
     - +0.064 ns
   * - IR drop
     - 0.104%
     - 0.107% (VSS)
     - 0.178% (VDD)
     - 0.215% (VDD), 0.145% (VSS)
   * - Power (typical, workload)
     - 22.43 mW
     - 22.37 mW
     - 128.21 mW
     - 128.08 mW
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10
     - 0, 12 of 12
     - 0, 12 of 12
   * - Mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The top's worst setup path is ``u_sequencer/mask_restart`` to
``u_rect_unit/g_decode[1].between[13]`` (+0.043 ns), the same endpoint group
as in r19. The slice's whole run took 25 minutes at ``-j 2`` beside the
top's flow and the top's 44 minutes at ``-j 8``. The top's detailed route
took 14 min 25 s and its routed ECO 28 min 45 s at 8 threads.


Release runs on this build
--------------------------

After ``make signoff``, ``signoff run --release`` of each level ran in the
same clone (slice ``-j 2`` beside top ``-j 8``, 05:53 to 06:27), each
comparing its figures with the ``runs/signoff.csv`` that the whole runs had
written:

.. code-block:: text

   PASS  record       15 of 15 items passed
   SIGNOFF PASS epd_slice: 31 passed; not applicable: frozen, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS epd_engine: 32 passed; not applicable: frozen, faults

This is not release 1.1, which ``make release`` has to build from an empty
folder.

Other items
-----------

- The bench's vectors moved from ``tb/vectors`` to ``tests/cases``, with the
  generator, the bench, the lanes make file and both design files. The
  generator writes the same bytes, and the bench and the sign-off command's
  bench check passed at both levels on the new folder.
- ``views/manifest.tsv`` now lists GDS checksums without the records' write
  dates and SPEF checksums without the ``*DATE`` line.
- The top's detailed route and ECO run under ``flow/common/watchdog.py``,
  which stops a step after 20 minutes without output. The router's stall
  did not appear in this build: the route stage's antenna round took 14 nets
  to 1 in 187 s, and the ECO's antenna rounds went 7, 3, 3, 1, 0.
- The picture of the slice signed off here is ``runs/slice_route_r20.png``.
- The other project checks passed on the r20 layouts: hold buffers (slice
  2.20%, top 0.63%, whole design 1.81%), utilization (53.4%, 47.9%),
  ``antenna_strict`` (two gates at 200.3, none over 220), ``ir_split`` (sums
  0.299% and 0.252%), ``tm2_spacing``, ``exceptions``, ``xcheck_reset``,
  ``scan_shift`` and ``rtl_equiv``. ``make signoff`` ran from 04:03 to 05:41
  (its second start, after the trunk arm's sizing, reran the top's ECO and
  both whole runs) and ended with exit 0.

Not run
-------

``make release`` from an empty build was not run in this session. It takes
the slice's flow (about two hours), the top's (about an hour) and both
release runs, which did not fit beside this build.
