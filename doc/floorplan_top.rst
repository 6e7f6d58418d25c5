Top floorplan
=============

The top level ``epd_engine`` is a row of four hardened slices along the south
edge with a strip of top logic above them. The slices ``u_slice0`` to
``u_slice3`` stand side by side in column order from west to east, all in R0,
so that each slice sits above its own 20 drive-code pins. The north strip holds
the two overlay buffers at the west end by the host ports, the waveform table
just east of the centre, and the rest of the top logic around them. A strip of
rows along the south edge holds the panel port buffers.

Every size below follows from the slice abstract, the 512x32 macro and the
height set for the north strip. The flow reads both LEF files and recomputes
the outline, so a new slice size moves the outline with it. The top is
implemented on the views of the slice with its clock tree built, which
``make -C flow slice-abstract-cts`` writes to ``build/flow/epd_slice/abstract_cts``.

Outline
-------

The outline is built from these inputs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Slice width and height
     - 1,063.68 x 1,837.08 um
     - slice abstract
   * - Overlay buffer height
     - 191.34 um
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - Channel between slices
     - at most 50 um
     - specification
   * - Edge strip west of ``u_slice0`` and east of ``u_slice3``
     - 20 um
     - ``EPD_EDGE_UM``
   * - South strip for the port buffers
     - 30 um
     - ``EPD_SOUTH_STRIP_UM``
   * - Pin channel under the overlay buffers
     - 64.26 um (17 rows)
     - ``EPD_PIN_CHANNEL_UM``, derived below
   * - North strip above the slices
     - 450 um
     - ``EPD_NORTH_STRIP_UM``, derived below
   * - Core margin
     - 3.84 um (8 sites) across, 3.78 um (1 row) up
     - ``outline.py``

The slice pitch is the slice width plus the channel, rounded down to the 0.48 um
site grid, which gives 1,113.60 um and a channel of 49.92 um. The die width is
2 x 20 + 3 x 1,113.60 + 1,063.68 = 4,444.48 um, rounded up to the site grid as
4,444.80 um. ``outline.py`` takes the north strip as the larger of
``EPD_NORTH_STRIP_UM`` and the pin channel plus the overlay buffer
(64.26 + 191.34 = 255.60 um), which is 450 um. The core height is
30 + 1,837.08 + 450 - 3.78 = 2,313.30 um rounded up to 612 rows, or
2,313.36 um, and the die is 2,320.92 um tall. The outline is
4,444.80 x 2,320.92 um (10.32 mm2), a ratio of 1.92.

The strip height is set by routing. The slices block Metal1 to TopMetal1, so
every horizontal net of the top runs in the strip on Metal3 and Metal5. With
the strip at its least height of about 257 um, each of these layers had 612
tracks across it, about 950 together after the routing reserve, while 1,329
nets crossed its busiest vertical cut. Global routing then overflowed by
28,014. A 450 um strip gives about 1,660 tracks after the reserve, which
carries that traffic at 80% use. On the previous slice size
(1,024.32 x 1,765.26 um) the 450 um strip routed globally with no overflow in
3 minutes, at place densities of 0.65 and 0.50 alike. The flow keeps 0.65,
which gave the shorter wire. The placed top logic then lay in about 1,600 um
of the strip's length, so the strip has room left.

The pin channel and the overlay buffers above it set the least height of the
strip. Under the two overlay buffers
(872 um wide) that channel must hold the boundary registers of ``u_slice0``
(138 flops with their logic, about 20,000 um2) and the capture registers, tie
cells and delay cells of both buffers (about 15,000 um2). At 60% density that
takes 67 um, so the channel is set to 17 rows. A first run with 9 rows
(34.02 um) failed detailed placement on 217 cells, mostly the overlay
buffers' tie cells and pin buffers.

Macros
------

``macros.tcl`` finds every macro by its master and instance name and places it
by computation. The slices are placed first, and the SRAMs are placed flush
with the top edge of the core with their pins facing down.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower left (um)
     - Orientation
   * - ``u_slice0`` to ``u_slice3``
     - ``epd_slice``
     - (20.16 + 1,113.60 p, 30.24)
     - R0
   * - ``u_compositor/u_overlay0/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (20.16, 2,125.80)
     - R0
   * - ``u_compositor/u_overlay1/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (446.40, 2,125.80)
     - R0
   * - ``u_wave_table/u_wave/u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (2,262.24, 2,198.36)
     - R0

