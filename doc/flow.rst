Physical flow
=============

The flow is ORFS on the ``ihp-sg13g2`` platform, driven by ``flow/Makefile``
with hook scripts of our own. Each level has its settings and scripts in
``flow/<block>/``, and ``flow/common/`` holds what both levels share. All
output goes to ``build/flow/<block>/``, which is the ORFS work area.

Running the flow
----------------

Run the targets from the project root with ``make -C flow TARGET``. The flow
uses 6 threads unless you set ``NUM_CORES``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Result
   * - ``slice-synth``
     - Hierarchical synthesis, then the slice outline from its area
   * - ``slice-floorplan``
     - Outline, SRAM column, halos, scan flops and power grid
       (``2_floorplan.odb``)
   * - ``slice-gpl``
     - Global placement with pins (``3_3_place_gp.odb``), on 2 threads for CI
   * - ``slice-place``
     - Repair, detailed placement (``3_place.odb``) and the slow-corner
       timing report ``reports/.../3_timing_slow.rpt``
   * - ``slice-timing``
     - The timing report alone
   * - ``slice-cts``
     - Clock tree, setup and hold repair (``4_cts.odb``) and the clock
       reports ``reports/.../clock_4_cts_{slow,fast}.rpt``
   * - ``slice-grt``
     - Input diodes, global route, timing repair with incremental reroutes,
       then antenna repair (``5_1_grt.odb``) and
       ``reports/.../5_1_grt_timing.rpt``
   * - ``slice-route``
     - Detailed route and fill (``5_route.odb``)
   * - ``slice-final``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``6_final.gds`` with
       the SRAM layout merged
   * - ``slice-views``
     - Routes if needed, then writes every hand-off view to ``abstract/``
   * - ``slice-clock``
     - Clock reports of the routed slice at the slow, typical and fast corner
   * - ``slice-abstract``
     - ``abstract/epd_slice.lef`` and ``abstract/epd_slice_{slow,typ,fast}.lib``
       from the routed slice once it exists, else from the placed one
   * - ``slice-abstract-cts``
     - ``abstract_cts/epd_slice.lef`` and
       ``abstract_cts/epd_slice_{slow,typ,fast}.lib`` from ``4_cts.odb`` with
       the clock tree propagated, on which the top is implemented
   * - ``slice-check``
     - ``flow/check_floorplan.py`` on the placed slice
   * - ``slice-early``
     - ``signoff run signoff/epd_slice.toml --early`` on the placed slice
   * - ``slice-runtimes``
     - Run time and peak memory of every step from the ORFS logs

A database is written after every step, under
``build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/``.

Stages are redone when the content of their inputs changes, not their dates.
Each stage has a stamp in ``build/flow/<block>/stamps/`` that holds the
SHA-256 of its input files, the tool versions and the stamp of the stage
before it. ``flow/common/stamp.py`` rewrites a stamp only when the hash
changes, so a fresh checkout with the old ``build/`` rebuilds nothing that is
still current. Because ``config.mk`` holds the settings of every stage, an
edit to it reruns the flow from synthesis. Two make runs on one block share
its work area and break each other's steps, so run one at a time.

Synthesis
---------

Synthesis is hierarchical (``SYNTH_HIERARCHICAL = 1``), so cells keep the name
of their module. ABC runs its area script (``ABC_AREA = 1``), which gives
faster logic on this kit than the default script, and the ABC buffers are
removed at the floorplan (``REMOVE_ABC_BUFFERS = 1``). Cell counts and areas
below are given without those buffers.

The flip-flops with a single Q output (``sg13g2_dfrbpq_*``) are excluded, so
every flop is mapped to ``sg13g2_dfrbp_1`` and ``scan_replace`` swaps it for
``sg13g2_sdfrbp_1``. The swap runs before the power grid (``scan.tcl`` as
``PRE_PDN_TCL``) because ``scan_replace`` fails on IHP once the grid exists.
The chains are stitched after the first global placement, and the scan ports
stay as the RTL declares them (``scan_out`` tied low until then).

Slice floorplan
---------------

The four 1024x64 macros (784.48 x 336.46 um) are placed in one column on the
west edge of the core, from south to north:

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Pins face
   * - ``u_state2``
     - R0
     - the south channel
   * - ``u_state0``
     - MX
     - the central channel
   * - ``u_state1``
     - R0
     - the central channel
   * - ``u_frame``
     - MX
     - the north channel

Macros placed back to back are separated by a 5 um gap that is fully blocked,
so they share no channel. ``floorplan.tcl`` finds the SRAMs by master and each
bank by its instance name, places it and sets it FIRM. The ORFS macro placer
is not run. Each macro gets a hard placement blockage as its halo: 10 um on the
pin side, 10 um on the east side and 2.5 um on the back. The lanes and the
waveform copy are expected in the central channel and the east column, and
``drive_out`` and the ``line_start`` register in the south channel by the
south pins.

The channels hold what sits at the bank pins: 60 um in the south
(``state_rmw`` registers of ``u_state2``, ``drive_out`` and the strobe
register), 240 um in the centre (lanes, waveform copy and the registers of two
banks) and 150 um in the north (frame bank registers, ``frame_port`` logic
next to them and the north port registers). The east column takes the rest of
the area. The bank origins in die coordinates are (9.6, 71.82) for
``u_state2``, (9.6, 415.80) for ``u_state0``, (9.6, 994.14) for ``u_state1``
and (9.6, 1,338.12) for ``u_frame``.

The north channel was first planned at 80 um. It held 83% cells after the
clock tree and kept 38 horizontal overflows at global routing, so it went to
120 um. The channels were widened again to 240 and 150 um with the 40%
outline below, because the rows were still too full to route.

Outline
~~~~~~~

Utilization is the placed standard-cell area (without fill, decap or taps)
over the core area less the macros with their halos and less any routing
channel that is blocked for placement. The outline is computed from the
synthesized netlist at 40% by ``outline.tcl`` and written to
``build/flow/epd_slice/epd_slice.outline.mk``:

