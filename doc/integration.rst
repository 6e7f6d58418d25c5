Integration notes
=================

The block ``epd_engine`` is a hard macro of 4,444.80 x 2,158.38 um in IHP
SG13G2. It contains four placements of the hardened slice ``epd_slice``
(1,063.68 x 1,837.08 um each) and 19 SRAM macros. Signals use Metal1 to
TopMetal1, and TopMetal2 carries only the supply straps. The sizes are derived
in :doc:`specification`, and the ports and registers are specified in
:doc:`interface`.

The block is signed off only when both levels pass (:doc:`release`). Its
open items are listed at the end of this page, and every figure below names
the run that produced it. Through run r17 the layouts described were the
slice's of r14 (runs/r14_rebuild.rst) and the top's of r15
(runs/r15_top_rebuild.rst), on RTL ``065da8d``; run r17
(runs/r17_release.rst) rebuilt both from an empty build to the same
databases. From run r18 (runs/r18_lane_select.rst) the RTL is ``9d6be81``,
which changed the pixel lane only: the slice rebuilt on it is 1,058.40 x
1,837.08 um, and run r19 (runs/r19_antenna_rounds.rst) built the top on
that slice, 4,423.68 x 2,158.38 um. Run r20 (runs/r20_clock_plan.rst)
rebuilt the slice from its routed ECO and the top from synthesis, with the
clock fixes of that run, on the same outlines, and run r21 rebuilt them
from an empty build to the same layouts. The views under ``views/`` are
those of r20, equal to r21's. Figures below that name an earlier run were not measured
again on the r20 layouts unless the run is named.

Pins
----

Every signal pin is placed by ``flow/epd_engine/pins.tcl`` before global
placement. Pins on the north and south edges are on Metal2, and pins on the
west edge are on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - South
     - ``panel_drive[79:0]``, ``panel_valid[3:0]``
     - Bit 20p + j straight below pin ``drive[j]`` of ``u_slice<p>``, and
       ``panel_valid[p]`` below its ``drive_valid``, so the bits run west to
       east in column order
   * - South
     - ``panel_line_start``, ``panel_frame_start``
     - Centre channel, 2.4 um either side of its middle
   * - West
     - ``host_*``
     - 2.52 um apart, centred between the slices' north edge and the
       overlay buffers' south edge (y = 1,865.5 to 1,953.7 um), where the
       strip's rows reach the west edge
   * - North
     - ``clk``, ``rst_n``
     - ``clk`` at the centre, ``rst_n`` 9.6 um west of it
   * - North
     - ``scan_*``
     - West of the centre, 4.8 um apart
   * - North
     - ``apb_*``, ``irq``
     - From 60 um east of the waveform table, 4.8 um apart
   * - East and west
     - ``VDD``, ``VSS``
     - Both ends of every TopMetal2 strap (see Power)

The panel ports are driven and sampled by registers with only port buffers
between them and the pins, so place the panel's pads or bumps on the south
side and keep their routes short.

Clock
-----

``clk`` enters at the centre of the north edge and ``apb_pclk`` on the north
edge. The constraints assume that each clock port is driven by a
``sg13g2_buf_4`` (``clk``) or ``sg13g2_buf_2`` (``apb_pclk``). Inside the
block the insertion delay from the ``clk`` port to any flop or SRAM clock pin
is limited to 5.1 ns at the slow corner. Run r20 measured 2.944 to 3.461 ns
(``scripts/clock_report.tcl``, flat, sign-off parasitics; run r10 3.090 to
4.152 ns). The groups ``sinks``, ``flops`` and ``sram`` take both levels
together (all 19 SRAM clock pins in ``sram``). A ``top.`` or ``u_sliceN.``
group takes one partition, where ``frame`` and ``state`` are a slice's frame
bank and its three state banks, and ``overlay`` and ``wave`` the top's
overlay buffers and waveform table.

