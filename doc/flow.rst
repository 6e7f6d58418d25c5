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
     - Input diodes, global route, repair and antenna repair
       (``5_1_grt.odb``) with ``reports/.../5_1_grt_timing.rpt``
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

The channel heights are set by what sits in them: 60 um in the south
(``state_rmw`` registers of ``u_state2``, ``drive_out`` and the strobe
register), 200 um in the centre (lanes, waveform copy and the registers of two
banks) and 80 um in the north (frame bank registers and the north port
registers). The east column takes the rest of the area.

Outline
~~~~~~~

Utilization is the placed standard-cell area (without fill, decap or taps)
over the core area less the macros with their halos and less any routing
channel that is blocked for placement. The outline is computed from the
synthesized netlist at 52% by ``outline.tcl`` and written to
``build/flow/epd_slice/epd_slice.outline.mk``:

#. The design area is the cell area without ABC buffers plus the growth of
   each flop into ``sg13g2_sdfrbp_1``.
#. The core height is the stack of channels, macros and gaps, each edge
   rounded up to a whole row (3.78 um).
#. The core width is (design area / 0.52 + keep-out area) / core height,
   rounded up to a whole site (0.48 um). The keep-out is
   (784.48 + 10) x (4 x (336.46 + 10) + 2 x 5) = 1,108,968 um2.
#. The die adds 9.6 um on each side and 11.34 um at the top and bottom.

For the synthesis of this round the numbers are:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells without ABC buffers
     - 19,824 (267,473 um2)
   * - ABC buffers
     - 1,876 (17,081 um2)
   * - Flops, scan growth
     - 2,298, 37,525 um2
   * - Design area
     - 304,999 um2
   * - Core height
     - 60.48 + 336.46 + 7.52 + 336.46 + 200.30 + 336.46 + 7.52 + 336.46 + 83.12
       = 1,704.78 um
   * - Core width
     - (586,536 + 1,108,968) / 1,704.78 = 994.56 um
   * - East column
     - 994.56 - 794.48 = 200.08 um
   * - Die
     - 1,013.76 x 1,727.46 um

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
0.42 um up), since the platform pitches miss it. The global router reserves
65% of Metal2, 50% of Metal3 and 15% of the layers above.

Port budgets
------------

Every port budget counts from the mean clock arrival at the slice registers
(``at_mean_arrival clk``). Clock uncertainty is 0.3 ns for setup and 0.05 ns
for hold, with 5% derates early and late on cells and nets. Every input is
driven by ``sg13g2_buf_4`` and every output has a load of 10 fF.

Ports registered on both sides give the top about 3 ns, which covers the top
register, its route across the top and the clock offset between the levels,
and leave the slice 10 - 0.3 - 3.0 = 6.7 ns. ``line_start`` and ``drive`` run
straight between the panel pins and the slice, so their outside delay is the
panel's 6.5 ns plus 1.2 ns at the top (port buffer and route about 0.8 ns, and
0.4 ns of clock offset between the levels). That leaves the slice
10 - 0.3 - 7.7 = 2.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Max delay (ns)
     - Min delay (ns)
     - Slice share (ns)
   * - registered inputs and outputs, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 3.0
     - 0.0
     - 6.7
   * - ``rst_n`` (top register, scan bypass mux, route to four slices)
     - func
     - 4.0
     - 0.0
     - 5.7
   * - ``line_start``
     - func
     - 7.7
     - 0.0
     - 2.0
   * - ``drive[19:0]``, ``drive_valid``
     - func
     - 7.7
     - 0.0
     - 2.0
   * - every port
     - shift (40 ns)
     - 10.0
     - 0.0
     - 29.7

In ``func``, ``scan_mode`` is held at 0 by case analysis and ``scan_en`` is
left free, so that the flow also repairs the shift paths. In ``shift``, both
are held at 1. The budgets are repeated as ``[[timing.port]]`` entries in
``signoff/epd_slice.toml``.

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
     - A little above the 52% target, to leave room for repair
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
     - Vertical capacity and input diodes, then the timing report at global
       route
   * - ``SKIP_REPORT_METRICS``
     - 1
     - Saves time at every stage

The settings of the clock tree, routing and fill are in
``flow/epd_slice/backend.mk``, which ``config.mk`` includes. Only the stages
from the clock tree on are stamped with it, so that an edit there does not
rerun synthesis and placement.

Checks
------

``flow/check_floorplan.py`` reads a placed database through ``openroad
-python``, the block's targets (``flow/<block>/floorplan_targets.json``) and
its settings file. It fails with a non-zero exit unless the utilization lies in
the band of the targets (47% to 62% for the slice), every macro is R0 or MX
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
#. Every clock sink whose edge is slower than 0.15 ns at the slow corner gets
   a ``sg13g2_buf_8`` of its own. The H-tree places some branch points over
   the macro column, and legalization moves those buffers into the channels,
   so a few nets reach sinks up to 700 um away. Buffering every long clock
   wire instead (``repair_clock_nets``) widened the flop spread from 0.86 to
   1.44 ns, so it is not used.
#. Setup and hold are repaired at the slow and fast corner together. Most
   hold cells go to the SRAM inputs, which need about 1.05 ns of hold at the
   slow corner. They gather at the bank pins, so the detailed placement after
   repair may move a cell up to 1000 um across and 400 um up or down.

The clock reports (``make -C flow slice-cts`` or ``slice-clock``) give, at
one corner per OpenROAD session, the first and last arrival and the worst
slew at the flops and at the SRAM ``A_CLK`` pins, the lead of the SRAM pins
over the earliest flop, the insertion delay and the widest clock fanout. The
targets for the slice are:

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

With these settings the first route of the slice reached no overflow, but
the incremental route after the timing repair of this stage stopped with
GRT-0232 and 83 overflows: 38 horizontal in the north channel and 45 over the
banks at their pin edges. The stage took 91 minutes (repair_design 16, the two incremental
routes 22 and 27, repair_timing 18). The north channel (80 um) holds
the frame bank registers, their hold cells and the north port registers, and
it is the open problem of the slice floorplan. Detailed routing has not been
run yet.

Global routing is followed by the stock repair at global-route parasitics and
up to 5 rounds of antenna repair. Every legalization in this stage may move a
cell up to 1000 um across and 400 um up or down, like the one after the tree,
because the north channel is 65% to 95% full. ``route_timing.tcl`` then
writes ``reports/.../5_1_grt_timing.rpt`` with
setup and hold at both corners, before detailed routing starts. Start
detailed routing only when global routing shows no overflow and the slack
there is close to met.

Detailed routing uses Metal2 to TopMetal1 for signals, with antenna repair
after it. The fill is ``sg13g2_fill_{8,4,2,1}`` only, since the kit's decap
cells can break M1.b. The final step writes ``6_final.odb``, the DEF, the
netlist and a nominal SPEF, and ``do-gds`` merges the SRAM layout into
``6_final.gds``.

Hand-off views
--------------

``make -C flow slice-views`` writes the views that the top reads from
``build/flow/epd_slice/abstract/``:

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

``flow/common/abstract.tcl`` writes each corner in an OpenROAD session of its
own, because with several corners loaded every view gets the slow
clock-to-output, which hides hold misses at the top. The SDC is read with
``EPD_ABSTRACT`` set, which drops the driving cells, because
``write_timing_model`` would fold the driver into every arc. The GDS stays at
``results/.../6_final.gds``, where sign-off of the top reads it.

Before the slice is routed, ``slice-abstract`` writes the LEF and Liberty
files from the placed slice with estimated parasitics and ideal clocks, so
that CI can take the top through placement. Figures of the top that rest on
those views are estimates.