#. The design area is the cell area without ABC buffers plus the growth of
   each flop into ``sg13g2_sdfrbp_1``.
#. The core height is the stack of channels, macros and gaps, each edge
   rounded up to a whole row (3.78 um).
#. The core width is (design area / 0.40 + keep-out area) / core height,
   rounded up to a whole site (0.48 um). The keep-out is
   (784.48 + 10) x (4 x (336.46 + 10) + 2 x 5) = 1,108,967 um2.
#. The die adds 9.6 um on each side and 11.34 um at the top and bottom.

The target is 40% rather than the 52% starting figure because the slice did
not route at 49%. On that outline (north channel 120 um, central channel
200 um, east column 210.64 um) a detailed route ended its first two passes
with 41,898 and 30,197 violations. Among them were 14,859 Metal2
shorts and 5,658 Metal2 spacing faults that did not fall between the passes.
After the clock tree, the rows in 40 um bins were 80 to 90% full in the north
and central channels and in the upper east column. Global placement at a
lower density (0.50 and 0.45) gave the same placement, because the rows were
fuller than either target. On the 40% outline the same bins are 50 to 70%
full after global routing. The band in ``floorplan_targets.json`` is now 38%
to 62%.

For the synthesis of this round (commit ``8c3bb68``) ``outline.tcl`` prints:

.. code-block:: text

   outline: 19756 cells (273557.0879999784 um2) without 1597 ABC buffers (19495.72800000068 um2)
   outline: 2504 flops, scan adds 40889.31839999998 um2
   outline: core 1044.48 x 1814.40 um, east column 250.00 um, free 786138 um2, planned utilization 40.0%

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells without ABC buffers
     - 19,756 (273,557 um2)
   * - ABC buffers
     - 1,597 (19,496 um2)
   * - Flops, scan growth
     - 2,504, 40,889 um2
   * - Design area
     - 314,446 um2
   * - Core height
     - 60.48 + 336.46 + 7.52 + 336.46 + 241.88 + 336.46 + 7.52 + 336.46 + 151.16
       = 1,814.40 um
   * - Core width
     - (786,116 + 1,108,967) / 1,814.40 = 1,044.47 um, rounded up to 1,044.48 um
   * - East column
     - 1,044.48 - 794.48 = 250.00 um
   * - Free area, planned utilization
     - 786,138 um2, 40.0%
   * - Die
     - 1,063.68 x 1,837.08 um

Pins
~~~~

The south edge holds ``drive[19:0]`` with bit 0 at the west, then
``drive_valid`` and ``line_start``, as one ordered group between 30% and 70%
of the width. Bit 0 is placed west because it carries the group's first pixel,
which is the lowest column. ``clk`` is at the centre of the north edge and
every other signal is spread along the north edge. Vertical pins are on
Metal4. The supply pins are the TopMetal1 straps.

Power grid
~~~~~~~~~~

The standard cells get Metal1 rails under vertical TopMetal1 straps (4 um wide,
100 um pitch), which are also the slice supply pins. Each macro gets a macro
grid of horizontal Metal5 straps (2 um wide, 50 um pitch) that cross its
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4 and connect up to
TopMetal1. Metal5 is kept out of the core grid, because pdngen then found no
connection for any cell area (PDN-0179). The grid has not been checked for IR
drop yet.

Routing layers and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal2 to TopMetal1, and Metal1 carries the cell pins and
rails. The tracks of Metal1 to Metal5 are put on the cell grid (0.48 um across,
0.42 um up), since the platform pitches miss it. TopMetal1 tracks are 3.28 um
apart at an offset of 1.64 um in both directions, which is its width plus its
spacing (1.64 + 1.64 um), instead of the technology LEF's pitch of 2.28 um.
On the old tracks the first routing pass of the slice left 2,388 TopMetal1
shorts, 1,281 spacing faults and 275 minimum-width faults. A global route with
the legal pitch ended with 5 overflows where the one on the old tracks had
none, and the global route of the 40% outline has none. Both levels use
``flow/common/tracks.tcl``. The shared global-route adjustments reserve 65% of
Metal2, 50% of Metal3 and 15% of the layers above, and the slice sets its own
before global routing (see Routing).

Port budgets
------------

Every port budget counts from the mean clock arrival at the slice registers
(``at_mean_arrival clk``). Clock uncertainty is 0.3 ns for setup and 0.05 ns
for hold, with 5% derates early and late on cells and nets. Every input is
driven by ``sg13g2_buf_4`` and every output has a load of 10 fF.

The first budgets were planned figures: 3 ns for ports registered on both
sides, 4 ns for ``rst_n``, and the panel's 6.5 ns plus 1.2 ns at the top for
``line_start`` and ``drive``. They were set again once from flat timing of
both routed levels (run r9): ``scripts/port_budget.tcl`` reads the flat
design as ``scripts/flat_timing.tcl`` does and takes, for each port of each
slice, the top's share of the cycle, that is the latest arrival at the
slice's input less the slice's mean register clock arrival, or for an output
the period plus that mean less the latest required time. Each budget is the
worst share of its group over the four slices plus 0.2 ns, rounded up to
0.1 ns. Hold budgets stay at 0, since every boundary path held at least
0.082 ns at the fast corner in the same run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Worst share in r9 (ns)
     - Max delay (ns)
     - Min delay (ns)
     - Slice share (ns)
   * - registered inputs, ``scan_en``, ``scan_in``
     - func
     - 3.79 (``row_arm``)
     - 4.0
     - 0.0
     - 5.7
   * - registered outputs
     - func
     - 1.46 (``frame_early``)
     - 1.7
     - 0.0
     - 8.0
   * - ``scan_out``
     - func
     - not measured
     - 3.0
     - 0.0
     - 6.7
   * - ``rst_n`` (top register, scan bypass mux, route to four slices)
     - func
     - 4.93
     - 5.2
     - 0.0
     - 4.5
   * - ``line_start``
     - func
     - 7.68
     - 7.9
     - 0.0
     - 1.8
   * - ``drive[19:0]``, ``drive_valid``
     - func
     - 7.51
     - 7.8
     - 0.0
     - 1.9
   * - registered inputs and outputs
     - shift (40 ns)
     - 3.79 and 1.46
     - 4.0 and 1.7
     - 0.0
     - 35.7 and 38.0
   * - ``rst_n``
     - shift
     - 4.78
     - 5.0
     - 0.0
     - 34.7
   * - ``line_start``, ``drive``
     - shift
     - 17.18 and 17.01
     - 17.4 and 17.3
     - 0.0
     - 22.3 and 22.4
   * - ``scan_in``, ``scan_out``
     - shift
     - not measured
     - 10.0
     - 0.0
     - 29.7