.. list-table:: ``clk`` arrivals from the port by partition and macro group, run r20 (``scripts/clock_report.tcl``, flat, sign-off parasitics; mode ``shift`` gives the same figures as ``func``)
   :header-rows: 1

   * - Group
     - Sinks
     - Slow: min to max (spread), ns
     - Fast: min to max (spread), ns
   * - ``sinks``
     - 13,111
     - 2.944 to 3.461 (0.517)
     - 1.331 to 1.597 (0.266)
   * - ``flops``
     - 13,092
     - 3.083 to 3.461 (0.378)
     - 1.394 to 1.597 (0.203)
   * - ``sram``
     - 19
     - 2.944 to 3.336 (0.392)
     - 1.331 to 1.491 (0.160)
   * - ``top.flops``
     - 3,204
     - 3.164 to 3.370 (0.206)
     - 1.417 to 1.507 (0.090)
   * - ``top.overlay``
     - 2
     - 3.301 to 3.314 (0.013)
     - 1.456 to 1.464 (0.007)
   * - ``top.wave``
     - 1
     - 3.336 to 3.336 (0.000)
     - 1.491 to 1.491 (0.000)
   * - ``top.sram``
     - 3
     - 3.301 to 3.336 (0.034)
     - 1.456 to 1.491 (0.035)
   * - ``u_slice0.flops``
     - 2,472
     - 3.124 to 3.425 (0.300)
     - 1.400 to 1.568 (0.168)
   * - ``u_slice0.frame``
     - 1
     - 2.987 to 2.987 (0.000)
     - 1.336 to 1.336 (0.000)
   * - ``u_slice0.state``
     - 3
     - 3.007 to 3.023 (0.016)
     - 1.344 to 1.368 (0.024)
   * - ``u_slice0.sram``
     - 4
     - 2.987 to 3.023 (0.035)
     - 1.336 to 1.368 (0.032)
   * - ``u_slice1.flops``
     - 2,472
     - 3.161 to 3.461 (0.300)
     - 1.428 to 1.597 (0.168)
   * - ``u_slice1.frame``
     - 1
     - 3.024 to 3.024 (0.000)
     - 1.363 to 1.363 (0.000)
   * - ``u_slice1.state``
     - 3
     - 3.044 to 3.060 (0.016)
     - 1.371 to 1.395 (0.024)
   * - ``u_slice1.sram``
     - 4
     - 3.024 to 3.060 (0.035)
     - 1.363 to 1.395 (0.032)
   * - ``u_slice2.flops``
     - 2,472
     - 3.117 to 3.418 (0.300)
     - 1.423 to 1.591 (0.168)
   * - ``u_slice2.frame``
     - 1
     - 2.980 to 2.980 (0.000)
     - 1.359 to 1.359 (0.000)
   * - ``u_slice2.state``
     - 3
     - 3.000 to 3.016 (0.016)
     - 1.367 to 1.391 (0.024)
   * - ``u_slice2.sram``
     - 4
     - 2.980 to 3.016 (0.035)
     - 1.359 to 1.391 (0.032)
   * - ``u_slice3.flops``
     - 2,472
     - 3.083 to 3.383 (0.300)
     - 1.394 to 1.562 (0.168)
   * - ``u_slice3.frame``
     - 1
     - 2.944 to 2.944 (0.000)
     - 1.331 to 1.331 (0.000)
   * - ``u_slice3.state``
     - 3
     - 2.963 to 2.979 (0.016)
     - 1.339 to 1.363 (0.024)
   * - ``u_slice3.sram``
     - 4
     - 2.944 to 2.979 (0.035)
     - 1.331 to 1.363 (0.032)
   * - ``pclk`` flops (top)
     - 879
     - 1.373 to 1.577 (0.204)
     - 0.553 to 0.652 (0.099)


The top's registers are aligned to the middle of each slice's flop window,
at the slew that the trunk gives the slice's clock pin, and each slice's
banks are clocked 0.137 to 0.139 ns ahead of its earliest flop at the slow
corner and 0.063 to 0.065 ns at the fast one. The figures of run r19, before
that alignment, are in runs/r20_clock_plan.rst.