The waveform table stands 40 um east of the centre line, so that the ``clk``
pin at the centre of the north edge has free rows under it.

Rows, halos and regions
-----------------------

Rows are cut within 4.8 um of every macro at the sides and 2.4 um above and
below (``EPD_HALO_X_UM``, ``EPD_HALO_Y_UM``). The two overlay buffers stand
9.6 um apart, two halos, so no row is left between them. Row pieces shorter
than 30 um are removed as well, because a scan flop is 18.24 um wide and the
placer cannot legalize it in such a piece. This removes the 20 um edge strips,
which remain routing channels for the host ports and the supply feed.

The top registers that drive or receive the data pins of exactly one slice are
fenced into a region over that slice's north edge. ``regions.tcl`` finds them
by tracing the slice pins to the D and Q pins of flops. Each slice has 138 such
flops, which fill 2.5 rows of its width, so the region is 8 rows deep
(``EPD_EDGE_ROWS``). With 6 rows, detailed placement stopped with DPL-0017 on
one of these flops once the RTL had grown. Note that the placer keeps every
other cell out of a region, so a much deeper region over ``u_slice0`` would
take the rows that the overlay buffers' pin logic needs. Flops shared by
several slices stay free, and the placer puts them between the slices they
serve.

Pins
----

``pins.tcl`` places every port before global placement. Pins on the north and
south edges are on Metal2, and pins on the west edge on Metal3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - south
     - ``panel_drive[79:0]``, ``panel_valid[3:0]``
     - bit 20p + j straight below pin ``drive[j]`` of ``u_slice<p>``, and
       ``panel_valid[p]`` below its ``drive_valid``, so the bits run west to
       east in column order
   * - south
     - ``panel_line_start``, ``panel_frame_start``
     - centre channel, 2.4 um either side of its middle
   * - west
     - ``host_*``
     - level with the north strip, 2.52 um apart from 10 um below the core top
   * - north
     - ``clk``, ``rst_n``
     - ``clk`` at the centre, ``rst_n`` 9.6 um west of it
   * - north
     - ``scan_*``
     - west of the centre, 4.8 um apart
   * - north
     - ``apb_*``, ``irq``
     - from 60 um east of the waveform table, 4.8 um apart, above the APB slave

Scan chains
-----------

Every top register is a scan flop from the floorplan on, and
``scan_chains.tcl`` stitches the chains after placement, by location. Each
flop is traced from its clock pin back through buffers and clock gates to a
port, so that no chain mixes ``clk`` and ``pclk``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
   * - 0 to 7
     - ``scan_in[2p+1:2p]`` to ``scan_out[2p+1:2p]`` through ``u_slice<p>``
     - the slice's own two chains, connected in the RTL
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - the west half of the top's ``clk`` flops
   * - 9
     - ``scan_in[9]`` to ``scan_out[9]``
     - the east half of the top's ``clk`` flops
   * - 10
     - ``scan_in[10]`` to ``scan_out[10]``
     - every ``pclk`` flop

Each chain runs out along the upper half of its flops in 60 um wide strips,
snaking down and up, and comes back along the lower half, so that it ends near
the scan pins at the centre of the north edge. Both ports of a chain get a
``sg13g2_buf_2``, and the tie cell that the RTL left on ``scan_out`` is
removed. The register ``clk_rst_held_n`` is a ``clk`` flop and lies on chain 8
or 9 like any other, behind the ``scan_mode`` bypass of the slices' ``rst_n``.

