Top, scan, clock trees and global route
=======================================

These runs take ``epd_engine`` from the placed database through scan
stitching, the clock trunk and trees and global routing, on the placed slice's
abstract (ideal clocks inside the slice, a ``clk`` pin of 5.08 pF and a clock
latency of 0.50 ns). The RTL is the working tree after ``8d1109b``. Every
timing figure is at the slow corner with parasitics estimated from placement,
so all of them are estimates until the routed slice abstract is in.

Scan
----

``scan_chains.tcl`` stitched 3,014 ``clk`` flops into chains 8 (1,506) and 9
(1,508) and 877 ``pclk`` flops into chain 10, kept 34 synchronizer first
stages ahead of their second stages, and built the ``scan_en`` tree with 491
``sg13g2_buf_2``, 70 ``sg13g2_buf_8`` and a ``sg13g2_buf_16`` for 3,927 pins.
The stage takes 4 s. Its first two runs stopped on their own checks: a first
stage of ``u_cdc_reset`` feeds its second stage through an inverter from
``Q_N``, so the search for the follower now goes through buffers and
inverters from both outputs.

``scripts/scan_shift.py`` on the netlist of the clock stage (``write_verilog``
of ``4_1_cts.odb``, with the slice's own clock-stage netlist) stops at once:

.. code-block:: text

   scan_shift: epd_engine: no chain starts at scan_in[8], since it reaches no scan flop

Hold repair puts delay cells on ``scan_in`` and on flop-to-``SCD`` links,
because the ``SCD`` hold check stays in the Liberty with ``SCE`` held at 0.
The script lists the delay cell as ``sg13g2_dlygate`` and matches it as
``sg13g2_dlygate_*``, so it stops at the first ``sg13g2_dlygate4sd3_1``. That
rule belongs to the script, and the committed check still fails on it. A copy
of the script under ``build/`` with the pattern ``sg13g2_dlygate4sd3`` traced
and shifted every chain of the top:

.. code-block:: text

   scan_shift: epd_engine chain 8: 162 bits came out after exactly 1506 cycles
   scan_shift: epd_engine chain 9: 160 bits came out after exactly 1508 cycles
   scan_shift: epd_engine chain 10: 791 bits came out after exactly 877 cycles
   scan_shift: epd_engine reset register held 0 in 976 shift cycles, slice resets left 1 0 times
   PASS scan_shift

The slices' chains 0 to 7 (1,139 and 1,140 flops) passed in the same run. The
first netlist of the clock stage did not compile in Icarus, because the new
trunk buffers had the names of the nets that they drive
(``'clk_delay_region0_1' has already been declared``). Every new instance now
carries the suffix ``_buffer``, and no name in the database is both an
instance and a net.

After the clock stage, ``scan_mode`` drove 9 pins straight from its port,
one over the fanout limit of 8, and some functional nets reached 9 loads with
the added ``SCD`` pin. ``scan_mode`` now gets the same tree as ``scan_en``,
which a run of the scan stage alone on the last placed database showed (two
``sg13g2_buf_2`` and a root). The functional nets are left to
``repair_design`` at global route, which has not completed, so neither fix
has been seen in a later stage.

Clock trunk and trees
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Top flops (min, mean, max, ns)
     - Spread (ns)
     - SRAM pins spread (ns)
     - ``pclk`` spread (ns)
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Hold cells
     - Stage time
   * - one tree below ``clk_top``
     - 3.12, 3.73, 4.39
     - 1.27
     - 0.60
     - 0.67
     - -0.865 / -3.10
     - 0.077
     - 793
     - 1:42
   * - four quarter trees, padded to the slices
     - 3.09, 3.36, 3.65
     - 0.56
     - 0.30
     - 0.67
     - -0.048 / -0.061
     - 0.079
     - 309
     - 1:58
   * - leaf padding as well (withdrawn)
     - 2.14, 3.39, 3.53
     - 1.38
     - 0.41
     - 0.52
     - -0.250 / -3.06
     - 0.080
     - 205
     - 16:38

The tree builder's single tree over the 4.2 mm strip was 19 to 20 buffers deep
(``Path depth 19 - 20``, average sink wire 5,009 um). One tree per quarter of
the strip, each from a tap beside its slice's trunk leaf, cut the depth to 9
to 11 and halved the spread. The quarters were then padded with 7 to 10
``sg13g2_buf_4`` each to meet the slices' registers (3.36 to 3.41 ns), within
42 ps. The slice pins themselves arrive within 56 ps of each other.

Padding the early leaves of every tree up to the 90th percentile was tried
next. It ran before the quarters were balanced, so it padded the early
quarters as a whole (2,060 pads), took 16 minutes and left flops at 2.14 ns on
a branch that drives both flops and buffers. It was withdrawn. The top flop
spread of 0.56 ns and the ``pclk`` spread of 0.67 ns therefore still miss the
0.4 ns limit.

Global route
------------

The first global route (``flow/common/fastroute.tcl``: 65% of Metal2 and 50%
of Metal3 reserved) ran 30 extra iterations in 17:25 and failed:

.. code-block:: text

   Metal2          121618         90687           74.57%             1 /  5 / 16072
   Metal3          209851        158749           75.65%             9 /  1 / 23787
   Metal4          293572        129565           44.13%             2 /  5 / 4237
   Metal5          384089        176126           45.86%             9 /  1 / 4821
   Total          1064437        562966           52.89%            22 / 14 / 49162
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is on Metal2 and Metal3 while Metal4 and Metal5 are under half
full, and many of the 20,000 congestion markers lie over the slices, where the
abstract leaves no track: the router pushed nets through them because the
strip's own Metal2 and Metal3 ran out. The top now reserves 35% of Metal2 and
30% of Metal3 (``flow/epd_engine/fastroute.tcl``).

The second global route, with the lower reserve, ran in 15:24 and failed
again, with less overflow:

.. code-block:: text

   Metal2          219038        126433           57.72%             1 /  4 / 8662
   Metal3          288312        185378           64.30%             5 /  1 / 14159
   Metal4          293572         95507           32.53%             2 /  5 / 1841
   Metal5          384089        149800           39.00%            10 /  1 / 3242
   Total          1240318        563368           45.42%            19 / 13 / 28014
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Global route
     - Metal2 / Metal3 reserve
     - Overflow
     - Wire length
     - Time
   * - first
     - 65% / 50%
     - 49,162
     - 5.28 m
     - 17:25
   * - second
     - 35% / 30%
     - 28,014
     - 5.17 m
     - 15:24

The strip cannot carry the top's horizontal traffic in any case. Counted by bounding
box on the clock-stage database, these nets cross a vertical line through the
strip:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 600
     - 1,063
     - 1,600
     - 2,126
     - 2,660
     - 3,190
     - 3,700
   * - Nets
     - 314
     - 550
     - 374
     - 844
     - 715
     - 1,329
     - 125

The strip is 257 um tall between the slices and the core top, which gives
612 tracks each on Metal3 and Metal5, the two horizontal routing layers.
After the reserve of 30% and 15%, that is about 950 tracks, and 1,224 with no
reserve at all, against 1,329 nets at x = 3,190 um. Near the waveform table
Metal3 is lost over the macro as well. The top logic is spread from x = 0 to
4,000 um: ``u_rect_unit`` (10,426 cells) over 1,000 to 3,500 um,
``u_apb_regs`` (3,380) over 1,500 to 3,800 um and ``u_sequencer`` (2,284) at
3,000 to 3,800 um, while the slices obstruct Metal1 to TopMetal1 below the
strip. No setting of the global router closes this. It needs more
horizontal tracks (a taller north strip, or a slice abstract that leaves
Metal5 or TopMetal1 open for the top to cross), or a placement that keeps the
units that talk to each other together.

Detailed routing, fill, the GDS, the hand-off views and the whole sign-off
run were not started, since global routing never ended without overflow. The
slice's own back end was still in its global route during these runs, so no
routed slice abstract or slice GDS existed either.

Later RTL (``compositor``, ``rect_unit`` and ``sequencer`` in the working
tree) made detailed placement stop on a fenced flop:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance fill_busy_received\[1\]$_DFF_PN0_.

Its region held 138 members (9,515 um2 of 33,089 um2) and 172 repair buffers
that join no group (2,270 um2). A hook that added every cell lying inside a
region to it before detailed placement (566 cells) only moved the error to
another cell, ``_1812_`` (``sg13g2_o21ai_1`` inside the region over
``u_slice1``), and was withdrawn. The top does not place on this RTL yet,
and the cause is still open.

That RTL (a pipelined column decode, a registered copy of the start's load
enable and a split blend in the compositor) was therefore not committed. It
is the next step for the top, once the fence holds the new cells.

The project's hold-buffer check on the clock-tree databases gave 0.99% of the
top's standard-cell area and 2.11% for the whole design with four slices,
against 10%.