The block has no clock output. You must forward ``clk`` to the source drivers
beside the drive codes, and the 6.5 ns budgets of the panel ports hold only
when the forwarded clock leaves the chip in step with the block's registers.
Match the delay from the chip's clock root to the forwarded clock pad to the
delay from the clock root to the block's ``clk`` port, plus the block's mean
register insertion delay, plus the delay of ``panel_drive`` from the block pin
to its pad. The mean insertion delay is the reference of every port budget
(``at_mean_arrival clk`` in the block constraints).

.. list-table:: Mean ``clk`` arrival at the top's registers, from the port (top sign-off, run r10)
   :header-rows: 1

   * - Corner
     - Mean arrival
   * - slow, 1.08 V, 125 C
     - 3.145 ns
   * - typical, 1.20 V, 25 C
     - 2.009 ns
   * - fast, 1.32 V, -40 C
     - 1.390 ns

The delay changes with the corner, so build the match from clock buffers of
the same kind rather than from a fixed delay. The same match sets the timing
of the panel strobes launched against the forwarded clock. Note that the
slices' registers arrive later than the top's (3.374 to 4.152 ns at the slow
corner in flat timing, run r10), and that the spread across both levels is
1.062 ns, not the planned 0.6 ns. The figures will change with the next run.

``apb_pclk`` is asynchronous to ``clk``. Its mean register arrival in run r10
was 1.427 ns at the slow corner and 0.602 ns at the fast corner.

Port budgets
------------

Each budget counts from the mean arrival of the clock at the block's
registers. The external delay is the part of the period that you use outside
the block. The block uses the rest, less the 0.3 ns setup uncertainty. The
figures below are those of ``constraints/epd_engine.func.sdc``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay in ``func``
     - Left inside the block
   * - ``panel_drive[79:0]``, ``panel_valid[3:0]``
     - ``clk``
     - 6.5 ns output
     - 3.5 ns
   * - ``panel_line_start``, ``panel_frame_start``
     - ``clk``
     - 6.5 ns input
     - 3.5 ns
   * - ``host_*``
     - ``clk``
     - 4.5 ns input and output
     - 5.5 ns
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 20 ns input and output
     - 20 ns
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - ``clk``
     - 3.0 ns input and output
     - 7.0 ns
   * - ``scan_in[10]``, ``scan_out[10]``
     - ``pclk``
     - 12 ns input and output
     - 28 ns
   * - ``rst_n``, ``apb_presetn``
     - none
     - 10 ns maximum delay from the port to the flops, no hold check
     -

In ``shift`` each clock runs at 40 ns, and each port of either clock gets an
external delay of 16 ns. ``scan_mode`` is static, and ``scan_en`` is held at 0
in ``func`` and at 1 in ``shift``.

``panel_line_start`` fans out to a port register in each slice and to the
sequencer in the north strip, and all five paths must fit in the 3.5 ns. In
run r10 the worst input path from a block port into a slice kept 0.885 ns of
setup slack (``panel_line_start`` into ``u_slice3``) and the worst output path
1.881 ns (``u_slice2`` to ``panel_drive[57]``), flat, slow corner.

Slice budgets
~~~~~~~~~~~~~

The slices are timed on their own with the budgets below, which split the
block's time between the two levels. The delay in the slice constraints is the
time used at the top, counted from the slice's mean register arrival. Every
slice input is driven by a ``sg13g2_buf_4`` and every output has a load of
10 fF. The same budgets stand as ``[[timing.port]]`` entries in
``signoff/epd_slice.toml``, which ``signoff`` checks.

The budgets were set once from flat timing. The first budgets were planned
figures and were used up to run r9. ``scripts/port_budget.tcl`` then read the
flat design of both routed levels of run r9 and took, for each port of each
slice, the top's share of the cycle: the latest arrival at the slice input
less the slice's mean register arrival, or for an output the period plus that
mean less the latest required time. Each new budget is the worst share of its
group over the four slices plus 0.2 ns, rounded up to 0.1 ns. Run r10 was
built and signed off with the new budgets.

