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

A trace of the chains in the netlist of the clock stage (``write_verilog``,
with the slices' own netlists) found all 11 chains, every one not inverting,
but only after ``sg13g2_dlygate4sd3_1`` was let through as a buffer:

.. code-block:: text

   scan_shift: epd_engine: no chain starts at scan_in[8], since it reaches no scan flop
   scan_shift: epd_engine chain 8: 1506 flops, not inverting
   scan_shift: epd_engine chain 10: 877 flops, not inverting

Hold repair puts delay cells on ``scan_in`` and on flop-to-``SCD`` links,
because the ``SCD`` hold check stays in the Liberty with ``SCE`` held at 0.
``scripts/scan_shift.py`` lists the delay cell as ``sg13g2_dlygate`` and
matches it as ``sg13g2_dlygate_*``, so it stops at the first delay cell. That
rule belongs to the script, and the committed check still fails on it.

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

The second global route, with the lower reserve, is recorded below. The strip
cannot carry the top's horizontal traffic in any case. Counted by bounding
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