The top bounds ``rst_n`` to every register at 10 ns from its port in shift
mode, through the scan bypass. Its SDCs give both reset inputs a zero delay
on their own clock with no ``-reference_pin``: with one, the reference pin's
clock latency (about 4 ns) counted into every path that the bound times, and
flat timing put the shift-mode reset paths into the slices at -2.634 ns.

In ``func``, ``scan_mode`` is held at 0 by case analysis and ``scan_en`` is
left free, so that the flow also repairs the shift paths. In ``shift``, both
are held at 1. The budgets are repeated as ``[[timing.port]]`` entries in
``signoff/epd_slice.toml``.

Layer RC
--------

Every step of the flow estimates wires with ``flow/common/layer_rc.tcl``
(``LAYER_PARASITICS_FILE``, and the project's own timing scripts), not the
platform's ``setRC.tcl``. The platform's values put 30% (slice) and 43% (top)
less wire capacitance on the routed nets of run r9 than the sign-off
extraction, and 60% less on Metal5, so both levels met setup at global route
and missed it by 2.45 ns (slice) and 1.48 ns (top) once extracted.

``make -C flow layer-rc`` rebuilds the file from the last whole sign-off run
of each level: ``flow/rc/rc_lengths.tcl`` writes, for every routed net, its
length on each layer (from the detailed routes) with the wire capacitance
and resistance of the sign-off SPEF at each corner, and
``flow/rc/fit_layer_rc.py`` fits capacitance per um of each layer by least
squares over the signal nets of both levels, and resistance per um over the
two-pin nets. The clock wire gets the clock nets' average, and the vias the
sign-off extraction's resistance per cut. The committed file was fitted on
the layouts of run r9 (23,843 nets of 20 um or more, median error 11% per
net, 90th percentile 29%):

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, slow / fast (fF/um)
     - Platform (fF/um)
     - Resistance (ohm/um)
   * - Metal2
     - 0.208 / 0.163
     - 0.169
     - 1.19
   * - Metal3
     - 0.191 / 0.150
     - 0.183
     - 0.97
   * - Metal4
     - 0.219 / 0.172
     - 0.166
     - 0.90
   * - Metal5
     - 0.218 / 0.171
     - 0.086
     - 0.82
   * - TopMetal1
     - 0.145 / 0.114
     - not set
     - 0.18

Sign-off scales wire capacitance by 1.12 at the slow corner and 0.88 at the
fast one and leaves resistance as extracted, so the fitted capacitance
differs by corner and the resistance does not. The median error of 11% per
net is covered by margins of 15% on capacitance and slew and 0.1 ns on setup
in the repairs of both levels.

Flow settings
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - ``CORNERS``
     - slow fast
     - Repair sees setup and hold; the SRAM views are in both lists
   * - ``PLACE_DENSITY``
     - 0.60
     - Above the 40% target, to leave room for repair
   * - ``HOLD_SLACK_MARGIN``
     - 0.05 ns
     - A block reads 4 to 6 ps worse in flat timing than alone
   * - ``CTS_CLUSTER_SIZE``, ``CTS_BUF_DISTANCE``
     - 8, 100 um
     - The kit limits every fanout to 8, clock nets included
   * - ``SKIP_CTS_REPAIR_TIMING``, ``POST_CTS_TCL``
     - 1, ``clock.tcl``
     - Port budgets follow the built tree, so the SDC is read again first
   * - ``FILL_CELLS``
     - ``sg13g2_fill_*``
     - No decap cells in the fill
   * - ``POST_GLOBAL_PLACE_SKIP_IO_TCL``, ``PRE_RESIZE_TCL``
     - ``scan_stitch.tcl``, ``scan_enable.tcl``
     - Chains by place before pin placement, and the ``scan_en`` tree after
       the buffer removal of global placement
   * - ``PRE_GLOBAL_ROUTE_TCL``, ``POST_GLOBAL_ROUTE_TCL``
     - ``route_layers.tcl``, ``route_timing.tcl``
     - Vertical capacity and input diodes, then timing repair and the timing
       report at global route
   * - ``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``
     - 1, 1
     - ``route_timing.tcl`` repairs timing first and antennas after it. The
       stock order, timing after the diodes, stopped with EST-0104
   * - ``MAX_REPAIR_ANTENNAS_ITER_DRT``
     - 1
     - Each antenna round after detailed routing routes the whole slice again
   * - ``SKIP_REPORT_METRICS``
     - 1
     - Saves time at every stage

The settings of the clock tree are in ``flow/epd_slice/backend.mk``, which
``config.mk`` includes, and those of routing and fill are in
``flow/epd_slice/route.mk``, which ``backend.mk`` includes. The clock stage is
stamped with ``backend.mk`` and the route stage with ``route.mk``, so an edit
to routing leaves the clock tree in place, and neither reruns synthesis and
placement.

Checks
------

``flow/check_floorplan.py`` reads a placed database through ``openroad
-python``, the block's targets (``flow/<block>/floorplan_targets.json``) and
its settings file. It fails with a non-zero exit unless the utilization lies in
the band of the targets (38% to 62% for the slice), every macro is R0 or MX
and fixed, each bank has its planned place, orientation and blocked halo with
no cell inside, every signal pin is on its planned edge and the ``drive`` bits
are in order, the signal layers lie between Metal1 and TopMetal1 with
TopMetal1 on top (in the settings and in the database), every register is a
scan flop, and the SRAM count matches. With ``--chains N`` (the slice passes
2) it also traces each chain from ``scan_in[k]`` through the ``SCD`` pins,
behind buffers, inverters and delay cells, to ``scan_out[k]``, and fails
unless every scan flop has ``SCD`` and ``SCE`` connected, the chains hold
every scan flop once, and their lengths differ by one flop at most. The top
level uses the same script with its own targets file.

Scan chains
-----------

Every register is a ``sg13g2_sdfrbp_1`` on ``clk``, so the slice has two
chains in one clock domain. ``scan_stitch.tcl`` runs after the global
placement without pins (``POST_GLOBAL_PLACE_SKIP_IO_TCL``). It orders the
flops along a serpentine of 30 um stripes from north to south and cuts the
order into two halves of equal length (one flop apart at most):
``scan_in[0]`` feeds the northern half and ends at ``scan_out[0]``,
``scan_in[1]`` feeds the southern half and ends at ``scan_out[1]``. Each flop
drives the next ``SCD`` from its free output where it has one (mostly
``Q_N``), so the chain puts no load on a functional net. The chains then
invert at each such link, which the shift script allows for. The tie cells
that held ``scan_out`` low are removed. The chain order, with the places at
stitching time, is written to ``reports/.../scan_chains.rpt``.

No lockup latch is used. Every flop of both chains is clocked by the same
tree, and the func SDC leaves ``scan_en`` free, so each flop-to-flop shift
path is timed and hold-repaired like any functional path. A lockup latch is
only needed where a chain crosses between clocks or between trees whose skew
is not closed, and neither happens inside the slice.

``scan_replace`` leaves every ``SCE`` pin unconnected. ``scan_enable.tcl``
connects them, together with the ``SCE`` pins of the clock gates in
``wave_copy``, through a tree that it builds by place before repair
(``PRE_RESIZE_TCL``). Global placement removes every buffer, which is why the
tree is not built earlier. The loads are grouped by place in eights, level by
level, with a ``sg13g2_buf_4`` at the centre of each group, up to the port
buffer. Sign-off holds ``scan_en`` by case analysis in both modes but still
checks the fanout of 8 on its nets, which the tree keeps.

Check the chains with ``make -f scripts/checks.mk scan_shift``.

Clock tree
----------

The tree is built by TritonCTS with clusters of 8 and a buffer every 100 um,
because the kit limits every fanout to 8, clock nets included. The builder
puts the SRAM clock pins and the clock gates on a tree of their own and
balances it against the register tree with delay buffers.

``clock.tcl`` then runs in ``POST_CTS_TCL``:

#. The SDC is read again with ``::clock_tree_built`` set, so that the port
   budgets count from the mean arrival of the built tree.
#. Every tree pin whose slew is over 0.15 ns at the slow corner gets a
   ``sg13g2_buf_16`` repeater. Slow pins within 200 um of each other share
   one, placed halfway along the route from the driver on a leg clear of the
   banks. Up to three passes are made.
#. Early subtrees are padded. The flops must all fit a window of 0.28 ns
   that ends at the latest flop. A delay cell (``sg13g2_buf_4`` to
   ``sg13g2_dlygate4sd3_1``) goes in front of the highest buffer or gate
   whose flops are all early and still fit the window after the delay.
   Subtrees with an SRAM clock pin are left out. Two passes are made.
#. Each SRAM ``A_CLK`` pin is moved up its buffer chain. The last buffer
   before the pin is tried on each net up the chain, and it is kept on the
   one that gives the pin a lead over the earliest flop closest to 0.1 ns at
   both corners. Every try is timed, because estimates from the chain alone
   missed by up to 0.1 ns. A pin that still leads by more than 0.2 ns gets one
   more ``sg13g2_buf_8``. This lead is an estimate. Routed and extracted,
   the slice of run r18 led by 0.14 to 0.24 ns at the slow corner, so the
   routed ECO sets the final lead (Routed ECO).
#. Setup and hold are repaired at the slow and fast corner together. Most
   hold cells go to the SRAM inputs, which need about 1.05 ns of hold at the
   slow corner. They gather at the bank pins, so the detailed placement after
   repair may move a cell up to 1000 um across and 400 um up or down.

The repeaters and pads correct the stock tree. It puts its upper branch
points in the central channel and the east column, and its last level reached
the north channel and the south strip over wires of up to 1,100 um, with
input slews of 0.3 to 0.78 ns at the slow corner.

The clock reports (``make -C flow slice-cts`` or ``slice-clock``) come from
``flow/common/clock_arrivals.tcl``. They give, at one corner per OpenROAD
session, the first and last arrival and the worst slew at the flops and at
the SRAM ``A_CLK`` pins, the lead of the latest and the earliest SRAM pin over
the earliest flop, the insertion delay and the widest clock fanout. The SRAM
pins count only in their own group. The targets for the slice are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Flop spread inside the slice
     - about 0.25 ns, so that both levels stay within 0.4 ns
   * - SRAM ``A_CLK`` lead over the earliest flop
     - 0 to 0.2 ns
   * - Insertion delay from the slice ``clk`` pin
     - about 1.9 ns, never over 5.1 ns with the top trunk added
   * - Clock slew at register clock pins
     - 150 ps at the typical corner
   * - Clock fanout
     - 8

The table below gives the arrivals (ns) from the clock-tree database of the
40% outline (commit ``8c3bb68``) with placement parasitics. The stock tree
of the previous outline is given for comparison. The lead is given for the
latest and the earliest SRAM pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, stock tree, 49% outline
     - Slow, ``clock.tcl``, 40% outline
     - Fast, stock tree, 49% outline
     - Fast, ``clock.tcl``, 40% outline
   * - Flop arrivals
     - 2.374 to 3.101
     - 2.809 to 3.185
     - 1.248 to 1.825
     - 1.422 to 1.710
   * - Flop spread
     - 0.727
     - 0.376
     - 0.577
     - 0.289
   * - SRAM lead
     - -0.362 to -0.222
     - +0.142 to +0.183
     - -0.225 to -0.097
     - -0.013 to +0.075
   * - Insertion delay
     - 3.101
     - 3.185
     - 1.825
     - 1.710

On the 49% outline the same script gave a flop spread of 0.305 ns at the slow
corner and 0.257 ns at the fast one. On the 40% outline the spread is wider
again, and it misses the 0.25 ns target at both corners. The insertion delay
misses the 1.9 ns aim, although it stays inside 5.1 ns with the top's trunk.
At the fast corner ``u_frame`` lags the earliest flop by 13 ps, a miss of the
0 to 0.2 ns lead. About 0.1 ns of its path is a 700 um wire from the central
channel, whose delay does not scale with the corner as the cell delays do.
Every other SRAM pin meets its lead at both corners.

Routing
-------

Before global routing, ``antennas.tcl`` puts an ``sg13g2_antennanp`` beside
the first gate of every slice input and legalizes it. The abstract that the
top reads has no antenna figures, so the top router cannot protect those
gates from its own wire to the slice pin.

Over the macro column only Metal5 and TopMetal1 pass, so every net between
two channels runs vertically either on TopMetal1 over a bank or on Metal2 and
Metal4 in the east column. The shared adjustments of
``flow/common/fastroute.tcl`` reserve 65% of Metal2, 50% of Metal3 and 15% of
the layers above, and with them the global route of the slice kept 15,626
overflows after 10 extra iterations, nearly all of them vertical over the
state banks. ``route_layers.tcl`` therefore sets the slice's own
adjustments before global routing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Reserved
     - Overflow after 15 extra iterations
   * - Metal2, Metal3, Metal4 to TopMetal1
     - 65%, 50%, 15%
     - 15,626 (after 10)
   * - Metal2, TopMetal1 (others as shared)
     - 40%, 0%
     - 744, most of it over the banks within 90 um of their pin edges
   * - Metal2, Metal3, Metal5, TopMetal1
     - 20%, 30%, 0%, 0%
     - 5

The remaining overflow at the bank pin edges is only cured by a detour
through the east column, which the lower reserve on Metal2 and Metal3 makes
possible. Detailed routing is slower with these settings.

``route_timing.tcl`` replaces the stock repair and antenna repair of this
step (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``). It repairs slew,
capacitance and fanout, then setup and hold, on parasitics from the global
routes, with an incremental route after each repair. It then repairs antennas
with a ratio margin of 30, and writes the slack at both corners after each
step to ``reports/.../5_1_grt_timing.rpt``. After detailed routing one antenna
round runs. The stock repair was dropped first, because on the 80 um north
channel its incremental route stopped with GRT-0232 and the stage took
91 minutes. A ``repair_timing`` run after the antenna repair then stopped with
EST-0104 (inconsistent parasitics state), which is why timing is now repaired
ahead of the diodes.

On the 40% outline (commit ``8c3bb68``) the step took 100 s and the global
route ended with no overflow. The report gives:

.. code-block:: text

   Before repair, parasitics from the global routes, propagated clocks
   slow: setup WNS 0.115 ns, TNS 0.000 ns, hold WNS -0.051 ns, TNS -0.051 ns
   fast: setup WNS 1.358 ns, TNS 0.000 ns, hold WNS -0.029 ns, TNS -0.110 ns
   After repair
   slow: setup WNS 0.115 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   fast: setup WNS 1.358 ns, TNS 0.000 ns, hold WNS 0.052 ns, TNS 0.000 ns
   After the antenna repair
   slow: setup WNS 0.025 ns, TNS 0.000 ns, hold WNS 0.099 ns, TNS 0.000 ns
   fast: setup WNS 1.295 ns, TNS 0.000 ns, hold WNS 0.007 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage after global routing, 40% outline
   * - Metal2
     - 56.7%
   * - Metal3
     - 49.8%
   * - Metal4
     - 34.7%
   * - Metal5
     - 9.4%
   * - TopMetal1
     - 29.6%

The antenna diodes cost 0.090 ns of setup at the slow corner and 0.045 ns of
hold at the fast one. The same report still lists electrical misses after the
antenna repair: three ``A_DIN`` pins of ``u_state2`` over the slew limit (up
to 0.44 ns against 0.38 ns) and 18 drivers over the fanout of 8 (up to 20,
in ``u_wave_copy`` and the lanes). They have not been analysed yet.

The runs of the 120 um floorplan and of the 40% outline gave these figures.
Setup is at the slow corner, hold at the worse of the two corners, both before
any repair at global route except in the last row, which gives them after the
antenna repair. The tree stage figures are from placement parasitics after its
repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Time
   * - 52% target, east column 189 um
     - placement
     - -2.553
     - -146.733
     - -0.702
     -
     -
     - 366,850
     - 3 min
   * - 49% target, east column 210.64 um
     - placement
     - +0.130
     - 0
     - -0.686
     -
     -
     - 366,124
     - 2 min
   * - stock tree
     - tree and repair
     - +0.203
     - 0
     - +0.050
     -
     -
     -
     - 0.6 min
   * - stock tree, global route without repair
     - global route
     - +0.428
     - 0
     - -0.253
     - 0
     -
     -
     - 1.7 min
   * - SRAM pins moved ahead
     - tree and repair
     - +0.203
     - 0
     - +0.050
     -
     -
     - 410,674
     - 0.7 min
   * - same, ``repair_timing`` after antenna repair
     - global route, repair stopped (EST-0104)
     - -2.064
     -
     - -0.375
     - 0
     -
     -
     - 7.8 min
   * - same, global route without repair
     - global route
     - -2.064
     - -8.125
     - -0.375
     - 0
     -
     -
     - 7.4 min
   * - same, detailed route
     - detailed route, stopped in iteration 2
     -
     -
     -
     -
     - 42,381 after iteration 0, 30,776 after iteration 1
     -
     - 17.6 and 12.9 min for iterations 0 and 1
   * - 40% outline, ``clock.tcl`` and repair at global route (``8c3bb68``)
     - global route
     - +0.025
     - 0
     - +0.007
     - 0
     -
     -
     - 1.7 min

Detailed routing uses Metal2 to TopMetal1 for signals, with one antenna round
after it. On the 120 um floorplan with the stock clock tree (the run in
``runs/r6_slice_channel.rst``), its first pass (iteration 0, 17.6 minutes
on 6 threads) left 42,381 violations, most of them on Metal2 (16,079 shorts
and 5,516 spacing violations) and 4,956 shorts on Metal5, and iteration 1
(12.9 minutes) brought them to 30,776. That run was stopped in iteration 2.
The Metal2 faults are the reason for the 40% outline, and the TopMetal1
faults of the same pass for the new TopMetal1 tracks (see Outline and Routing
layers and tracks). On the 40% outline the route reached zero violations
after 27 passes, and again after the antenna round (``runs/r8_slice_route.rst``).

Routed ECO
~~~~~~~~~~

Both levels end with an ECO on the routed database, a stage of its own
between ``6_1_fill.odb`` and the final report (``flow/common/routed_eco.tcl``
with ``timing_eco.tcl`` and ``eco_extract.tcl``, called by each level's
``eco.tcl``). It inserts cells on the routed database and routes only the
nets that it edits, so every other wire stays as the router left it:

#. Extract the block in an OpenROAD session of its own and read the SPEF.
#. Take the fill out and fix every routed cell in place (``FIRM``), so that
   legalization moves only the new cells.
#. Run the level's own clock alignment where its ``eco.tcl`` defines one
   (``eco_level_clock``), then route its nets and extract again. At the top,
   ``flow/epd_engine/trunk_eco.tcl`` compares the mean arrival of the two
   slice clock pins below each arm of the trunk at both corners. Routed and
   extracted, the east arm's nets of run r14 carried 25 to 35% more
   capacitance than the west arm's (380 um of Metal4 jogs), so that
   ``u_slice2`` and ``u_slice3`` took the clock 0.098 ns after ``u_slice0``
   and ``u_slice1`` at the slow corner. When the arms differ by more than
   0.03 ns, the early arm gets one buffer ahead of its arm buffer, chosen by
   trial among ``sg13g2_buf_{1,2,4,8}`` for the smaller difference at the
   worse corner; the buffer delays the arm's two slice pins and the pads of
   its two top regions alike, so each region's registers stay aligned with
   the slice below them. The trial adds back the routed wire delay into the
   arm buffer, which the new pin lacks until the next extraction. On a copy
   of r14's routed top it chose ``sg13g2_buf_8`` for the west arm, and after
   routing and extraction the arms were 0.000 ns apart at the slow corner and
   0.020 ns at the fast one (0.098 and 0.056 ns before). On r15's top it
   chose ``sg13g2_buf_2`` (0.139 ns apart before, -0.052 ns after, slow);
   the antenna rounds then put a diode on the arm's wire, which ends at that
   cell's small gate, and the ECO ended with the arms -0.121 ns apart
   (runs/r15_top_rebuild.rst). The new cell's supplies are tied before it is
   marked dont_touch, since ``global_connect`` skips dont_touch cells.
   ``EPD_TRUNK_AT_HEAD=1`` selects a second way, tried in run r16
   (runs/r16_trunk_head.rst): the buffer goes at the head of the early arm,
   between its repeat buffer and the long wire, so that the wire still ends
   at the arm buffer's large gate, and ``eco_level_clock_correct`` tries each
   size again on the next extraction and once more after the repairs. On
   r15's routed top it brought the arms to 0.042 and 0.051 ns (slow and
   fast), but a later detailed route of that ECO stayed in one worker's
   start-up, and the flow keeps the first way.

   The top then aligns each region of its own registers with the slice below
   it (``eco_region_align``). The reference is the slice pin's arrival plus
   the middle of the slice's flop window, read from the comments of the
   slice's Liberty view at the slew that the pin sees (Hand-off views). Late
   arrivals are compared at the slow corner and early ones at the fast
   corner. Each region's clock passes a chain of ``sg13g2_buf_4`` pads
   (``clk_delay_region*``) ahead of its tap, and each pad drives the next
   alone, so a resized pad keeps its nets and every trial is timed on the
   extracted wires. One pad at a time is resized among
   ``sg13g2_buf_{1,2,4,8}`` and ``sg13g2_dlygate4sd1_1``, taking the change
   that leaves the region's flop middle nearest the slice's at the worse
   corner, until the region is within 0.02 ns or no change gains 0.005 ns.
   Note that for a pad that drives one small gate, ``sg13g2_buf_4`` is the
   slowest buffer, so the delay comes from the delay cell and from the last
   pad before the tap. On r19's routed top the regions were 0.18 to 0.27 ns
   early at the slow corner and 0.08 to 0.10 ns at the fast one, and a trial
   of this step left them within 0.026 ns.

   The slice trims the lead of each bank's ``A_CLK`` over its earliest flop
   (``flow/epd_slice/eco.tcl``). The last cell before the pin, and the one
   before it when it drives nothing else, are resized, every pair of sizes is
   timed on the extracted wires, and the pair that leaves the lead nearest
   0.1 ns at the worse corner is kept. A bank's branch ends in a chain of
   unloaded ``sg13g2_buf_16`` delay buffers, which run 2.31 times faster at
   the fast corner while the flops' loaded buffers run 2.37 times faster, so
   a lead of 0.24 ns at the slow corner is only 0.08 ns at the fast one. Any
   delay added to the bank takes about 2.5 times more off the slow lead than
   off the fast one, so both corners cannot be brought to 0.1 ns. The trim
   runs again in the first closing round, after the flop rebalance has
   moved the earliest flops.