.. list-table:: Slice budgets in ``func`` (10 ns), maximum delay at the top
   :header-rows: 1

   * - Slice ports
     - Planned (up to r9)
     - Worst top share (r9, flat)
     - Budget (r10)
     - Left inside the slice (r10)
   * - Registered inputs (``row_mask``, ``load_*``, ``wave_*`` and the
       others)
     - 3.0 ns
     - 3.79 ns (``u_slice0/row_arm``)
     - 4.0 ns
     - 5.7 ns
   * - Registered outputs (``fill_busy``, ``line_taken``, ``line_early``,
       ``frame_early``, ``active``)
     - 3.0 ns
     - 1.46 ns (``u_slice2/frame_early``)
     - 1.7 ns
     - 8.0 ns
   * - ``rst_n``, from the top's reset register and its scan bypass
     - 4.0 ns
     - 4.93 ns (``u_slice0/rst_n``)
     - 5.2 ns
     - 4.5 ns
   * - ``line_start``
     - 7.7 ns (6.5 ns outside and 1.2 ns at the top)
     - 7.68 ns (``u_slice3/line_start``)
     - 7.9 ns
     - 1.8 ns
   * - ``drive[19:0]``, ``drive_valid``
     - 7.7 ns
     - 7.51 ns (``u_slice2/drive[0]``)
     - 7.8 ns
     - 1.9 ns
   * - ``scan_en``, ``scan_in[1:0]``
     - 3.0 ns
     - not measured
     - 4.0 ns
     - 5.7 ns
   * - ``scan_out[1:0]``
     - 3.0 ns
     - not measured
     - 3.0 ns
     - 6.7 ns

.. list-table:: Slice budgets in ``shift`` (40 ns)
   :header-rows: 1

   * - Slice ports
     - Worst top share (r9, flat)
     - Budget (r10)
   * - Registered inputs and outputs
     - 3.79 ns and 1.46 ns
     - 4.0 ns and 1.7 ns
   * - ``rst_n``, through the scan bypass
     - 4.78 ns
     - 5.0 ns
   * - ``line_start`` and ``drive``
     - 17.18 ns and 17.01 ns
     - 17.4 ns and 17.3 ns
   * - ``scan_in``, ``scan_out``
     - not measured
     - 10.0 ns

Every minimum delay is 0. In run r9 every boundary path held at least
0.082 ns at the fast corner in flat timing. In run r10 one boundary path
misses hold by 0.087 ns in flat timing (``slice_row_mask[120]`` into
``u_slice2``), because the routed slices' registers arrive later than the
clock-tree views on which the top's trunk was balanced. The top's own
sign-off, timed on the slice's abstract, does not see it. ``scripts/port_budget.tcl``
was not run on the layouts of run r10, so the shares after the rebudget are
not measured yet.

Timing exceptions
-----------------

The block constraints hold 16 exceptions, eight in each mode.
``scripts/exceptions.tcl`` reads the routed top as sign-off does, holds back
every path exception and disabled arc, and counts the timing endpoints that
each would remove or bound. It also searches every path between two ``clk``
registers (flops, SRAM clock pins and slice clock pins) that an exception
covers. There must be none, and in run r10 there are none.

.. list-table:: Exceptions of ``epd_engine`` (routed top, run r10)
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
     - Endpoints
     - ``clk`` register paths
   * - both
     - ``set_case_analysis`` on ``scan_mode`` and ``scan_en`` (0 in
       ``func``, 1 in ``shift``)
     - Defines the mode
     - 2,920 and 4,123 in the fanout
     - not applicable
   * - ``func``
     - ``set_max_delay 10`` from ``rst_n`` and ``apb_presetn``
     - Asynchronous assertion into the reset synchronizers
     - 4 (setup)
     - 0
   * - ``func``
     - ``set_false_path -hold`` from ``rst_n`` and ``apb_presetn``
     - The synchronizers time the release
     - 4 (hold)
     - 0
   * - ``shift``
     - The same two on the resets
     - The tester drives the flops' resets through the ``scan_mode`` bypass
     - 2,911 each
     - 0
   * - both
     - ``set_max_delay 10 -ignore_clock_latency`` from ``clk`` to ``pclk``
       and from ``pclk`` to ``clk``
     - Crossings through synchronizers and handshakes, bounded by one
       ``clk`` period
     - 80 and 708 (setup)
     - 0
   * - both
     - ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - No hold relation between asynchronous clocks
     - 80 and 708 (hold)
     - 0

