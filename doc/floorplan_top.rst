Top floorplan
=============

The top level ``epd_engine`` is a row of four hardened slices along the south
edge with a strip of top logic above them. The slices ``u_slice0`` to
``u_slice3`` stand side by side in column order from west to east, all in R0,
so that each slice sits above its own 20 drive-code pins. The north strip is
laid out along the data flow. The compositor and the two overlay buffers sit
at the west end by the host ports, the sequencer and the waveform table in the
middle, and the rectangle unit with the APB registers above it east of the
table, under the APB pins. Each slice's share of the row mask is placed in a
fence over that slice. A strip of rows along the south edge holds the panel
port buffers.

Every size below follows from the slice abstract, the 512x32 macro and the
height set for the north strip. The flow reads both LEF files and recomputes
the outline, so a new slice size moves the outline with it. The top is
implemented on the routed slice's committed views in ``views/epd_slice``.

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
     - 19 um
     - ``EPD_SOUTH_STRIP_UM``
   * - Pin channel under the overlay buffers
     - 64.26 um (17 rows)
     - ``EPD_PIN_CHANNEL_UM``, the least strip is this plus the overlay buffer
   * - North strip above the slices
     - 298.5 um
     - ``EPD_NORTH_STRIP_UM``, derived below
   * - Core margin
     - 3.84 um (8 sites) across, 3.78 um (1 row) up
     - ``outline.py``

The slice pitch is the slice width plus the channel, rounded down to the 0.48 um
site grid, which gives 1,113.60 um and a channel of 49.92 um. The die width is
2 x 20 + 3 x 1,113.60 + 1,063.68 = 4,444.48 um, rounded up to the site grid as
4,444.80 um. ``outline.py`` takes the north strip as the larger of
``EPD_NORTH_STRIP_UM`` and the pin channel plus the overlay buffer
(64.26 + 191.34 = 255.60 um), which is 298.5 um. The core height is
19 + 1,837.08 + 298.5 - 3.78 = 2,150.80 um rounded up to 569 rows, or
2,150.82 um, and the die is 2,158.38 um tall. The outline is
4,444.80 x 2,158.38 um, which is 9,593,567 um2 against the goal of at most
9,600,000 um2, and a ratio of 2.06. One more row would make it 9,610,369 um2.

The slices stand at y = 18.90 um, four rows above the core edge. Below them
the halo leaves three rows for the panel port buffers and the antenna diodes at the slices'
south pins, which is ample for about 90 cells. The strip between the slices'
north edge (y = 1,855.98 um) and the core top (y = 2,154.60 um) is 298.62 um.

Strip height
------------

The slices block Metal1 to TopMetal1, so every horizontal net of the top runs
in the north strip, on Metal3 and Metal5. TopMetal1 runs vertically on this
kit and gives the strip no horizontal track. Both horizontal layers have a
track every 0.42 um (``flow/common/tracks.tcl``), and the global router keeps
30% of Metal3 and 5% of Metal5 in reserve (``fastroute.tcl``). A strip of
height H therefore offers (0.70 + 0.95) / 0.42 = 3.93 H tracks, less the
tracks that a macro or a Metal5 strap takes at that point. Over the overlay
buffers and the waveform table only Metal5 passes.

``scripts/cut_table.tcl`` counts, on the placed top, the nets of the strip
whose pins lie on both sides of each vertical cut, and sets them against the
free tracks at that cut. A net needs at least one track at every cut that its
pins span, so the count is a lower bound on the demand. The strip height
follows from the busiest cut:

.. code-block:: text

   H = N / (u x 3.93 per um) + blocked height

with N the nets at the busiest cut and u the share of the tracks that global
routing can fill. The 257 um strip of an earlier outline had 1,329 nets at its
busiest cut against about 950 tracks and overflowed by 28,014. The 450 um strip
of the previous outline had 816 nets at x = 2,804 um against 1,609 tracks
(51%) and routed without overflow. Most of that traffic was the 400-bit row
mask, which ran from the rectangle unit to every slice, with the rectangle
unit spread over 2.5 mm of the strip.

The die-area goal leaves 298.5 um, with the south strip cut to three rows.
With the mask columns fenced over their slices (below) the busiest cut of the
placed top has 809 nets at x = 3,004 um, 69% of its 1,173 tracks.