The first stage of every synchronizer is followed in its chain by the flop
that it feeds, and that flop shifts from its own D net. A first stage
therefore never ends a chain and still feeds one flop only, which the crossing
check requires. The chain order is written to ``scan_chains.txt`` in the
results folder, one flop per line. ``scripts/scan_shift.py`` traces the chains
in the netlist itself, so that file is for reading only.

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so
neither port buffering nor ``repair_design`` buffers them. ``scan_chains.tcl``
builds a tree for each. The 3,927 enable pins (every ``SCE`` pin and the
slices' ``scan_en``) are taken in the same strip order, in groups of 8, each
group gets a buffer at its centre (``sg13g2_buf_2`` at the leaves,
``sg13g2_buf_8`` above), and the levels repeat until one ``sg13g2_buf_16`` at
the port drives the last 8. ``scan_mode`` reaches 9 pins, one over the fanout
limit, and gets the same treatment.

Clock trunk and trees
---------------------

The ``clk`` pin of each slice is on its north edge, 536.16 um from its west
side, so the four pins lie at x = 556.32, 1,669.92, 2,783.52 and 3,897.12 um.
``clock.tcl`` builds an H of ``sg13g2_buf_16`` from these positions:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Position
     - Drives
   * - ``clk_trunk_root``
     - under the ``clk`` port, one row below the core top
     - ``clk_trunk_split``
   * - ``clk_trunk_split``
     - centre of the four pins, 4 um above the slice edge regions
     - both ``*_repeat`` buffers
   * - ``clk_trunk_west_repeat``, ``clk_trunk_east_repeat``
     - half way to each arm
     - ``clk_trunk_west``, ``clk_trunk_east``
   * - ``clk_trunk_west``, ``clk_trunk_east``
     - centre of each pair of slice pins
     - two ``clk_trunk_slice<p>`` and two ``clk_top<p>``
   * - ``clk_trunk_slice<p>``
     - above the ``clk`` pin of ``u_slice<p>``
     - that pin
   * - ``clk_top<p>``
     - above the ``clk`` pin of ``u_slice<p>``, in the middle of the strip
     - the tree of the top registers in the quarter of the strip above
       ``u_slice<p>``

Each buffer drives the net of the name above and is itself named with the
suffix ``_buffer`` (``clk_trunk_root_buffer``), since a netlist cannot give an
instance and a net one name. The four branches to the slice pins are mirror
images, and their arrivals differed by 56 ps on the placed slice abstract. The
top registers are split at the midpoints between the slice pins into four
quarters, and ``clock_tree_synthesis -clk_nets`` builds a
tree below each ``clk_top<p>`` with at most 8 sinks per leaf. One tree across
the whole strip was 19 to 20 buffers deep and spread its registers over
1.27 ns. The trunk buffers are legalized once and then fixed, and repair may
not touch them.

Each quarter is then padded to arrive with the registers of the slice below it.
Their arrival is the slice pin's arrival plus the slice's clock latency, which
``clock.tcl`` reads from ``max_clock_tree_path`` on the ``clk`` pin of the
slice's slow Liberty view. ``sg13g2_buf_4`` pads are put ahead of
``clk_top<p>`` (or ahead of ``clk_trunk_slice<p>`` when the quarter is late)
until the mean arrivals agree within 50 ps. The number of pads follows the
slice view, so the tree is rebuilt with every new slice abstract.

The views in ``abstract_cts`` are written from the slice's clock-tree database
with the tree propagated, so their latency is the built tree's (2.86 ns at the
slow corner) and not the ideal 0.50 ns of a placed slice. On these views
(commit ``11ddc82``) the trunk brings the four slice clock pins in at about
1.19 ns, and the top registers are padded to the slice pin plus the slice
latency. On the previous slice size (1,024.32 x 1,765.26 um) their mean was
about 3.96 ns and their spread 0.247 ns at the slow corner.

Note the hold risk in this. Sign-off and flat timing read the routed slice's
views (``make -C flow slice-views``), not the clock-tree ones. If the routed
latency differs from 2.86 ns, the slice registers move against the top's by
that difference. A larger routed latency takes hold slack from the paths into
the slices, and a smaller one from the paths out of them. Flat timing will
show it.

The three top SRAMs are taken off the clock before the tree is built, because
the tree builder gives macros their own, earlier branch. Each ``A_CLK`` pin is
then driven by a copy of the nearest leaf buffer, fed from the same net as that
leaf, so that the SRAM is clocked with the registers at its pins.

``pclk`` gets its own trees: one below ``apb_pclk`` and one below each of the 32
clock gates of ``u_apb_regs``. The free ``pclk`` registers are padded in the
same way to arrive with the gated ones.