Each endpoint is counted once per mode and side (setup or hold). Under this
rule 8,982 of 47,908 endpoint checks lie under a path exception. ``signoff``
reports 16 exceptions and 8,998 of 23,962 endpoints. The 16 more endpoints
under an exception that ``signoff`` counts are pins where the reset bound ends
at the mux input that case analysis blocks (3 in ``func`` and 5 in ``shift``,
on each side), which are endpoints only while the bound is applied. The two
totals of timed endpoints are counted by different rules and were not
reconciled.

To see the check fail, add a false path between two ``clk`` registers to a
copy of the functional SDC, for instance

.. code-block:: tcl

   set_false_path -from [get_cells {slice_row_mask[369]$_DFFE_PN0P_}] -to [get_pins u_slice0/row_mask*]

and run ``EXCEPTIONS_MODES=func EXCEPTIONS_FUNC_SDC=<copy> openroad -no_init
-no_splash -threads 2 -exit scripts/exceptions.tcl``. On run r10 it ends with
``FAIL exceptions: 2 clk-to-clk register endpoints under an exception``. A
``set_disable_timing`` on the same register (6 endpoints) and a
``set_multicycle_path`` from ``clk`` to ``clk`` (9,798 endpoints) fail in the
same way, and so does a case analysis on a port other than ``scan_mode`` and
``scan_en``.

Resets
------

Both clocks must run while either reset is held. Hold ``rst_n`` and
``apb_presetn`` low for the minimum lengths given in the section Resets of
:doc:`interface`. With ``pclk`` at 25 MHz, 160 ns is enough for either reset.
The resets can be asserted and released in any order.

The ``clk`` domain leaves reset on the third ``clk`` edge after ``rst_n``
rises (two synchronizer stages and one register). The ``pclk`` domain leaves
reset on the second ``pclk`` edge after ``apb_presetn`` rises. Until the
``pclk`` side sees the ``clk`` domain out of reset, ``STATUS.CLK_RESET`` reads
1 and ``CMD`` and ``WAVE`` accesses end at once with ``apb_pslverr``.

After power-up, use this sequence:

#. Release both resets and wait until ``STATUS.CLK_RESET`` reads 0.
#. Write the waveform table through ``WAVE``.
#. Issue ``CMD.FILL`` and wait for ``IRQ_STATUS.FILL``, because the displayed
   gray is unknown until then.
#. Issue ``CMD.LOAD`` and stream the image.
#. Program the rectangles, ``CTRL`` and ``RECT_EN``, then issue
   ``CMD.START``.

A ``clk`` reset during an update leaves the displayed gray unknown, so repeat
the fill before the next update.

Power
-----

The supply straps are horizontal TopMetal2 lines, 5 um wide at 100 um pitch
per net, with ``VSS`` 50 um from ``VDD``. There are 23 straps per net. Each
strap runs from the east to the west edge of the block and is a supply pin at
both ends. You must connect the chip grid to both ends of every strap, because
the IR budget assumes a feed from both sides. ``VDD!`` and ``VDDARRAY!`` of
each SRAM are on ``VDD``, so the block has one supply and one ground.

Inside the block each slice has its supply pins on TopMetal1, as vertical
straps 4 um wide every 100 um, which the top joins to its TopMetal2 straps
with vias only. These pins are not block pins. They matter only if you use the
slice on its own.

The static drop limit of 2.5% per rail counts from the strap ends and is
shared as 1.0% inside a slice and 1.5% at the top. Run r10 measured 0.079% in
the slice and 0.166% at the top, and 0.232% (``VDD``) and 0.198% (``VSS``)
for both levels together (``scripts/ir_split.py``). The drop of the chip grid
up to the strap ends is outside the block's budget. The top's sign-off power
on the workload run was 128 mW (run r10), about 107 mA at 1.2 V, about half
from each side.

