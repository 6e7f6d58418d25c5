Top floorplan
=============

The top level ``epd_engine`` is a row of four hardened slices along the south
edge with a strip of top logic above them. The slices ``u_slice0`` to
``u_slice3`` stand side by side in column order from west to east, all in R0,
so that each slice sits above its own 20 drive-code pins. The north strip holds
the two overlay buffers at the west end by the host ports, the waveform table
just east of the centre, and the rest of the top logic around them. A strip of
rows along the south edge holds the panel port buffers.

Every size below follows from the slice abstract and the 512x32 macro. The
flow reads both LEF files and recomputes the outline, so a new slice size moves
the outline with it.

Outline
-------

The outline is built from these inputs.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Slice width and height
     - 1,013.76 x 1,727.46 um
     - slice abstract (the plan estimated 990 x 1,820)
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
   * - Core margin
     - 3.84 um (8 sites) across, 3.78 um (1 row) up
     - ``outline.py``

The slice pitch is the slice width plus the channel, rounded down to the 0.48 um
site grid, which gives 1,063.68 um and a channel of 49.92 um. The die width is
2 x 20 + 3 x 1,063.68 + 1,013.76 = 4,244.80 um, rounded up to the site grid as
4,245.12 um. The core top must clear 30 + 1,727.46 + 64.26 + 191.34 =
2,013.06 um, so the core holds 532 rows and ends at 2,014.74 um, and the die is
2,018.52 um tall. The outline is 4,245.12 x 2,018.52 um, a ratio of 2.10.

The north strip is the least that holds the overlay buffers with a channel at
their pins. Under the two overlay buffers (872 um wide) that channel must hold
the boundary registers of ``u_slice0`` (138 flops with their logic, about
20,000 um2) and the capture registers, tie cells and delay cells of both
buffers (about 15,000 um2). At 60% density that takes 67 um, so the channel is
set to 17 rows. A first run with 9 rows (34.02 um) failed detailed placement on
217 cells, mostly the overlay buffers' tie cells and pin buffers. The strip
height is thus set by the 191.34 um macro and its pin channel, not by the top
logic, and the strip has a fixed area whatever the logic needs (see Results).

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
     - (20.16 + 1,063.68 p, 30.24)
     - R0
   * - ``u_compositor/u_overlay0/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (20.16, 1,823.40)
     - R0
   * - ``u_compositor/u_overlay1/u_macro``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - (446.40, 1,823.40)
     - R0
   * - ``u_wave_table/u_wave/u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (2,162.40, 1,895.96)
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

Clock trunk
-----------

The clock tree is built in a later stage. This section gives the plan that the
tree scripts will follow. The ``clk`` pin of each slice is on its north edge,
511.2 um from its west side, so the four pins lie at x = 531.36, 1,595.04,
2,658.72 and 3,722.40 um. A trunk runs from the ``clk`` port at x = 2,122.56 um
down to the channel above the slices and then splits once each way, one slice
pitch (1,063.68 um) from the centre, at x = 1,058.88 and 3,186.24 um. Each of
these two points splits again towards its two slices, 527.52 um and 536.16 um
away. Every slice pin is then about 1,600 um of trunk from the port, and the
longest and shortest paths differ by 8.6 um of wire, which is below 5 ps.

The top registers hang on the branches of this trunk, so that they are clocked
together with the slice registers. The insertion target of 3 ns at the slow
corner covers the trunk, the top's leaf buffers and the slice's own tree. The
present slice abstract is written from a placed slice with ideal clocks, so the
slice's share is not known yet.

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
5 um over 4,245 um is 849 squares of 0.0145 ohm, or 12.3 ohm. With 100 mA per
net spread over 20 straps and fed from both ends, the drop at the middle of a
strap is 5 mA x 12.3 ohm / 8 = 7.7 mV, 0.64% of 1.2 V, against the top's share
of 1.5%. The stock straps of 2.2 um every 75.6 um would drop about 1%. The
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
     - ``DIE_AREA``, ``CORE_AREA`` from ``outline.py``
     - outline derived above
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
       routability mode then inflated cells onto them
   * - placement
     - ``GPL_TIMING_DRIVEN`` = 0
     - the timing mode's buffering stopped global placement with RSZ-2008;
       ``repair_design`` still runs after global placement
   * - placement
     - ``repair_place.tcl``: ``repair_timing -setup``
     - setup is repaired after detailed placement, and hold waits for the
       clock tree
   * - all
     - ``CORNERS`` = slow fast, ``NUM_CORES`` = 6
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

The slice views are read from ``build/flow/epd_slice/abstract``. To try a draft
view, you can give ``TOP_SLICE_ABSTRACT=FOLDER`` on the make command line.
Figures from such a run are not reported.

Utilization
-----------

Utilization is the placed standard-cell area, without fill and decap, over the
core less the macros, their halos, the slices and the channels between slices.
``utilization.tcl`` measures the free area as the area of the rows that remain
after row cutting, less the rows inside the channels between slices. The
planned figure is 52%. ``flow/check_floorplan.py`` counts the channels, the
halos and the removed row pieces as free area. Its figure is therefore 0.72
times this one for the present outline, and its band in
``floorplan_targets.json`` (29% to 45%) is this document's 40% to 62%.

Results
-------

The figures below come from a run of ``make -C flow top-place`` in which every
stage ran, with the top RTL as it stood when the run started and the slice
abstract in ``build/flow/epd_slice/abstract``. That abstract was written from a
placed slice with ideal clocks, so every timing figure here is an estimate.
Clocks are ideal and parasitics are estimated from placement.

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
the estimate. The strip still holds it at 47.8%, below the planned 52%,
because the overlay buffers and their pin channel set the strip height.

What is not done yet: the clock trunk and tree, hold repair, scan stitching
and the ``scan_en`` buffer tree, routing, and a timing run with a slice
abstract written after the slice's own clock tree. The crossing names in
``signoff/epd_engine.toml`` are checked only by a full run, which needs the
routed layout.