How full a cut may be follows from global routing on this strip. With 15% of
Metal5 in reserve and 287 um of strip, global routing overflowed by 106 to 112
in narrow columns where the cuts stood at 68% to 76% (middle of the
rectangle unit), 62% (east end of the waveform table) and 41% (under the
overlay buffers). Beside a macro, Metal3 is lost above it and the nets crowd
into the rows below. With about 11% more horizontal tracks (5% of Metal5 in
reserve and the lower south strip) the same cuts read 69%, 55% and 40%, and
global routing ended without overflow. The table therefore holds a cut to
u = 0.7, and a cut beside a macro to about 0.55. The busiest cut, which is an
open one, needs 809 / (0.7 x 3.93) + 0.4 = 294.6 um of the 298.6 um strip.
Run ``make -C flow top-cuts`` for the whole table.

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
     - (20.16 + 1,113.60 p, 18.90)
     - R0
   * - ``u_compositor/u_overlay0/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (20.16, 1,963.26)
     - R0
   * - ``u_compositor/u_overlay1/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (446.40, 1,963.26)
     - R0
   * - ``u_wave_table/u_wave/u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (2,262.24, 2,035.82)
     - R0

The waveform table stands 40 um east of the centre line, so that the ``clk``
pin at the centre of the north edge has free rows under it.

Rows, halos and fences
----------------------

Rows are cut within 4.8 um of every macro at the sides and 2.4 um above and
below (``EPD_HALO_X_UM``, ``EPD_HALO_Y_UM``). The two overlay buffers stand
9.6 um apart, two halos, so no row is left between them. Row pieces shorter
than 30 um are removed as well, because a scan flop is 18.24 um wide and the
placer cannot legalize it in such a piece. This removes the 20 um edge strips,
which remain routing channels for the host ports and the supply feed.

``regions.tcl`` fences each slice's own logic into rows over its north edge.
It finds the top registers that drive or receive the data pins of exactly one
slice by tracing the slice pins to the D and Q pins of flops (138 per slice).
From the row mask registers among them (``slice_row_mask``) it traces the
fan-in back into ``u_rect_unit`` and takes the column flops ``mask[c]`` that
load them, 100 per slice, then the column multiplexers in front of those flops
up to the next registers. A cell joins the fence of a slice only when it
serves that slice alone. The registered column decode (``at_first``,
``at_last``, ``between``, ``first_pattern`` and ``last_pattern`` of both
decoders, 214 bits) and the shared ``covered`` terms stay free, so that the
decode runs along the strip to the four fences instead of the 400 mask bits.

Each fence holds about 930 cells of 23,700 um2. Its depth is the number of
rows that this area fills at ``EPD_EDGE_DENSITY`` = 0.55 across the slice
width, and at least ``EPD_EDGE_ROWS`` = 8, which gives 11 rows (41.6 um plus
the 2.4 um halo). The placer keeps every other cell out of a fence. With
14 rows (density 0.45) the fence over ``u_slice0`` left 38 um under the
overlay buffers, and the clock stage's detailed placement failed on five
compositor flops there after hold repair (DPL-0036). The 49 flops that serve
more than one slice stay free.

Guides
------

Three units are guided during global placement. ``regions.tcl`` sizes each
guide from the area of its cells at ``EPD_GUIDE_DENSITY`` = 0.6 across the
strip above the fences (254.6 um), and ``release_guides.tcl`` removes the
guides after global placement, so that repair, hold and clock buffers can go
anywhere later.

.. list-table::
   :header-rows: 1

   * - Guide
     - Cells
     - Place
   * - ``sequencer_guide``
     - ``u_sequencer``, 2,063 cells of 39,737 um2
     - west of the waveform table (x = 1,997 to 2,257 um), full height
   * - ``rect_guide``
     - ``u_rect_unit`` less its mask columns, 7,360 cells of 114,487 um2
     - east of the waveform table (x = 2,684 to 3,929 um), lower 153 um
   * - ``apb_guide``
     - ``u_apb_regs``, 2,980 cells of 75,757 um2
     - over the rectangle unit, upper 102 um, under the APB pins

The sequencer's row count and mask controls reach the column decode and all
four slices, so it stands in the middle. The rectangle unit reads the 576
descriptor bits of ``u_apb_regs`` (16 rectangles of four 9-bit bounds), so the
two share one stretch of the strip with the APB registers on top, and those
bits run up and down instead of across the cuts. The split between the two is
in proportion to their areas. With the two side by side at full height, the
cut between them carried 1,060 nets (90%) and global routing overflowed by
2,256, although the more compact rectangle unit placed with 0.18 ns better
setup.