Where a TopMetal2 line of the chip grid wider than 5 um runs beside a strap
end for more than 50 um, keep the two 5 um apart (TM2.bR). The straps cover
only 10% of the block, while the kit asks for a global TopMetal2 density of
25 to 70% (TM2.c and TM2.d). The chip's TopMetal2 fill must make up the rest.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Registers
     - Clock
     - Flops (run r10)
   * - 2p+1, 2p (p = 0 to 3)
     - ``u_slice`` p, through its ``scan_in[1:0]`` and ``scan_out[1:0]``
     - ``clk``
     - 1,236 per chain
   * - 8
     - West half of the top's ``clk`` registers
     - ``clk``
     - 1,601
   * - 9
     - East half of the top's ``clk`` registers
     - ``clk``
     - 1,603
   * - 10
     - Top ``pclk`` registers
     - ``pclk``
     - 879

The chain lengths were traced in the routed netlists by
``scripts/scan_shift.py``, which also shifted a pattern through every chain.
A full load therefore takes 1,603 shift cycles. No chain is inverting.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 100 MHz, ``pclk`` 25 MHz
     - from the pins, synchronized
   * - ``shift``
     - 1
     - 1
     - both 25 MHz
     - both taken from the pins, past the synchronizers

During a shift, hold ``rst_n`` and ``apb_presetn`` at 1. The clock gates are
transparent while ``scan_en`` is 1. The SRAMs are outside the chains. The
capture cycle runs with ``scan_mode`` at 1 and ``scan_en`` at 0 at the shift
rate, and it is not timed as a separate mode.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. Corners are slow
(1.08 V, 125 C) and fast (1.32 V, -40 C). The SRAM fast views of the kit are
characterized at -55 C and are used with the -40 C cells.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``epd_engine`` with the four slices and all macros
   * - LEF
     - Abstract of ``epd_engine`` with its signal pins and the TopMetal2
       supply pins at both ends of each strap
   * - Liberty
     - Timing model of ``epd_engine`` for each corner, each written in a
       separate session from an SDC without a driving cell on the clock
       port
   * - Netlist
     - Final Verilog of ``epd_engine`` and ``epd_slice``
   * - SPEF
     - Extracted parasitics of both levels for each corner
   * - SDC
     - Constraints of ``epd_engine`` for ``func`` and ``shift``
   * - Clock report
     - Insertion delay and skew per slice and per macro group, from
       ``scripts/clock_report.tcl``

Open items
----------

The block is signed off only when ``signoff`` gives SIGNOFF PASS at both
levels and the project scripts pass. In run r20 (runs/r20_clock_plan.rst)
both levels' whole sign-off gave SIGNOFF PASS on RTL ``9d6be81`` (slice 30
checks passed, top 31, with the locked limits compared), and every project
check passed, the clock report among them. Flat timing across both levels
meets setup and hold in both modes (+0.043 ns, +0.051 ns), and
``signoff/pending`` holds no row.

Run r21 (runs/r21_release.rst) rebuilt these layouts from an empty build
with one ``make release``, whose release runs gave SIGNOFF PASS with the
same figures, and that build is release 1.1 (:doc:`release`). The banks'
lead over the earliest flop is aimed at 0.05 to 0.15 ns at both corners, a margin on the
specification's 0 to 0.2 ns. In flat timing it is 0.137 to 0.139 ns slow and
0.063 to 0.065 ns fast, but the slice alone gives 0.042 and 0.045 ns at the
fast corner for ``u_state0`` and ``u_state2``, because the banks' branches
scale with the corner differently from the flops' (runs/r20_clock_plan.rst).

Release 1.2 (the stop command, :doc:`interface`) is in progress and not
released. Its top keeps release 1.1's pins, outline and LEF, so an
integration on release 1.1's views stays valid for placement and routing;
inside, it places the slice's reset ECO. Its Liberty views
(``views/epd_engine_stop``) are those of run r26, and release 1.2 is not
signed off (:doc:`release`).