#. Rebalance the ``clk`` flops from their routed arrivals at the slow corner
   (``eco_rebalance_clock``): keep the window that holds the most
   flops (0.36 ns at the top, 0.30 ns in the slice, whose flop window the
   top's regions are aligned to), and give each highest clock cell or flop
   whose flops all lie
   outside it, with no SRAM or block below it, its clock from another net of
   the same branch (the port, or the clock gate above it), driven by an
   ``sg13g2_buf_8`` or ``sg13g2_buf_16``, within 450 um and with fewer than
   8 loads, whose arrival brings it nearest the median flop.
   The new arrival is estimated from the net's load arrivals, the median
   delay of the cell type in the tree and 0.1 ps of wire per um; a move must
   land inside the window and come 0.1 ns nearer the median. Buffers left
   driving nothing are deleted. Route the two nets of each move and extract
   again, in up to three rounds, since the estimate misses the new wire (in
   the slice's trial on run r13 a leaf estimated at 2.736 ns arrived at
   2.88 ns). The spread goes to ``6_1_eco_timing.rpt`` before each round
   and after the ECO.
#. Buffer each slew or capacitance miss at the slow corner, with an
   ``sg13g2_buf_8`` beside a bank pin or beside the driver of any other net.
   The check reads the extraction with 3% more capacitance, since on the top
   of run r13 the ECO's extraction put an overlay buffer's data output
   (``A_DOUT[25]``) under its 64 fF limit and sign-off's at 64.13 fF.
#. Destroy the wires of the edited nets, route globally for guides, and route
   in detail with every other wire kept. Fix every cell in place again, write
   the database and extract it again. Should the global route end with
   gcells over capacity (GRT-0116, seen once in r16 after a setup round), its
   guides are taken as they are, and any violations that the detailed route
   leaves are counted in a warning (FLW-0972). The detailed route runs in
   one call to the end. Its "guides tiles" pass, which follows when fewer
   than about 100 violations are left after the third pass, stayed in one
   worker's start-up in two runs of r15 and one of r16, and those runs were
   stopped; restarting in short calls did not converge (r16). At the top,
   the detailed route stage and the ECO run under
   ``flow/common/watchdog.py``, which stops the step and fails the target
   (exit 124) once it has printed nothing for 20 minutes. The stalled passes
   of r15 to r19 stayed silent for 12 to 57 minutes until they were stopped,
   while the longest iteration of r19's whole detailed route took 9:37 and
   printed its progress every tenth of that.
#. If the slow corner misses setup, resize cells on the extracted parasitics
   (``repair_timing -setup`` without pin swaps, gate cloning or buffer
   removal) with 0.1 ns of margin, let the legalizer move the resized cells,
   and route every net on a cell that changed or moved, in up to three
   rounds.
#. Put delay cells in front of every endpoint whose hold slack is under
   0.05 ns at the fast or the slow corner: the smallest of ``sg13g2_buf_1``
   and ``sg13g2_dlygate4sd{1,2,3}_1``, or two of them, that clears the
   margin at both corners while the slow corner keeps 0.1 ns of setup. Route
   the edited nets again and extract.
#. Repair the antenna faults left with diodes, in up to six rounds, each
   routing only the nets that got one. From the second round on, the logic
   cells within 10 um of each new diode, those on no clock net, are freed
   for the legalizer, so that the diode stands beside its gate, and every
   net of a cell that moves is routed again: on the top of run r14 the rows
   beside two delay cells at the west edge were full, six rounds put their
   diodes 50 to 70 um away, and their Metal2 kept a ratio of 207 against
   200. Every dont_touch net is freed for ``repair_antennas`` and held
   again after it, since the command stops the session on a dont_touch net
   (ODB-0373, on a trunk net of the top in run r15). A fault left after the
   rounds is a warning, which sign-off's antenna check reports.
#. Extract again. While setup at the slow corner or hold at either corner
   is under 0.02 ns, resize or add delay cells as above and repair the
   antennas again, in up to three rounds. In the slice's trial on run r13
   the delay cells, diodes and their routes ended at -0.001 ns of setup and
   -0.012 ns of hold at the slow corner without this step. In the slice of
   run r20 the bank clock trim of the first round moved the banks' clock
   later, and the hold into the banks' inputs came down to +0.010 ns after
   the second round. A third round took it to +0.047 ns.
#. Put the fill back, stop on an unrouted net, write the database, then
   extract and report (``6_1_eco_timing.rpt``). The edits are
   listed in ``6_1_eco_edits.rpt``.

Every cell is fixed again after each route, because a later legalization
would otherwise move the cells of an earlier repair off their wires: on the
top of run r13 that left three diodes open, and each antenna round left a new
fault around them, until the fix brought the rounds from 8, 1, 1, 1, 1, 1 nets
to 8, 0. The clock moves come first, since they shift the data paths' clock
arrivals by up to 0.37 ns, which the later repairs then see. They answer what
the tree's estimate cannot know: in the slice of run r13 one leaf buffer in
the south strip was fed from the north channel by a wire that routing took
round the bank column (0.36 ns of wire and 0.32 ns in the buffer from the
slow edge), and one flop hung at the end of three repeaters, so that the
flops spread 0.617 ns against 0.4; at the top three flops on upper branch
nets arrived 0.1 ns before the other 3,201. The hold repair comes after the electrical one because a buffer
speeds a path up. In the first trial on run r10 a buffer against a 332 fF load left
an SRAM data pin at -0.420 ns of hold at the slow corner, where the bank's
hold time is 0.98 ns.

The extraction uses the kit's OpenRCX rules and the sign-off's via
resistance per cut, and writes the nominal SPEF twice with its capacitance
unit scaled by 1.12 (slow) and 0.88 (fast), since sign-off scales
capacitance only. On the layouts of run r9 it gave sign-off's own setup
figures exactly (-2.451 ns slice, -1.483 ns top), and on run r13 the
slice's (+0.039 ns, -0.058 ns hold). It re-encodes every wire and drops the
router's patch shapes: in run r10 the slice lost 44,186 of them, and
sign-off's routing check counted 7,483 Metal2 minimum-area faults. So it
runs in a session of its own on a written database, and the ECO session
never extracts before it has written its own.

A detailed route in a new session keeps the wires it reads back when they are
intact. Earlier versions of the ECO ran it after an extraction in the same
session, and it counted 290,000 to 445,000 violations or stopped on diagonal
steps (DRT-1010). With the wires of the edited nets destroyed first, it
reached zero violations after 5 to 8 passes on the slice (run r13).

The fill is ``sg13g2_fill_{8,4,2,1}`` only, since the kit's decap cells can
break M1.b. The final step writes ``6_final.odb``, the DEF, the
netlist and a nominal SPEF, and ``do-gds`` merges the SRAM layout into
``6_final.gds``.

Hand-off views
--------------

``make -C flow slice-views`` writes the routed slice's views to
``build/flow/epd_slice/abstract/``, from which sign-off and flat timing of the
top read the slice's timing:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``epd_slice.lef``
     - Abstract of the routed slice (``write_abstract_lef -bloat_occupied_layers``)
   * - ``epd_slice_{slow,typ,fast}.lib``
     - Timing model at each corner, with propagated clocks
   * - ``epd_slice_{slow,typ,fast}.spef``
     - Parasitics extracted with the kit rules, scaled by 1.12, 1.0 and 0.88
   * - ``epd_slice.v``
     - Final netlist
   * - ``epd_slice.sdc``
     - Copy of ``constraints/epd_slice.func.sdc``

The top's sign-off reads the slice's clock-tree LEF, which the top was
placed and routed with. Its obstruction starts at the core edge, 9.6 um in
from the slice's west edge, while the routed slice has wires in that margin
and its own LEF obstructs from 0.335 um. On the present layouts the slice's
margin wires end at 1,826 um and the nearest top wire in the margin starts at
1,834 um, so the two do not meet. A later slice should keep its routing out of
the margin.

``flow/common/abstract.tcl`` writes each corner in an OpenROAD session of its
own, because with several corners loaded every view gets the slow
clock-to-output, which hides hold misses at the top. The SDC is read with
``EPD_ABSTRACT`` set, which drops the driving cells, because
``write_timing_model`` would fold the driver into every arc. The GDS stays at
``results/.../6_final.gds``, where sign-off of the top reads it.

The model gives the slice's clock pin one scalar window, from its earliest
sink (``min_clock_tree_path``, a bank's ``A_CLK``) to its latest, at an ideal
input edge. The top aligns its registers to the slice's flops alone and
drives the pin with a slew of about 0.13 ns, which delays every sink, so
``abstract.tcl`` adds two comments to each Liberty file with the flop and
SRAM arrivals at input slews of 0 and 0.2 ns:

.. code-block:: text

   /* Clock sinks at input slew 0 ns: flops 2472 late 1.83088 to 2.20242 early 1.65651 to 1.99267; SRAM 4 late ... */

Late arrivals carry the SDC's late derate, early ones its early derate. The
top's clock stage and ECO interpolate the window at the slew that each pin
sees (``flow/epd_engine/slice_window.tcl``). On the slice of run r18 a slew
of 0.13 ns moved its flops 0.065 ns later, and the model's window began
0.30 ns before the flops' middle, at the banks.

The top itself is synthesized, placed, clocked and routed on the views that
``make -C flow slice-abstract-cts`` writes to
``build/flow/epd_slice/abstract_cts/`` from ``4_cts.odb`` (commit
``11ddc82``). They hold the LEF and one Liberty file per corner, written with
``EPD_CLOCK_TREE`` set, so the tree is propagated and its latency (2.86 ns at
the slow corner) is in the model. The top's clock trunk pads its own
registers to that latency, and the top can start before the slice is routed.
A routed latency that differs from the clock-tree one shifts the top's
balance by the difference, which flat timing will show (see :doc:`floorplan_top`).
CI's placed flow builds the slice's clock tree for these views. Figures of
the top that rest on them are estimates.

``slice-abstract`` still writes the LEF and Liberty files from the placed
slice, with estimated parasitics and ideal clocks, until the routed slice
exists.

``scripts/manifest.py --run RUN`` writes ``views/manifest.tsv``: each built
view of both levels (GDS, netlists, SPEF, LEF, Liberty) with its size,
SHA-256, the run and the commit at which the manifest was written. The GDS
checksum leaves out the write dates of its ``BGNLIB`` and ``BGNSTR``
records, and the SPEF checksum its ``*DATE`` line, so that a rebuild of the
same layout gives the same entries. With
``--level LEVEL`` only that level's entries are stamped with the run; the
other level's are kept, and the script fails unless each kept entry still
matches its file (seen once on a copy with one digest altered). In run r15
only the top was rebuilt, so its entries were stamped with ``--level
epd_engine``, and the slice's r14 entries were kept and still matched.

Supply check
------------

``flow/common/check_supply.tcl`` holds a placed database to its supplies.
Every supply pin of every instance must be on a supply net of its kind, and
``check_power_grid`` must find each supply net in one piece. CI runs it on
both placed levels after ``make flow-placed``:

.. code-block:: text

   EPD_ODB=build/flow/epd_slice/results/ihp-sg13g2/epd_slice/base/3_place.odb \
     openroad -no_init -exit flow/common/check_supply.tcl

It found the buffers that placement repair adds after the grid's global
connection with no supply (8 pins in the slice, 6,674 at the top), which the
flow now ties with ``global_connect``. Set ``EPD_BREAK`` to an instance name
to see it fail: with ``EPD_BREAK=_1914_`` on the placed top it ends with
``FAIL check_supply: 2 supply pins unconnected, first _1914_/VDD`` and exit
code 1.