The compositor is not guided. The host ports and the overlay buffers hold
most of it at the west end: half of its cells lie west of x = 941 um and 90%
west of x = 2,281 um in run F. A first plan guided it and the middle units into boxes that included the overlay buffers and the
waveform table. Global placement then spread the members of each guide over
the fixed macros inside it, and detailed placement failed on 1,764 cells
(DPL-0036). No guide therefore covers a macro.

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
     - 2.52 um apart, centred between the slices' north edge and the overlay
       buffers' south edge, where the strip's rows reach the west edge (from
       run r15; level with the overlay buffers, as before, the nearest cells
       stood 115 um from their ports and two inputs broke the antenna rule)
   * - north
     - ``clk``, ``rst_n``
     - ``clk`` at the centre, ``rst_n`` 9.6 um west of it
   * - north
     - ``scan_*``
     - west of the centre, 4.8 um apart
   * - north
     - ``apb_*``, ``irq``
     - 4.8 um apart, centred over ``apb_guide``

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
builds a tree for each. The 4,119 enable pins (every ``SCE`` pin and the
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
     - centre of the four pins, 4 um above the slice fences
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
images, and their arrivals differ by 25 ps at the slow corner and 18 ps at the
fast corner (run F). The
top registers are split at the midpoints between the slice pins into four
quarters, and ``clock_tree_synthesis -clk_nets`` builds a
tree below each ``clk_top<p>`` with at most 8 sinks per leaf. One tree across
the whole strip was 19 to 20 buffers deep and spread its registers over
1.27 ns. The trunk buffers are legalized once and then fixed, and repair may
not touch them.

Each quarter is then padded to arrive with the registers of the slice below
it, at both corners. Their arrival is the slice pin's arrival plus the slice's
own clock latency, which ``clock.tcl`` reads from the ``clk`` pin of the
slice's Liberty views. Each view gives the earliest sink
(``min_clock_tree_path``) and the latest (``max_clock_tree_path``), and the top
registers are aligned to the middle of the two.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``min_clock_tree_path``
     - ``max_clock_tree_path``
     - Aligned to
   * - slow (``epd_slice_slow.lib``)
     - 2.031 ns
     - 2.705 ns
     - 2.368 ns
   * - fast (``epd_slice_fast.lib``)
     - 0.948 ns
     - 1.306 ns
     - 1.127 ns

A ``sg13g2_buf_4`` pad delays the slow corner about 2.8 times as much as the
fast one, while the slice's latency differs by a factor of 2.1 between the
corners, so one pad count cannot meet both. ``clock.tcl`` measures the delay of
one pad at each corner and takes the count that leaves the smaller offset at
the worse corner. A late quarter loses pads, or its tap moves one trunk level
up. The slice leaves are never padded, so the four slice pins stay within a
few tens of picoseconds of each other. In the previous build a late quarter
was balanced by padding ahead of ``clk_trunk_slice2``, which put ``u_slice2``
0.15 ns after the other slices.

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
80 ps. The arrivals at both corners (late at the slow corner, early at the
fast corner), for every slice pin and every quarter, are written to
``4_clock.rpt`` in the reports folder.

Routing
-------

Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries power only.
The top's global routing reserves 35% of Metal2, 30% of Metal3, 15% of Metal4
and TopMetal1 and 5% of Metal5 (``flow/epd_engine/fastroute.tcl``), less than
a slice does, because the strip's Metal2 and Metal3 overflowed at the slice's
65% and 50%, and the 287 um strip overflowed on Metal5 at 15% (see Strip
height). ``fastroute.tcl`` is read at the floorplan and the database keeps
its adjustments; from run r15 ``route_layers.tcl`` sets Metal5's reserve to
none just before global routing, as in the slice, since with 5% the
placement of r15 left 3 gcells one Metal5 track over after 30 extra
iterations (unchanged from the 20th), all in one column at x = 2,650 um below
the waveform table. With none, global routing ended without overflow and the
detailed route of r15 without violations. Metal5 carries no cell pins in the
strip.
TopMetal1 tracks are 3.28 um apart at an offset of 1.64 um, which is its width
plus its spacing (``flow/common/tracks.tcl``). The technology LEF's pitch of
2.28 um let wires on neighbouring tracks short. The slice abstract has no antenna
values, so ``antennas.tcl`` puts a ``sg13g2_antennanp`` beside every slice
input pin and beside every gate that a slice output drives, before global
routing. A diode that lands in a slice edge region joins that region.
After detailed routing, ``drt_antennas.tcl`` takes the nets that still break
the antenna ratio (long strip nets of ``u_rect_unit`` and the mask and scan
trees, 500 to 2,300 um, in r18 and r19), fixes every placed cell, puts a
diode beside every gate of each of those nets, legalizes the diodes alone and
routes those nets again, keeping every other wire. The nets that this round
leaves go to the routed ECO's antenna rounds. In r18 the route after the
flow's own repair stalled in the router's "guides tiles" pass, and in r19
so did the route of a second round, on the 4 nets that the first had left. A route of the whole top after each
round ended clean but moved other nets' long pieces, so that as many nets
broke the ratio after each round as before it (r19). Fill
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
net spread over the 22 straps of each net and fed from both ends, the drop at
the middle of a strap is 4.5 mA x 12.9 ohm / 8 = 7.3 mV, 0.61% of 1.2 V,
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
       ``EPD_SOUTH_STRIP_UM`` = 19, ``EPD_NORTH_STRIP_UM`` = 298.5
     - outline derived above, at the die-area goal
   * - floorplan
     - ``MAKE_TRACKS`` = ``flow/common/tracks.tcl``
     - Metal1 to Metal5 on the cell grid, TopMetal1 at 3.28 um pitch
   * - floorplan
     - ``MACRO_PLACEMENT_TCL`` = ``macros.tcl``, ``TAPCELL_TCL`` = ``rows.tcl``
     - designed macro placement and row cutting
   * - floorplan
     - ``POST_TAPCELL_TCL`` = ``scan_replace.tcl``
     - scan flops are swapped in before the grid, since ``scan_replace``
       crashes on IHP once the grid exists. Registers on slice pins over
       0.2 pF take ``sg13g2_sdfrbp_2``
   * - floorplan
     - ``EPD_EDGE_DENSITY`` = 0.55, ``EPD_EDGE_ROWS`` = 8,
       ``EPD_GUIDE_DENSITY`` = 0.6
     - depth of the slice fences and size of the guides
   * - floorplan
     - ``PRE_PDN_TCL`` = ``regions.tcl``, ``PDN_TCL`` = ``pdn.tcl``
     - slice fences with the mask columns and the unit guides, then the grid
   * - placement
     - ``PRE_GLOBAL_PLACE_SKIP_IO_TCL`` = ``pins.tcl``
     - every pin is placed first, so the pass without pins is skipped
   * - placement
     - ``POST_GLOBAL_PLACE_TCL`` = ``release_guides.tcl``
     - the guides hold during global placement only
   * - placement
     - ``PLACE_DENSITY`` = 0.65, ``GPL_ROUTABILITY_DRIVEN`` = 0
     - the slices block Metal2 to TopMetal1 over most of the die, and the
       routability mode then inflated cells onto them. A density of 0.50
       lengthened the wire by 7% and did not remove the overflow of the
       287 um strip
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
     - ``HOLD_SLACK_MARGIN`` = 0.08, ``SETUP_SLACK_MARGIN`` = 0.1
     - a 30 ps hold margin left nothing at sign-off on this kit
   * - global route
     - ``FASTROUTE_TCL`` = ``fastroute.tcl`` (read at the floorplan),
       ``PRE_GLOBAL_ROUTE_TCL`` = ``route_layers.tcl``, which sources
       ``antennas.tcl``
     - layer reserve of the top strip (Metal5 none at global route), and
       diodes at the slice boundary
   * - global route
     - ``POST_GLOBAL_ROUTE_TCL`` = ``grt_report.tcl``
     - slack per clock and corner, electrical misses and the
       ``slice_row_mask`` nets on the global routes, in ``5_grt_report.rpt``
   * - detailed route
     - ``SKIP_ANTENNA_REPAIR_POST_DRT`` = 1, ``POST_DETAIL_ROUTE_TCL`` =
       ``drt_antennas.tcl`` (diodes from ``diodes.tcl``)
     - one round of a diode beside every gate of each net over the
       antenna ratio, legalized with every other cell fixed, and a route of
       those nets alone; the route after the flow's own repair stalled on
       the top in r18, and so did a second round in r19. The stage runs
       under ``flow/common/watchdog.py``, which stops it after 20 minutes
       without output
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
   * - ``top-cuts``
     - ``3_cut_table.rpt``, the nets across each vertical cut of the strip
       against its tracks (``scripts/cut_table.tcl``)
   * - ``top-early``
     - ``signoff run signoff/epd_engine.toml --early`` on ``3_place.odb``
   * - ``top-scan``
     - ``3_7_scan.odb`` and ``scan_chains.txt``
   * - ``top-clock``
     - ``4_1_cts.odb``, ``4_cts.odb`` and ``4_cts.sdc``, and ``4_clock.rpt`` in
       the reports folder
   * - ``top-grt``
     - ``5_1_grt.odb``, with the antenna diodes and the repairs at global
       route, and ``5_grt_report.rpt`` and ``5_row_mask_length.rpt`` in the
       reports folder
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

The slice views are read from ``views/epd_slice``. To try a draft view, you
can give ``TOP_SLICE_ABSTRACT=FOLDER`` on the make command line. Figures from
such a run are not reported.

Utilization
-----------

Utilization is the placed standard-cell area, without fill and decap, over the
core less the macros, their halos, the slices and the channels between slices.
``utilization.tcl`` measures the free area as the area of the rows that remain
after row cutting, less the rows inside the channels between slices. On the
present outline the placed top has 26,154 cells of 478,876 um2 in
1,136,475 um2 of free rows, which is 42.1% against the planned 52%
(``3_utilization.rpt`` of run r11 F). The 450 um strip gave 25.7%. The
shortfall is the price of a strip sized for its horizontal nets, and the
overlay buffers with their pin channel set a strip of at least 255.6 um in any
case. It stays listed as a miss of the 52% starting figure.

``flow/check_floorplan.py`` counts the channels, the halos and the removed
row pieces as free area, so its figure is lower. It reads 31.5% of
1,518,257 um2 on the same database. Its band in ``floorplan_targets.json`` is
25% to 60%, which holds both that figure and the planned 52%.

Results
-------

The figures below come from run F of ``runs/r11_top_strip.rst``, built from
commit ``f383798`` on the routed slice's committed views through global route,
with 4 threads. Timing is at the slow corner for setup and at both corners for
hold, on parasitics estimated from placement (placed and clock stages) or from
the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Die
     - 4,444.80 x 2,158.38 um, 9,593,567 um2, 2.06:1
     - at most 9,600,000 um2, about 2:1
   * - Utilization (``3_utilization.rpt``)
     - 42.1%
     - 52%
   * - Busiest cut of the placed strip
     - 809 nets at x = 3,004 um, 69% of 1,173 tracks
     - 
   * - Setup WNS placed (``3_6_place_repair_timing.odb``)
     - -0.163 ns
     - 
   * - Setup and hold WNS after the clock stage (``4_cts.odb``)
     - +0.089 ns, +0.080 ns
     - 0
   * - Global route overflow (``5_1_grt.odb``)
     - 0, after 13 extra iterations
     - 0
   * - Setup and hold WNS after global-route repair (``5_1_grt.odb``)
     - -0.064 ns (TNS -0.201 ns), +0.082 ns
     - 0
   * - Slice ``clk`` pins, slow and fast
     - 1.029 to 1.054 ns, 0.444 to 0.462 ns
     - within 0.1 ns
   * - Top ``clk`` flops, slow and fast
     - 3.357 to 3.620 ns (0.263 ns), 1.368 to 1.476 ns (0.108 ns)
     - within 0.3 ns
   * - Top flops against the slices' middle, slow and fast
     - +0.093 ns late, -0.150 ns early
     - aligned
   * - ``slice_row_mask`` nets over their driver's limit
     - 0 of 400, largest 0.475 pF on ``sg13g2_sdfrbp_2`` (limit 0.6 pF)
     - 0

The setup miss after global-route repair is inside ``u_rect_unit``
(``current[32]``, fed from the slot ring), and the worst placed paths run from
``head_key`` to ``slot_valid`` and from ``u_sequencer/mask_restart`` to the
mask columns. Detailed routing, the GDS and sign-off of this outline have not
been run.