After the trees, ``clock.tcl`` sets ``::clock_tree_built``, reads the
functional SDC again so that the port budgets count from the built tree, and
repairs setup and hold at the slow and fast corners with a hold margin of
80 ps. The arrivals are written to ``4_clock.rpt`` in the reports folder.

Routing
-------

Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries power only.
The top's global routing reserves 35% of Metal2, 30% of Metal3 and 15% of the
layers above (``flow/epd_engine/fastroute.tcl``), less than a slice does,
because the strip's Metal2 and Metal3 overflowed at the slice's 65% and 50%.
TopMetal1 tracks are 3.28 um apart at an offset of 1.64 um, which is its width
plus its spacing (``flow/common/tracks.tcl``). The technology LEF's pitch of
2.28 um let wires on neighbouring tracks short. The slice abstract has no antenna
values, so ``antennas.tcl`` puts a ``sg13g2_antennanp`` beside every slice
input pin and beside every gate that a slice output drives, before global
routing. A diode that lands in a slice edge region joins that region. Fill
uses ``sg13g2_fill_*`` only, since decap cells break M1.b, and the GDS merges
the slice GDS (which holds its own SRAMs) and the top SRAM GDS.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width, spacing and pitch
   * - TopMetal2
     - horizontal straps from the west to the east edge of the die
     - 5.0 um wide, VDD and VSS 50 um apart, 100 um per net
   * - TopMetal1
     - vertical pairs in the top's own rows, cut over the slices
     - 2.2 um wide, 1.8 um apart, 75.6 um per pair
   * - Metal5
     - horizontal straps over each top SRAM
     - 2.0 um wide, 8 um apart, 20 um per pair
   * - Metal1
     - rails along the rows
     - 0.44 um

Each slice has its supply pins on TopMetal1, as upright straps 4 um wide every
100 um, and the grid joins them to the TopMetal2 straps with vias only. The
SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are upright on Metal4, so
the Metal5 straps cross them and reach the TopMetal1 pairs above. pdngen cuts
the TopMetal1 pairs wherever the slice abstract declares TopMetal1
obstructions, and ``pdn_check.tcl`` stops the flow if a core strap still
crosses a slice on TopMetal1.

