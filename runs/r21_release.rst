Run r21: release 1.1 from an empty build
========================================

Run r21 built release 1.1 of the block with one ``make release`` in a fresh
clone of ``054edfc`` (RTL ``9d6be81``), whose ``build/`` started empty, with
the locked limits beside it:

.. code-block:: text

   make release NUM_CORES=8 TOP_CORES=8 RUN=r21

It ran from 06:53:03 to 09:16:35 and ended with exit 0, 2 h 23 min 32 s in
all. The flow, the RTL, the constraints and the sign-off configuration are
those of run r20, so the run also shows whether r20's figures rebuild from
nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Duration
   * - Slice synthesis to global route
     - 06:53 to 06:58
     - 5 min
   * - Slice detailed route
     - 06:58 to 07:21
     - 23 min
   * - Slice routed ECO, final stage and views
     - 07:21 to 07:38
     - 17 min
   * - Slice release run (``-j 2``), beside the top's flow
     - 07:38 to 07:56
     - 18 min
   * - Top synthesis to GDS and views
     - 07:38 to 08:27
     - 49 min (detailed route 13 min 58 s, routed ECO 28 min 49 s)
   * - Top release run (``-j 8``)
     - 08:28 to 08:51
     - 23 min
   * - Project checks
     - 08:51 to 09:16
     - 25 min
   * - ``make views``
     - 09:16
     - 13 s, every stage's stamp unchanged

The earlier estimate of about five hours was taken from r17's ``make
signoff`` (5 h 38 min) and r20's stage times. In r20 the whole runs with
``--record`` took 25 min (slice) and 44 min (top); the release runs here
took 18 and 23 min, and both note that the kit's extra rules are not run
for a release of over 10,000 cells.
The router's stall of r18 and r19 did not appear, and neither watchdog fired.

Sign-off
--------

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS epd_slice: 31 passed; not applicable: frozen, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS epd_engine: 32 passed; not applicable: frozen, faults
   make: release passed at both levels

Each ``record`` check compared the run's figures with the committed
``runs/signoff.csv`` of r20, and every one matched. A release run writes no
record, so that file is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``epd_slice``
     - ``epd_engine``
   * - Setup, slow
     - +0.148 ns
     - +0.043 ns
   * - Hold, worst corner
     - +0.047 ns
     - +0.064 ns
   * - Power (typical, workload)
     - 22.37 mW
     - 128.08 mW
   * - Bench pass
     - 3,004 cycles
     - 3,004 cycles
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 12 of 12

Rebuild against r20
-------------------

Every database up to the slice's final stage and the top's detailed route is
byte for byte equal to r20's. The top's final database differs in its
binary form at the same size, but the DEF written from it is equal, and so
are the top's GDS (write dates left out), SPEF, netlists, LEF and Liberty.
``views/manifest.tsv`` from this run differs from r20's only in its run and
commit columns, so the manifest's dateless checksums now rebuild. The
slice's synthesis ran again, since the design files changed in r20, and its
netlist differs only in the source paths of its attributes.

Clock report
------------

``scripts/clock_report.tcl`` on the flat design with sign-off parasitics,
``func`` (``shift`` gives the same figures): r19 (release 1.0) before, r21
after. The r21 figures equal r20's.

.. code-block:: text

   clock_report: func   slow  clk   flops           13092    3.083    3.461    0.378
   clock_report: func   slow  clk   sinks           13111    2.944    3.461    0.517
   clock_report: func   slow  clk   slices' earliest flops 0.078 ns apart
   clock_report: func   slow  clk   u_slice3 SRAM pins lead the earliest flop by 0.139 ns
   clock_report: func   fast  clk   u_slice3 SRAM pins lead the earliest flop by 0.063 ns
   PASS clock_report

.. list-table:: ``clk`` arrivals from the port (ns), min to max (spread)
   :header-rows: 1

   * - Group
     - Sinks
     - Slow, r19
     - Slow, r21
     - Fast, r19
     - Fast, r21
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

Project checks
--------------

Every project check passed. Flat timing gave setup +0.043 ns and hold
+0.051 ns in both modes, with boundary setup +0.987 ns in and +1.749 ns out
and boundary hold +0.226 ns in and +0.170 ns out. Hold buffers take 2.20% of
the slice's cell area, 0.63% of the top's and 1.81% of the whole design's.
Utilization is 53.4% and 47.9%, and the strict antenna deck finds two gates
at 200.3 on the top's merged GDS, none over 220. ``ir_split`` sums 0.299%
on VDD and 0.252% on VSS. ``tm2_spacing``, ``exceptions``, ``xcheck_reset``,
``scan_shift`` and ``rtl_equiv`` passed too.

.. code-block:: text

   flat_timing: func   fast  hold        0.051        0.000
   flat_timing: func   fast  hold   boundary out  worst    0.170 ns, u_slice0/u_strobe/frame_early$_DFF_PN0_/Q -> frame_early_received[0]$_DFF_PN0_/D
   antenna_strict: 2 gates over the kit's ratio of 200
   ir_split: VDD sum 0.299% (limit 2.5%) ok
   PASS checks

The layouts are those of r20, so ``runs/slice_route_r20.png`` and
``runs/top_route_r20.png`` show the released slice and top.

Not checked
-----------

The release runs do not rerun the kit's extra rules (see above), and the
recorded whole runs were not repeated in this build, since ``make release``
runs the release runs in their place. Two banks of the slice alone still
lead their earliest flop by 0.042 and 0.045 ns at the fast corner, under the
aim of 0.05 to 0.15 ns and inside the specification's 0 to 0.2 ns.