The chip grid feeds the block at both ends of the TopMetal2 straps. A strap of
5 um over 4,445 um is 889 squares of 0.0145 ohm, or 12.9 ohm. With 100 mA per
net spread over the 23 straps of each net and fed from both ends, the drop at
the middle of a strap is 4.3 mA x 12.9 ohm / 8 = 7.0 mV, 0.58% of 1.2 V,
against the top's share of 1.5%. The stock straps of 2.2 um every 75.6 um would drop about 1%. The
TopMetal2 straps are not wider than 5 um, so the 5 um spacing rule for wide
parallel lines does not bind them, and neighbouring straps are 45 um apart in
any case.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - synthesis
     - ``SYNTH_HIERARCHICAL`` = 1, ``SYNTH_MINIMUM_KEEP_SIZE`` = 0
     - unit names stay in the cell names for the regions and reports
   * - synthesis
     - ``ABC_AREA`` = 1, ``ABC_CLOCK_PERIOD_IN_PS`` = 6000
     - ABC maps with the typical Liberty, about 1.6 times faster than slow
   * - synthesis
     - ``DONT_USE_CELLS`` adds the Q-only flops
     - every flop maps to ``sg13g2_dfrbp_1``, which has a scan twin
   * - floorplan
     - ``DIE_AREA``, ``CORE_AREA`` from ``outline.py``,
       ``EPD_NORTH_STRIP_UM`` = 450
     - outline derived above, with a strip sized for its horizontal nets
   * - floorplan
     - ``MAKE_TRACKS`` = ``flow/common/tracks.tcl``
     - Metal1 to Metal5 on the cell grid, TopMetal1 at 3.28 um pitch
   * - floorplan
     - ``MACRO_PLACEMENT_TCL`` = ``macros.tcl``, ``TAPCELL_TCL`` = ``rows.tcl``
     - designed macro placement and row cutting
   * - floorplan
     - ``POST_TAPCELL_TCL`` = ``scan_replace.tcl``
     - scan flops are swapped in before the grid, since ``scan_replace``
       crashes on IHP once the grid exists
   * - floorplan
     - ``PRE_PDN_TCL`` = ``regions.tcl``, ``PDN_TCL`` = ``pdn.tcl``
     - slice edge regions, then the grid
   * - placement
     - ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` = ``pins.tcl``
     - every pin is placed first, so the pass without pins is skipped
   * - placement
     - ``PLACE_DENSITY`` = 0.65, ``GPL_ROUTABILITY_DRIVEN`` = 0
     - the slices block Metal2 to TopMetal1 over most of the die, and the
       routability mode then inflated cells onto them. A density of 0.50
       routed as well, with longer wire
   * - placement
     - ``GPL_TIMING_DRIVEN`` = 0
     - the timing mode's buffering stopped global placement with RSZ-2008;
       ``repair_design`` still runs after global placement
   * - placement
     - ``repair_place.tcl``: ``repair_timing -setup``
     - setup is repaired after detailed placement, and hold waits for the
       clock tree
   * - scan
     - ``scan_chains.tcl`` on ``3_6_place_repair_timing.odb``
     - chains by location and the ``scan_en`` tree, after placement
   * - clock
     - ``clock.tcl``, ``CTS_CLUSTER_SIZE`` = 8, ``CTS_BUF_DISTANCE`` = 100
     - designed trunk and quarter trees, within the fanout limit of 8
   * - clock
     - ``HOLD_SLACK_MARGIN`` = 0.08, ``SETUP_SLACK_MARGIN`` = 0
     - a 30 ps hold margin left nothing at sign-off on this kit
   * - global route
     - ``FASTROUTE_TCL`` = ``fastroute.tcl``, ``PRE_GLOBAL_ROUTE_TCL`` =
       ``antennas.tcl``
     - layer reserve of the top strip, and diodes at the slice boundary
   * - finishing
     - ``FILL_CELLS`` = ``sg13g2_fill_*``, ``SKIP_REPORT_METRICS`` = 1
     - no decap cells, and no ``report_checks -from`` through the clock gates
   * - all
     - ``CORNERS`` = slow fast, ``TOP_CORES`` = 6 (4 while the slice's back
       end runs)
     - repair sees both corners, and the top keeps to its share of the machine

Running the flow
----------------

Run the targets from the repository root with ``make -C flow TARGET``. Every
stage keeps a content stamp of its inputs under ``build/flow/epd_engine/stamps``
and runs again only when the content of an input changes. The ORFS databases
of every step are in ``build/flow/epd_engine/results/ihp-sg13g2/epd_engine/base``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``top-synth``
     - ``1_synth.odb``, with the slice as a black box from its Liberty
   * - ``top-floorplan``
     - ``2_1_floorplan.odb`` to ``2_4_floorplan_pdn.odb``
   * - ``top-place``
     - ``3_1`` to ``3_5`` databases and ``3_place.odb``, then the two targets
       below
   * - ``top-repair``
     - ``3_6_place_repair_timing.odb``, setup repair with ideal clocks
   * - ``top-report``
     - ``3_timing_slow.rpt`` and ``3_utilization.rpt`` in the reports folder
   * - ``top-check``
     - ``flow/check_floorplan.py`` against ``floorplan_targets.json``
   * - ``top-early``
     - ``signoff run signoff/epd_engine.toml --early`` on ``3_place.odb``
   * - ``top-scan``
     - ``3_7_scan.odb`` and ``scan_chains.txt``
   * - ``top-clock``
     - ``4_1_cts.odb``, ``4_cts.odb`` and ``4_cts.sdc``, and ``4_clock.rpt`` in
       the reports folder
   * - ``top-grt``
     - ``5_1_grt.odb``, with the antenna diodes and the repairs at global route
   * - ``top-route``
     - ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_route.odb``
   * - ``top-final``
     - ``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``6_final.gds`` with
       the slice and SRAM layouts merged
   * - ``top-views``
     - ``build/flow/epd_engine/views``: netlist, SDC, GDS, LEF, and Liberty and
       SPEF for slow, typ and fast, each corner in its own session
   * - ``top-signoff``
     - ``signoff run signoff/epd_engine.toml`` into ``build/signoff/epd_engine``

The slice views are read from ``build/flow/epd_slice/abstract_cts``, which
``make -C flow slice-abstract-cts`` writes from the slice's ``4_cts.odb``. To
try a draft view, you can give ``TOP_SLICE_ABSTRACT=FOLDER`` on the make
command line. Figures from such a run are not reported.

Utilization
-----------

Utilization is the placed standard-cell area, without fill and decap, over the
core less the macros, their halos, the slices and the channels between slices.
``utilization.tcl`` measures the free area as the area of the rows that remain
after row cutting, less the rows inside the channels between slices. The
planned figure is 52%, but the strip height is now set by its routing tracks
and not by the cells, so the top stays far below it. On the present outline
the placed top has 25,683 cells of 470,035 um2 in 1,857,684 um2 of free rows,
which is 25.3% (``make -C flow top-report``, flow ``387cc60``). The shortfall
is the price of the 450 um strip, and it is listed as a miss of the 52%
starting figure.

``flow/check_floorplan.py`` counts the channels, the halos and the removed
row pieces as free area, so its figure is lower than this one. It reads 21.0%
of 2,239,467 um2 on the same database, and its band in
``floorplan_targets.json`` is 18% to 45%, set around that figure.

Results
-------

The figures below come from a run of ``make -C flow top-place`` in which every
stage ran, on the earlier outline with the 257 um strip
(4,245.12 x 2,018.52 um), with the top RTL as it stood when the run started
and the slice abstract in ``build/flow/epd_slice/abstract``. That abstract was
written from a placed slice with ideal clocks, so every timing figure here is
an estimate. Clocks are ideal and parasitics are estimated from placement.
Placement on the present outline follows in the run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (3_5)
     - After setup repair (3_6)
   * - Setup WNS, slow corner
     - -9.080 ns
     - -0.058 ns
   * - Setup TNS
     - -5,022 ns
     - -1.05 ns
   * - Failing setup endpoints
     - 1,346
     - 51
   * - Hold WNS, slow corner (not repaired)
     - -0.594 ns
     - -0.594 ns
   * - Standard cells
     - 24,203
     - 24,250
   * - Utilization, this document's definition
     - 47.5%
     - 47.8% (planned 52%)
   * - Utilization, ``check_floorplan.py``
     - 34.4%
     - 34.6%

Every failing setup path runs from ``u_sequencer/row_count`` to
``u_rect_unit/mask``. The worst has 35 cells, 13 of them fanout buffers, and
reaches the mask register at 9.41 ns against 9.35 ns required:

.. code-block:: text

   0.366  0.366 v u_sequencer/row_count[1]$_DFF_PN0_/Q (sg13g2_sdfrbp_2)
   0.814  3.462 v u_sequencer/_2287_/Y (sg13g2_nand4_1)
   0.269  5.730 ^ u_rect_unit/_14765_/Y (sg13g2_nor3_2)
   0.580  8.845 v u_rect_unit/fanout2066/X (sg13g2_buf_1)
   0.103  9.406 ^ u_rect_unit/_17624_/Y (sg13g2_nand4_1)
                -0.058 slack (VIOLATED)

The path compares the row count with all 16 rectangles and spreads each hit
over the 400 mask bits in one cycle. Placement cannot shorten it much more,
because the fanout alone takes about 4 ns. Registering the per-rectangle row
hits one cycle earlier would remove it, since the descriptor of the next row
is needed only 9 edges after the strobe.

Before repair the same paths missed by 9.1 ns, mostly through small cells
(``sg13g2_nand2_1``, ``sg13g2_buf_1``) driving 0.15 to 0.2 pF. The other
misses then were inside ``u_rect_unit``: the fanout of
``u_request_unit/start_accept`` to the rectangle slots (442 endpoints,
-4.3 ns), ``u_sequencer/frame_sample`` into the slot decoders (-5.5 ns) and
``point`` to ``slot`` (-3.8 ns). Setup repair cleared all of them.

Hold is left for the clock tree stage. The 45 hold misses are mostly the
waveform table's ``A_DIN`` pins, which need about 0.9 ns of hold at the slow
corner, as the plan expects. The electrical check lists 35 slew misses, on the
``scan_en`` net (its port and the ``SCE`` pins of the 32 clock gates in
``u_apb_regs``) and two sequencer inputs. ``scan_en`` is held by case analysis
in ``func``, so neither ``buffer_ports`` nor ``repair_design`` buffers it. It
needs its own buffer tree, built with ``insert_buffer`` when the chains are
stitched. One ``A_DOUT`` pin of ``u_wave`` is 0.01 pF over its limit.

``signoff run signoff/epd_engine.toml --early`` on ``3_6_place_repair_timing.odb``
gives SIGNOFF PARTIAL: lock, sdc, constrained and exceptions pass, and
placement is not applicable on IHP. It notes 7,778 scan pins without a driver,
because the chains are not stitched yet.

A full run takes 3 minutes 32 seconds on 6 threads. The longest steps are
setup repair (49 s), ``repair_design`` (36 s), global placement (28 s),
detailed placement (28 s) and Yosys (20 s). The peak memory is 445 MB, in
detailed placement.

The top logic has 21,179 cells after synthesis, 10,160 of them in
``u_rect_unit``, and 24,250 after placement and repair, against the 14,000 of
the estimate. That strip held it at 47.8%, below the planned 52%, because the
overlay buffers and their pin channel set the strip height then.

Back-end results
----------------

The stages after placement have run through the clock trees on the earlier
outline and the placed slice abstract, so every figure below is an estimate.
That abstract has ideal clocks inside the slice, a ``clk`` pin of 5.08 pF and
0.50 ns of clock latency. Arrivals are at the slow corner with placement
parasitics, from ``4_clock.rpt``. The run records are in
``runs/r4_top_backend.rst``. The top is now built on the clock-tree views
instead (see Clock trunk and trees).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Insertion delay, top ``clk`` flops (min, mean, max)
     - 3.09, 3.36, 3.65 ns
     - at most 5.1 ns, about 3 ns
   * - Spread of the top ``clk`` flops
     - 0.56 ns
     - 0.4 ns for every flop of both levels
   * - Slice registers (pin arrival plus 0.50 ns)
     - 3.36 to 3.41 ns
     - with the top flops
   * - Spread of the four slice ``clk`` pins
     - 0.056 ns
     -
   * - Top SRAM ``A_CLK`` pins
     - 3.09 to 3.39 ns
     - within 0.7 ns of every flop
   * - Spread of the ``pclk`` flops
     - 0.67 ns (1.40 to 2.08 ns)
     - 0.4 ns
   * - Setup WNS and TNS after the tree
     - -0.048 ns, -0.061 ns
     - 0
   * - Hold WNS after repair (80 ps margin)
     - 0.079 ns
     - 0
   * - Hold cells, ``scripts/hold_buffers.py``
     - 309, 0.99% of the top's standard-cell area
     - under 10%
   * - Standard-cell area, ``scripts/utilization.py``
     - 511,042 um2, 54.0%
     - 52%
   * - Scan shift of all 11 chains, clock-stage netlists
     - fails in ``scripts/scan_shift.py`` at the first hold delay cell; passes
       with that cell let through (``clk_rst_held_n`` at 0 in 976 cycles,
       no slice ``rst_n`` change)
     - every chain passes

The top flops and the ``pclk`` flops miss the 0.4 ns spread. The quarter
trees spread their own registers by about 0.5 ns, and the 32 gated ``pclk``
trees differ in depth (2 to 4 levels). Neither has been closed yet.

The figures above come from the RTL before the latest changes to
``compositor``, ``rect_unit`` and ``sequencer``. With that RTL, detailed
placement stops with DPL-0017 on a cell inside the edge region over
``u_slice1``, and the cause is still open.

On that outline global routing failed with GRT-0116. With the slice's reserve
(65% of Metal2, 50% of Metal3) it overflowed by 49,162, and with the top's own
35% and 30% by 28,014, because the 257 um strip had fewer horizontal tracks
than nets crossing it (``runs/r4_top_backend.rst``). The strip is now 450 um
(commit ``8c3bb68``), and on the previous slice size the top's global route
ended with no overflow in 3 minutes (see Outline). Detailed routing of the
top, its GDS and hand-off views and a whole sign-off run have not been made on
the present outline. Their results follow in the run records.
