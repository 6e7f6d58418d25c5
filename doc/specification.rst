Specification of the partial-update engine
==========================================

Design
------

The engine ``epd_engine`` drives a 400 x 300 four-gray e-paper panel. It is
built in IHP SG13G2 and runs at 100 MHz. You stream a new image into the
engine, which blends it with an optional overlay and stores the result as the
target gray of each pixel. You then start an update with up to 16 dirty
rectangles. On each waveform frame the engine reads each state word once,
advances the phase of each active pixel, looks up the drive code in the
current waveform and sends the codes to the panel on each line strobe. A pixel
inside a dirty rectangle whose target differs from its displayed gray is armed
in the first frame of the update. When its last phase has been driven, its
displayed gray becomes its target.

What is seen at the ports and registers, including the outcome of requests
that meet, is specified in :doc:`interface`. The signals between the top and
the slices are specified in :doc:`slice_boundary`. Where this document is less
precise than those two, they govern.

The design has two levels. The top level ``epd_engine`` holds the host path,
the rectangle unit, the waveform table, the sequencer and the APB slave. The
hardened partition ``epd_slice`` is placed four times (``u_slice0`` to
``u_slice3``). Slice p serves columns 100p to 100p+99 of the panel.

.. list-table:: Size, planned and as built (run r10)
   :header-rows: 1

   * - Level
     - Planned cells
     - Cells at synthesis, buffers excluded
     - Placed cells after routing
     - Standard-cell area after routing
     - Macros
   * - ``epd_slice``
     - 16,000
     - 19,718
     - 28,857
     - 420,077 um2
     - 4 x 1024x64
   * - ``epd_engine`` without the slices
     - 14,000
     - 20,872
     - 29,368
     - 548,876 um2
     - 2 x 512x32, 1 x 256x32
   * - Unique logic
     - 30,000
     - 40,590
     - 58,225
     - 968,953 um2
     -
   * - Placed in the block
     - 78,000
     - 99,744
     - 144,796
     - 2,229,185 um2
     - 19

The planned counts are the estimates of the architecture. The synthesis counts
are those of ``signoff`` (``logic_cells``), and the placed counts and areas
are read from the routed databases of run r10, without fill, decap and tap
cells. The placed counts include the clock trees, the hold cells, the tie
cells at the SRAM pins and the buffers that the flow adds. Both levels are
larger than planned, and the reasons are given per unit in Size by unit
below.

Data flow
~~~~~~~~~

The host stream enters the compositor at the west end of the top. Overlay
rows are written to the two overlay line buffers. Each background row is
blended with the stored overlay row, reduced to 2 bits per pixel and packed
into groups of 10 pixels. The groups go east to the slices as target loads,
which write whole state words with every phase 0. A full image with the
overlay takes about 90,000 cycles (300 rows of 200 overlay and 100 background
words).

A start command takes a snapshot of the rectangles and settings, merges and
sorts the rectangles, and copies the 16 waveform entries of the selected band
into each slice. From then on the sequencer follows the panel strobes. For
each row it sends the slices a descriptor (read or not, arming read or not,
column mask), and on the line strobe each slice reads the 10 state words of
the row, runs them through its lanes, drives the codes and writes the state
back. The displayed gray comes from the frame bank and is fetched before the
strobe. Pixels that finish are written back to the frame bank with the bit
mask.

With ``LANES`` = 10 a slice retires one state word per cycle, so a frame of
300 rows of 10 words takes about 3,000 cycles. The RTL also accepts
``LANES`` = 5, which halves the rate. Only ``LANES`` = 10 is built and signed
off, because the hardened slice is instantiated with no parameter override.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Contents
   * - ``clk``
     - ``clk``
     - 10 ns
     - 40 ns
     - Everything except the APB slave, both levels
   * - ``pclk``
     - ``apb_pclk``
     - 40 ns
     - 40 ns
     - APB slave, register file, interrupt, the ``pclk`` half of each
       handshake

The two clocks are asynchronous. Signals cross only through ``epd_sync``
synchronizers, Gray-coded event counters (``cdc_gray_count``) and
request/acknowledge handshakes (``cdc_handshake``).

Each domain has its own reset port. The ``clk`` reset runs through the reset
synchronizer (``epd_reset_sync``), then through one plain register, and then
through the ``scan_mode`` bypass, which passes the ``rst_n`` pin in scan mode.
The register makes the internal ``clk`` reset both assert and release on a clock
edge. Everything that feeds an SRAM pin register therefore changes only after a
clock edge and is timed like any other data path. A reset edge just before a
clock edge cannot clear part of an address while a write enable is still
captured. The same internal reset drives the top's ``clk`` registers and the
slices' ``rst_n``, so all ``clk`` registers of the design leave reset in the
same cycle. The bypass sits after the register, so the register can sit in a
chain and a scan shift cannot pulse a slice reset while the tester holds
``rst_n`` at 1. The ``pclk`` reset runs through a reset synchronizer
only, which also passes its pin in scan mode.

Registers that drive SRAM pins have no reset. Each reset is also synchronized
into the other domain, and while either domain is in reset both halves of
each handshake are held clear. A reset of one side alone therefore neither
repeats nor loses a command. The minimum reset lengths and the effect of each
reset are given in the section Resets of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 100 MHz, ``pclk`` 25 MHz
   * - ``shift``
     - 1
     - 1
     - both 25 MHz

Scan is full scan with mux-D flops (``sg13g2_sdfrbp_1``). Clock gates are
``sg13g2_slgcp_1`` behind ``epd_clock_gate``, with the test enable on
``scan_en``. Chains never mix ``clk`` and ``pclk``. Each slice has two chains,
the top has two ``clk`` chains and one ``pclk`` chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Contents
   * - ``u_frame``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1 per slice
     - Displayed gray, 32 pixels of 2 bits per word
   * - ``u_state0`` to ``u_state2``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 3 per slice
     - Target gray (2 bits) and phase (4 bits) of 10 pixels per word, bits
       63:60 unused
   * - ``u_overlay0``, ``u_overlay1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 at the top
     - Overlay line buffers, even overlay words in ``u_overlay0`` and odd
       words in ``u_overlay1``
   * - ``u_wave``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 at the top
     - Waveform table

That is 16 macros in the slices and 3 at the top. Every macro is instantiated
through its wrapper (``epd_sram_1024x64``, ``epd_sram_512x32``,
``epd_sram_256x32``).

The slow-corner read access is 7.3 ns for the 1024x64 macro, 6.4 ns for the
512x32 and 5.2 ns for the 256x32. Each read is captured in a register placed
at the macro's pin edge, with no logic in front of it. The 1024x64 macro needs
1.05 to 1.11 ns of input hold on ``A_DIN`` and ``A_BM`` and 0.85 to 1.02 ns on
address and control at the slow corner, and 0.41 ns and 0.34 ns at the fast
corner. ``A_BM`` is driven only on the frame bank. The state banks, the
overlay buffers and the waveform table always write whole words, so their
``A_BM`` is tied to all ones. ``A_DLY`` is tied to 1 and the BIST inputs are
tied inactive in the wrappers.

Pixel mapping
~~~~~~~~~~~~~

State word w (0 to 2,999) of a slice holds columns 10k to 10k+9 of row r of
that slice, where w = 10r + k. It lives in bank w mod 3 at address w div 3.
Because 3,000 is a multiple of 3, the bank rotation runs on unbroken from one
frame to the next. Pixel j of the word has its target in bits 6j+1 to 6j and
its phase in bits 6j+5 to 6j+2.

The frame bank is packed linearly. Pixel i = 100r + c of the slice is in word
i div 32, bits 2(i mod 32)+1 to 2(i mod 32). The 30,000 pixels of a slice fill
938 words. A row can share its first and last word with the neighbouring
rows, and the bit mask keeps a write for one row from changing the pixels of
the other.

Successive overlay rows use the lower and upper halves of each overlay
buffer. Both overlay words that one background word needs are read in the same
cycle, one from each buffer.

The waveform table is addressed by {band[3:0], phase - 1}. The entry format is
given in the section Data formats of :doc:`interface`.

Contents after power-up
~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs power up with random contents. The frame fill writes all 938
frame-bank words of each slice from a register in about 1,000 cycles, and the
displayed gray is known only after it. The target load writes whole state
words with every phase 0. The arm frame of an update writes each pixel of a
row (phase 1 when armed, otherwise 0), so stale phases left by a reset cannot
run on into a new update.

Units
-----

.. list-table:: Top level (``epd_engine``)
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``apb_regs``
     - APB slave on ``pclk`` with control, status, interrupt, 16 rectangles,
       band, waveform length and the window on the waveform table
   * - ``cdc_*``
     - Synchronizers, reset synchronizers and request/acknowledge handshakes
       between ``pclk`` and ``clk``
   * - ``compositor``
     - Accepts the host stream, writes overlay rows into the line buffers,
       blends each background row with its overlay row, quantizes to 2 bits
       and packs 10-pixel target groups for each slice
   * - ``rect_unit``
     - Takes the rectangle snapshot at start, merges rectangles whose union is
       itself a rectangle (one inside another, or equal spans that touch),
       sorts them by top row and delivers each slice the column mask of the
       next row. A row mask is the OR of the rectangles that cover the row
   * - ``wave_table``
     - Holds ``u_wave``, serves APB accesses while idle and copies the 16
       entries of the selected band into the slices at start
   * - ``sequencer``
     - Update state machine (idle, arm frame, run frames, done), strobe
       handling, the armed bit of each row, overrun and frame-error
       detection, completion interrupt

.. list-table:: Slice (``epd_slice``)
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``state_rmw``
     - Three-bank rotation, read issue, read capture, write-back slot and
       target load while idle
   * - ``frame_port``
     - Reads the displayed gray ahead of use, aligns it to 10-pixel groups,
       writes finished pixels with the bit mask and runs the frame fill
   * - ``wave_copy``
     - Flop copy of the current waveform, 16 entries of 32 bits
   * - ``pixel_lane`` (x ``LANES``)
     - Diff of target against displayed gray, arming under the mask, phase
       state machine and waveform lookup. The force bit arms each pixel inside
       the rectangles whatever the diff gives
   * - ``drive_out``
     - Drive-code and valid registers at the slice's south edge

Size by unit
~~~~~~~~~~~~

The tables give the cells of each unit in the routed databases of run r10,
grouped by the first level of the instance name, without fill, decap and tap
cells. The architecture estimates only whole levels (16,000 cells per slice
and 14,000 at the top), so each unit is compared with what that estimate
assumed, and the main causes of the difference are given.

.. list-table:: Slice (``epd_slice``), run r10
   :header-rows: 1
   :widths: 22 10 12 8 48

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Cause of the size
   * - ``frame_port``
     - 8,494
     - 139,134
     - 1,143
     - Holds the displayed gray of the next row and the current row (2 x 200
       bits), the raw words read ahead (192 bits), the write-back word and
       mask being merged (192 bits) and the pin registers of the frame bank.
       The row starts at any 2-bit offset in its first word, so the
       alignment to 10-pixel groups is a wide shifter. This unit is the
       largest single excess over the estimate
   * - ``pixel_lane`` (x 10)
     - 11,113
     - 96,074
     - 100
     - Mostly logic. Each lane selects one 32-bit entry of the waveform copy
       by phase and one 2-bit code from it by gray pair, for each of its
       pixels. The count scales with ``LANES``, and 5 lanes would come
       nearer the estimate at twice the pass time (runs/lanes.rst)
   * - ``state_rmw``
     - 3,814
     - 74,153
     - 681
     - Capture registers of three banks, the four-cycle write-back pipeline
       and the column mask
   * - ``wave_copy``
     - 1,092
     - 38,362
     - 495
     - The 16 x 32-bit copy of the current waveform, as planned. 495 of its
       512 bits remain as flops in the netlist
   * - ``slice_strobe``, ``drive_out``
     - 311
     - 6,476
     - 63
     - Strobe port register and row start, drive-code registers
   * - SRAM wrappers (``u_frame``, ``u_state0`` to ``u_state2``)
     - 1,436
     - 15,873
     - 0
     - Delay cells for the SRAM input hold, and tie cells for ``A_BM`` of
       the state banks, ``A_DLY`` and the BIST inputs
   * - Clock tree
     - 793
     - 31,522
     - 0
     - Clock buffers, including the trees below the clock gates of
       ``wave_copy``
   * - Flow-inserted cells at the level
     - 1,804
     - 18,485
     - 5
     - Repair buffers, hold cells, port buffers, the ``scan_en`` tree and
       antenna diodes
   * - Total
     - 28,857
     - 420,077
     - 2,487
     - 19,718 cells at synthesis, buffers excluded

.. list-table:: Top (``epd_engine`` without the slices), run r10
   :header-rows: 1
   :widths: 22 10 12 8 48

   * - Unit
     - Cells
     - Area (um2)
     - Flops
     - Cause of the size
   * - ``rect_unit``
     - 11,778
     - 179,560
     - 1,289
     - Snapshot of 16 rectangles, the pairwise merge tests, the sort by top
       row and the 400-bit row mask. The merge and sort logic is the largest
       excess over the estimate
   * - ``compositor``
     - 5,471
     - 89,181
     - 671
     - Blend of four pixels per cycle with the capture registers of both
       overlay buffers and the 10-pixel packing for four slices
   * - ``apb_regs``
     - 3,327
     - 78,444
     - 846
     - Register file with 16 rectangles, and the holding registers of each
       request to the ``clk`` domain
   * - ``sequencer``
     - 2,348
     - 41,865
     - 384
     - Update state machine and the armed bit of each of the 300 rows
   * - ``wave_table``, ``request_unit``
     - 741
     - 17,680
     - 178
     - Waveform SRAM port, copy into the slices, and the ``clk`` side of the
       APB requests
   * - Event counters and crossings
     - 452
     - 12,642
     - 141
     - Gray-coded overrun, frame-error and stream counters, synchronizers
       and handshakes
   * - Clock tree
     - 1,443
     - 54,330
     - 0
     - Trunk, the four quarter trees and the ``pclk`` trees
   * - Boundary registers and flow-inserted cells at the level
     - 3,808
     - 75,173
     - 606
     - The registers that drive and receive the slice data pins (138 per
       slice), the reset register, repair and port buffers, hold cells,
       the ``scan_en`` tree and antenna diodes
   * - Total
     - 29,368
     - 548,876
     - 4,115
     - 20,872 cells at synthesis, buffers excluded

The flop counts are the cells whose master is sequential in the routed
database.

Update sequence
~~~~~~~~~~~~~~~

An accepted start clears the armed bit of each of the 300 rows and takes a
snapshot of the rectangles, band, length and force bit. The waveform copy
follows (16 writes, one per cycle). The update begins at the next frame
strobe.

The sequencer marks a row armed at its first accepted read, which the slices
report with ``line_taken``. Until then the row's descriptor asks for an arming
read. A row that is skipped by an overrun or lost to an early frame strobe
keeps its armed bit clear and is armed in a later frame. The update ends only
after a clean frame, in which all 300 rows were read, no overrun or frame
error occurred and no pixel was driven. A clean frame implies that every row
has been armed and that no armed pixel is still running.

Requests between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``CMD`` and an access to ``WAVE`` are decided in the ``clk``
domain. The ``pclk`` side loads the request fields (command, waveform
address and data, the ``CTRL`` fields, the load rows and the rectangle
enables) into holding registers that have no reset, raises the request and
keeps the fields steady until the answer returns. The rectangle registers
have no reset either. A ``pclk`` reset therefore cannot change data that the
``clk`` side is still reading. The ``clk`` side accepts or refuses the request and returns the
answer with any read data. A refusal ends the APB transfer with
``apb_pslverr`` and has no effect. The cases are listed in the section
Commands and the waveform window of :doc:`interface`. At an accepted start
the ``clk`` side takes a copy of the rectangles, band, length and force
bit, so later APB writes take effect only at the next start.

Critical paths
--------------

Line strobe to drive codes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit of seven cycles is counted in the strictest way, from the ``clk``
edge that launches the strobe outside the block to the edge at which the panel
captures the first codes. The top buffers ``panel_line_start`` straight into a
port register in each slice, with no top register in between. The sequencer
samples the same net.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - -1
     - Outside
     - Strobe launched
   * - 0
     - Slice port register
     - Strobe sampled and classified
   * - 1
     - State bank
     - First state word read (the macro samples the address)
   * - 2
     - Capture register at the macro
     - Read data captured
   * - 3
     - Lane register
     - Phase update and waveform lookup
   * - 4
     - ``drive_out``
     - Codes launched to ``panel_drive``
   * - 5
     - Outside
     - Panel captures the first codes

The count is 6 cycles, or 7 when the row's first read is held for a
write-back. The displayed gray and the row mask are fetched before the strobe,
so nothing on this path waits for them. The full row pipeline is in the
section Row pipeline in the slice of :doc:`slice_boundary`.

State read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~

A state word read at edge t is written back at edge t+4, inside the limit of
five cycles. Within a row the reads are issued in consecutive cycles, so the
write-back of word w meets the read of word w+4, which lies in bank
(w+1) mod 3.

In general, let the read at edge e be word x and the write-back at edge e be
word y, read at edge e-4. Then x - y is the number of reads issued at edges
e-3 to e, and the two accesses share a bank when that number is 3. Because the
10 reads of a row are consecutive, this happens only when a single idle edge
separates two rows. The row start rule removes the case. A row's first read is
issued at the later of the edge after its strobe and the edge after the
previous row's last read, and it is held one more edge when its bank is being
written back at that edge. The hold turns the gap into two idle edges, the
difference becomes 2, and the later reads of the row cannot meet a write-back
either. One edge of hold is therefore always enough. The rule covers a gap of
one idle cycle, a row that follows a held row at the minimum period and a
frame strobe out of step.

``state_rmw`` carries an assertion that no bank is read and written in the
same cycle.

Frame bank port
~~~~~~~~~~~~~~~

The frame bank is single-port, so it offers 10 accesses in the 10-cycle
minimum line period. The budget per row is at most 5 reads and 5 writes. A row
starts at pixel 100r, which is bit offset 2(4r mod 32) in its first word
because 100 mod 32 = 4. The start lies at pixel 28 of a word at the latest, and
28 + 99 < 128, so each row spans exactly 4 words. ``frame_port`` reads those 4
words ahead of the row and writes each of them at most once, with the bit mask
on the pixels that finished. A row thus needs 4 reads and at most 4 writes,
and 2 of the 10 cycles stay free.

SRAM reads
~~~~~~~~~~

With the capture register at the macro pins, the read path of the 1024x64
macro keeps about 1.4 ns of setup slack at the slow corner (estimate before
extraction). The capture registers need no early clock. The SRAM input hold is
met mainly with delay cells (see the hold-buffer budget below).

Slice ports
~~~~~~~~~~~

Every slice port other than ``clk``, ``rst_n``, ``line_start`` and the scan
ports is driven by a register on one side and received into a register on the
other, so each side of the boundary gets most of a cycle. The line strobe is
the one input that a slice registers straight from a top-level port. The port
budgets are given in :doc:`integration`.

Floorplan
---------

The floorplan follows the data flow. The four slices sit side by side along
the south edge, with the panel ports below them in column order. A strip along
the north edge holds the top's logic and macros, and a thin strip along the
south edge holds the port buffers. The sizes below are derived from the macro
sizes in the kit's LEF, the synthesized slice area and the margins in the
table.
The floorplan scripts snap each figure to the placement site (0.48 x 3.78 um).

.. list-table:: Margins
   :header-rows: 1

   * - Item
     - Value
   * - Slice core margin, east and west
     - 9.60 um
   * - Slice core margin, north and south
     - 11.34 um
   * - SRAM halo in the slice, pin side and east side
     - 10 um
   * - SRAM halo in the slice, back side
     - 2.5 um
   * - Gap between back-to-back SRAMs
     - 5 um
   * - Slice south, central and north channels
     - 60, 240 and 150 um
   * - SRAM halo at the top, horizontal and vertical
     - 4.8 um and 2.4 um
   * - Channel between slices
     - 50 um at most
   * - Top edge margin beside the slice row
     - 20 um
   * - South strip of the top
     - 19 um
   * - Pin channel under the overlay buffers
     - 64.26 um
   * - North strip of the top, above the slices
     - 298.5 um
   * - Top core margin
     - 3.84 um east and west, 3.78 um north and south

Slice outline
~~~~~~~~~~~~~

The slice outline follows from its synthesized area at 40% utilization.
Utilization is placed standard-cell area (without fill, decap or taps) over
the core area less the macros with their halos and less the routing channels.
``flow/epd_slice/outline.tcl`` makes this derivation from every synthesis.

#. The synthesized netlist of run r18 (RTL ``9d6be81``) has 19,223 cells of
   269,429 um2, without the 1,582 ABC buffers that the floorplan removes.
   Its 2,504 flops become ``sg13g2_sdfrbp_1``, which adds 40,889 um2, so the
   design area is 310,319 um2.
#. At 40% this needs 310,319 / 0.40 = 775,797 um2 of free area.
#. The four 784.48 x 336.46 um macros stand in one column. With the pin-side
   halos, the east halo and the two gaps, the column keeps out
   (784.48 + 10) x (4 x (336.46 + 10) + 2 x 5) = 794.48 x 1,395.84 um, or
   1,108,967 um2.
#. The core height is the column plus the south, central and north channels
   (60, 240 and 150 um), with each macro edge snapped to a row. That gives
   1,814.40 um, or 480 rows.
#. The core width is (775,797 + 1,108,967) / 1,814.40 = 1,038.78 um, or
   1,039.20 um on the site grid. The east column beside the macros is
   1,039.20 - 794.48 = 244.72 um wide.
#. With the margins the slice outline is 1,058.40 x 1,837.08 um. Its free
   area is 776,558 um2, so the planned utilization is 40.0%.

Through run r17 (RTL ``065da8d``) the netlist had 19,742 cells of
273,439 um2 and the outline was 1,063.68 x 1,837.08 um: the pixel lane's
waveform lookup then shifted the whole 512-bit table (doc/verification.rst,
Proof memory at the top), and synthesis left about 520 more cells.

The 52% starting figure of the requirements is not kept at the slice, because
its rows were too full to route at 49% already. On that outline (north channel
120 um, central channel 200 um, east column 210.64 um) the rows after the
clock tree were 80 to 90% full in 40 um bins in the north and central
channels and in the upper east column, and detailed routing kept about 15,000
Metal2 shorts from one pass to the next. A lower placement density did not
spread the cells. At 40% with the wider channels, the same bins are 50 to 70% full after
global routing. The runs are described in :doc:`flow`.

The outline is fixed at RTL freeze.

Macro column
~~~~~~~~~~~~

Each slice keeps its four macros in one column on its west side. Only R0 and
MX are used. The pins of a 1024x64 macro are all on one long edge, at the
south in R0.

.. list-table::
   :header-rows: 1

   * - Order from south
     - Macro
     - Orientation
     - Pins face
     - Origin in the slice (um)
   * - 1
     - ``u_state2``
     - R0
     - south channel
     - (9.60, 71.82)
   * - 2
     - ``u_state0``
     - MX
     - central channel
     - (9.60, 415.80)
   * - 3
     - ``u_state1``
     - R0
     - central channel
     - (9.60, 994.14)
   * - 4
     - ``u_frame``
     - MX
     - north channel
     - (9.60, 1,338.12)

Macros that stand back to back share no channel. The central channel is the
widest because it holds the pin registers of two banks, the lanes and the
512 flops of the waveform copy. The origins are the lower left corners of the
macro outlines in die coordinates.

``drive_out`` and the ``line_start`` port register are placed in the south
channel by the slice's south pins. The lanes and the waveform copy sit in the
central channel and the east column beside it. The capture and write
registers of each bank sit in that bank's channel. The other top interface
pins are on the slice's north edge, with ``clk`` at its centre. Only Metal5
and TopMetal1 pass over the macros, so vertical traffic between channels runs
in the east column on Metal2 and Metal4.

Top outline
~~~~~~~~~~~

The top width is the row of four slices with three channels between them and
a 20 um margin at each end. The slice pitch is kept on the site grid without
widening a channel. With the slice of run r18 (1,058.40 um wide, RTL
``9d6be81``) that gives a pitch of 1,108.32 um and channels of 49.92 um, and
the width is 2 x 20 + 3 x 1,108.32 + 1,058.40 = 4,423.36 um, or 4,423.68 um
on the site grid (``flow/epd_engine/outline.py``, built in run r19). Through
run r17 the slice was 1,063.68 um wide, the pitch 1,113.60 um and the width
4,444.80 um. The channels hold only repeaters.

The north strip is 298.5 um tall. Every horizontal net of the top runs in
it, because the slices block all signal layers, and its height is sized for
the nets that cross its busiest cut (the derivation and the cut table are in
:doc:`floorplan_top`). It must also hold the 512x32 overlay buffers
(191.34 um tall) above their pin channel, which needs only 255.60 um. The
south strip holds three rows of port buffers. The core height is the south
strip, the slice and the north strip less the core margin,
19 + 1,837.08 + 298.5 - 3.78 = 2,150.80 um, which becomes 569 rows or
2,150.82 um. With the margins the top is 4,423.68 x 2,158.38 um
(9,547,982 um2, under the goal of 9,600,000 um2; through r17 4,444.80 x
2,158.38 um and 9,593,567 um2), and the ratio is 2.05.

Top utilization
~~~~~~~~~~~~~~~

The top's utilization is measured by ``flow/epd_engine/utilization.tcl`` on
the placed top, with the same definition as the slice's. Its strip height
is set by routing tracks and not by the top logic, so the figure stays below
the 52% starting figure, and the shortfall is listed with this cause. With the
450 um strip on the previous slice size it was 48.2%, and 29.5% on the r10
outline (routed databases, ``scripts/utilization.py``). On the 298.5 um strip
the placed top measures 42.1% (``3_utilization.rpt`` of run r11 F), and the
slice 53.7%. The slice figure is above the 40% of its
outline derivation because the flow adds the clock tree, hold cells, tie
cells and repair buffers to the synthesized area.

Pins and placement at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - South
     - ``panel_drive[79:0]`` in column order (slice p drives bits 20p+19 to
       20p, west to east), ``panel_valid[3:0]``, and ``panel_line_start`` and
       ``panel_frame_start`` at the centre channel
   * - West
     - ``host_data[31:0]``, ``host_valid``, ``host_last``, ``host_layer``,
       ``host_ready``, in the north strip
   * - North
     - ``apb_*``, ``irq``, ``clk``, ``rst_n``, ``scan_*``
   * - East and west
     - TopMetal2 supply straps (see Power)

In the north strip the compositor and both overlay buffers are placed at the
west end by the host ports. The waveform table, the rectangle unit and the
sequencer are at the centre, and the APB slave is below the APB pins. The top
macros are placed R0 with their pins facing south. Target data travels east
to the slices through a register stage at each slice's north edge.

As built, the overlay buffers stand at the west end of the strip with their
lower left corners at (20.16, 2,125.80) and (446.40, 2,125.80) um, flush with
the top of the core, over a pin channel of 17 rows (64.26 um) that holds their
capture registers and delay cells and the boundary registers of ``u_slice0``.
The waveform table stands at (2,262.24, 2,198.36) um, 40 um east of the centre
line, so that the rows under the ``clk`` pin stay free. The 138 top registers
that drive or receive the data pins of one slice are fenced into a region 8
rows deep over that slice's north edge. The placements are computed by
``flow/epd_engine/macros.tcl`` and ``regions.tcl``, and :doc:`floorplan_top`
derives them.

Clock tree
----------

The ``clk`` port enters at the centre of the north edge. A designed trunk in
the north strip reaches the four slices' ``clk`` pins with equal delay. The
slice pins sit near the middle of each slice's north edge, 1,113.60 um apart,
so a two-level H branch of 1,113.60 + 556.80 um reaches each of them. The
top's registers hang on the trunk and are padded to arrive with the slices'
registers. Inside a slice, each SRAM clock pin is moved up its buffer chain to
lead the earliest flop by about 0.1 ns, within the 0 to 0.2 ns allowed.

As built, the trunk is an H of ``sg13g2_buf_16``: a root under the ``clk``
port, a split at the centre of the four slice pins, a repeater half way along
each arm, and one driver above each pair of slice pins that feeds two slice
pin buffers (``clk_trunk_slice<p>``) and two quarter trees of top registers
(``clk_top<p>``). The slice pins lie at x = 556.32, 1,669.92, 2,783.52 and
3,897.12 um. Each quarter tree is padded with ``sg13g2_buf_4`` until its mean
arrival matches the slice pin plus the slice latency read from the slice's
slow Liberty view, within 50 ps. The three top SRAMs are clocked from a copy of
the nearest leaf buffer of the registers at their pins. ``pclk`` has its own
trees and shares no buffer with ``clk``.

The built trees are measured by ``scripts/clock_report.tcl`` on the flat
design with the sign-off parasitics of both levels. The tables give the budget
of each part against run r10 at the slow and fast corners.

.. list-table:: Skew budget
   :header-rows: 1

   * - Part
     - Budget
     - Measured, slow and fast (run r10)
   * - SRAM clock pins ahead of the earliest flop, in a slice
     - 0 to 0.20 ns
     - 0.074 ns and 0.045 ns
   * - Flop spread inside a slice
     - 0.25 ns
     - 0.598 ns and 0.372 ns
   * - Mismatch of the four slices (earliest flop of each)
     - 0.05 ns
     - 0.180 ns and 0.077 ns, ``u_slice2`` late
   * - Top flops against the slices' flop window
     - 0.10 ns
     - top 3.090 to 3.452 ns, slices 3.374 to 4.152 ns (slow)
   * - Flop spread across both levels
     - 0.40 ns
     - 1.062 ns and 0.721 ns
   * - Total spread, SRAM pins included
     - 0.60 ns (limit 0.7 ns)
     - 1.062 ns and 0.721 ns

The flops of both levels were planned to stay within 0.4 ns, so that the
total of 0.6 ns keeps 0.1 ns inside the 0.7 ns limit. Skew is the spread of
clock arrivals at the sink pins per corner, not the figure of
``report_clock_skew``. The spread is missed in run r10. The top's trunk is
balanced to the slice's clock-tree views (slice latency 2.11 ns), and the
routed slices' registers arrive 0.3 to 0.45 ns later than that, with a
spread of 0.598 ns inside each slice.

.. list-table:: Latency targets, slow corner
   :header-rows: 1

   * - Segment
     - Aim
     - Measured (run r10)
   * - ``clk`` port to the four slice clock pins (top trunk)
     - 1.1 ns
     - not reported separately
   * - Slice clock pin to its flops (mean, slice sign-off)
     - 1.9 ns
     - 2.545 ns
   * - Port to the top's registers (mean, top sign-off)
     - 3.0 ns
     - 3.145 ns
   * - Port to any flop, flat
     - 3.0 ns
     - 3.090 to 4.152 ns
   * - Limit, port to any flop or SRAM clock pin
     - 5.1 ns
     - 4.152 ns

The ``pclk`` tree is small and stays in the north strip. The two trees share
no buffer. The measured arrivals of the built trees are given in :doc:`flow`
and :doc:`floorplan_top`.

Hold-buffer budget
~~~~~~~~~~~~~~~~~~

Each driven SRAM input needs about one delay cell (``sg13g2_dlygate4sd3_1``,
4.32 x 3.78 um = 16.33 um2 in the kit's LEF). In the kit's slow Liberty one
such cell gives about 0.55 to 0.8 ns at small loads, which together with the
launching register covers the SRAM input hold in most cases. Tied inputs need
none.

.. list-table::
   :header-rows: 1

   * - Macro
     - Driven inputs
   * - State bank
     - 77 (``A_ADDR`` 10, ``A_DIN`` 64, ``A_MEN``, ``A_WEN``, ``A_REN``)
   * - Frame bank
     - 141 (the above and ``A_BM`` 64)
   * - Overlay buffer
     - 44 (``A_ADDR`` 9, ``A_DIN`` 32, three controls)
   * - Waveform table
     - 43 (``A_ADDR`` 8, ``A_DIN`` 32, three controls)

.. list-table::
   :header-rows: 1

   * - Level
     - Driven inputs
     - Delay-cell area
     - 10% of cell area
     - Share of the limit
   * - ``epd_slice``
     - 372
     - 6,075 um2
     - 35,200 um2
     - 17%
   * - Top without the slices
     - 131
     - 2,139 um2
     - 30,800 um2
     - 7%
   * - Whole block
     - 1,619
     - 26,440 um2
     - 171,600 um2
     - 15%

If all ``A_BM`` inputs were driven, the count would be 2,483 inputs and
40,550 um2, still under a quarter of the limit. Hold buffers are counted by
``scripts/hold_buffers.py`` against 10% of the standard-cell area. It counts
every cell named ``hold*`` or of a ``sg13g2_dlygate*`` master, and it assigns
a hold cell to a macro group when it lies in the chain of buffers and delay
cells that drives an input pin of that group's macros.

.. list-table:: Hold cells as built (routed databases, run r10)
   :header-rows: 1

   * - Level
     - Boundary
     - Cells
     - Area (um2)
     - Share of the level's cell area
   * - ``epd_slice``
     - state banks
     - 325
     - 5,293
     - 1.26%
   * - ``epd_slice``
     - frame bank
     - 284
     - 4,638
     - 1.10%
   * - ``epd_slice``
     - other paths
     - 231
     - 3,765
     - 0.90%
   * - ``epd_slice``
     - all
     - 840
     - 13,695
     - 3.26%
   * - ``epd_engine``
     - overlay buffers
     - 53
     - 865
     - 0.16%
   * - ``epd_engine``
     - waveform table
     - 65
     - 1,061
     - 0.19%
   * - ``epd_engine``
     - slice inputs
     - 1
     - 16
     - 0.00%
   * - ``epd_engine``
     - other paths
     - 88
     - 1,437
     - 0.26%
   * - ``epd_engine``
     - all
     - 207
     - 3,380
     - 0.62%
   * - Whole block
     - all, four slices
     - 3,567
     - 58,161
     - 2.61%

The 609 hold cells at the slice's SRAM pins (about 9,900 um2) exceed the
planned one per driven input (372, 6,075 um2), because many inputs get a
chain of two or more delay cells. The whole block stays at about a quarter of
the 10% limit.

Power
-----

A slice has Metal1 rails, horizontal Metal5 straps that cross the SRAM supply
pins (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on Metal4), and vertical TopMetal1
straps that are its supply pins. ``VDD!`` and ``VDDARRAY!`` both connect to
``VDD``. The top uses the same layers in its strips and adds horizontal
TopMetal2 straps over the whole die, joined to the slices' TopMetal1 pins. The
chip grid feeds the block at both ends of each TopMetal2 strap, on the east
and west edges. Signal routing uses Metal1 to TopMetal1 at both levels, and
TopMetal2 carries only power.

IR split
~~~~~~~~

The static drop limit of 2.5% per rail is shared between the levels, because
their drops add. A slice may drop 1.0% from its TopMetal1 pins to any cell or
macro pin, and the top may drop 1.5% from the strap ends to the slice pins and
its own cells. The top gets the larger share because its straps are fed only
from the ends and run the whole width of the die. ``scripts/ir_split.py``
checks the sum of both levels.

TopMetal2 straps
~~~~~~~~~~~~~~~~

The SRAMs draw about 24 mW per slice (typical energies, one state read, one
state write and 0.4 frame reads per cycle), so the whole block draws 100 mA or
more at 1.2 V. Take a strap of length L and width w that carries a current I_s
drawn evenly along it and is fed at both ends. Its largest drop, at the
middle, is I_s R / 8 with R = R_sq L / w. With straps at pitch p per net over
a die of height H, each carries I_s = I p / H, so

    dV = I R_sq L p / (8 H w)

The kit's technology LEF gives TopMetal2 a sheet resistance R_sq of
0.0145 ohm per square. With I = 100 mA, L = 4,445 um and H = 2,321 um, the
drop on TopMetal2 alone is as follows.

.. list-table::
   :header-rows: 1

   * - Width
     - Pitch per net
     - Coverage
     - Drop
     - Share of 1.2 V
   * - 2.2 um (stock)
     - 75.6 um
     - 5.8%
     - 11.9 mV
     - 0.99%
   * - 5 um (chosen)
     - 100 um
     - 10%
     - 6.9 mV
     - 0.58%
   * - 10 um
     - 100 um
     - 20%
     - 3.5 mV
     - 0.29%

The stock straps alone would use two thirds of the top's 1.5%. The chosen
straps are 5 um wide at 100 um pitch per net, with ``VSS`` 50 um from
``VDD``, which gives 23 straps per net. They take 0.58% and leave 0.9% for the
TopVia2 stacks, the lower top grid and the uneven load, because each slice
draws most of its current at its west macro column. The drop scales with
current, so the straps alone would reach the top's share at about 260 mA.
Wider straps are the remedy if the measured drop exceeds the limit.

Neighbouring straps are 45 um apart, and a 5 um strap is not wider than 5 um.
Where a TopMetal2 line wider than 5 um runs beside another for more than
50 um, the two must be 5 um apart (the kit's TM2.bR), in straps, rings and pins
alike. ``scripts/tm2_spacing.py`` measures this on the final layout.

The straps cover 10% of the die, below the kit's global TopMetal2 minimum
density of 25% (TM2.c). TopMetal2 fill must make up the difference at chip
level, and :doc:`integration` says so.

Verification and sign-off
-------------------------

A Python reference model in ``model/`` gives the drive codes for any sequence
of loads, fills, updates and strobes. The self-checking testbench in ``tb/``
is written from this specification and :doc:`interface` by someone other than
the RTL author. It replays scenario files that the model writes, and checks
the panel ports and register reads against the model's prediction (see
:doc:`vectors`).

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - Fill, full image load, forced update to completion with strobes at
       the minimum line period. It prints ``FIGURE pass_cycles N`` for one
       frame (first strobe to last drive code), which must not exceed 3,100,
       and gives the activity for power
   * - ``+test=strobes``
     - Early, late and extra line and frame strobes, periods 11 then 10,
       random periods of 10 to 14, frame strobes out of step, overruns and
       frame errors in the arm frame
   * - ``+test=rects``
     - Overlapping, nested, adjacent and edge rectangles
   * - ``+test=apb``
     - Registers, refusals and ``apb_pslverr``
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access in the first cycle after
       each reset, a reset in mid-update followed by a smaller update, and a
       reset in each cycle of a waveform write
   * - ``+test=cdc_reset``
     - Each reset, alone and together, in each cycle of a transfer between
       the clocks, from random start states, with seeds

The bench also asserts the strobe-to-code latency of each row by the count
above. ``state_rmw`` asserts that no bank is read and written in one cycle.

Sign-off is the installed ``signoff`` command, run on the slice first and then
on the top. Project scripts cover what ``signoff`` does not measure.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Script
     - Measures
   * - ``scripts/scan_shift.py``
     - Scan shift through each chain, with a pattern that holds zeros in the
       reset register
   * - ``scripts/xcheck_reset.py``
     - Four-state simulation in which no control output is unknown after
       reset
   * - ``scripts/flat_timing.tcl``
     - Flat timing across both levels with extracted parasitics
   * - ``scripts/clock_report.tcl``
     - Insertion delay and skew per slice and per macro group, per corner
   * - ``scripts/hold_buffers.py``
     - Hold-buffer count and area against 10% of the standard-cell area, per
       level and per macro boundary
   * - ``scripts/exceptions.tcl``
     - Timing exceptions of the top, the endpoints that each covers, and
       that no path between two ``clk`` registers lies under one
   * - ``scripts/utilization.py``
     - Utilization of each level against 52%
   * - ``scripts/tm2_spacing.py``
     - TopMetal2 spacing under TM2.bR
   * - ``scripts/ir_split.py``
     - Drop of each level against its share and their sum against 2.5%
   * - ``flow/check_floorplan.py``
     - Placed design and flow settings against the floorplan and scan
       targets, in CI

The findings of the design review and the test that covers each are listed
in :doc:`design_review`. This document records no result. Run results are
kept in ``runs/``.

Release 1.2: stop command
-------------------------

Release 1.2 adds ``CMD.STOP``, which ends a running update at the next frame
strobe, and ``STATUS.STOPPED``, which tells you that pixels may have been cut
in the middle of their waveform. What you see at the ports and registers is
specified in :doc:`interface` (Stop). A user needs the command when the host
must show a new image before a long waveform has finished.

Release 1.2 also mends three crossing defects that release 1.1 has. ``COUNTS``
now keeps up with bursts of events and holds no events of the previous update
after a start, a request decided just before a ``clk`` reset keeps its
answer, and the end of a fill or update is recorded in ``IRQ_STATUS`` also
when a new command starts right behind it. The slices' registers that reach a
bank pin or a bank pin register within a cycle take the ``clk`` reset
synchronously, so that the reset reaches the banks only through timed data
paths.

The changes are small and lie in four units of the top and three of the
slice, while the outline, the pins and the clock trees are signed off and
handed off. They are therefore made as functional ECOs on the routed slice
and the routed top of release 1.1, and not by a new pass through the flow:

* ``rtl/*.sv``, ``tb/epd_tb.sv`` and ``tb/models/`` stay those of release 1.1,
  and make still rebuilds release 1.1's databases from them
  (``make release-1.1``).
* The RTL changes are ``eco/stop_rtl.patch``, ``eco/mend_rtl.patch`` and
  ``eco/reset_rtl.patch``, and the testbench changes ``eco/stop_tb.patch``
  and ``eco/mend_tb.patch``. ``make eco-rtl`` applies them in the order
  ``stop_rtl``, ``stop_tb``, ``mend_rtl``, ``mend_tb``, ``reset_rtl`` to a
  copy in ``build/eco/src``.
* ``flow/epd_slice/eco_reset.mk`` builds the slice's ECO from release 1.1's
  routed slice and commits its views to ``views/epd_slice_reset``, and
  ``signoff/epd_slice_reset.toml`` signs it off with the slice's limits and
  a ``[frozen]`` table against release 1.1's routed slice.
* ``flow/epd_engine/eco_stop.mk`` builds the top's ECO from release 1.1's
  routed top on those views (``make eco`` builds both), and
  ``signoff/epd_engine_stop.toml`` signs it off with the top's locked
  limits, a ``[frozen]`` table against release 1.1's routed top and goals of
  its own.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - ``apb_regs``
     - ``request_command`` is 4 bits wide. ``STATUS`` bit 4 reads the
       ``pclk`` copy of ``STOPPED``.
   * - ``request_unit``
     - Decodes the four commands, of which exactly one bit must be 1. A
       stop is never refused, and raises ``stop_accept`` for one cycle.
   * - ``sequencer``
     - ``stop_held`` holds a stop taken while the sequencer is busy, until
       it returns to idle or a start is accepted. With the stop held, the
       first frame strobe returns the sequencer from waiting to idle, and a
       later strobe's decision ends the update whether the frame was clean
       or not. ``stopped`` is set on that return unless the decided frame was
       clean, and cleared by the next accepted start and by ``rst_n``. Errors
       held for a decision that ends the update are dropped, as after a clean
       frame.
   * - ``epd_engine``
     - ``u_stopped_sync`` carries ``stopped`` into ``pclk`` by two
       registers, as ``u_update_sync`` carries ``UPDATE``. ``stopped`` is
       set at least one ``clk`` edge before ``update_busy_held`` falls.
       ``update_busy_held`` stays high until both count crossings have
       settled, and the request unit refuses on the same level, so
       ``COUNTS`` is final once ``STATUS`` shows the end and a start takes
       count bases that ``pclk`` already shows. ``update_end`` and
       ``fill_end`` toggle at each end and cross through their own
       synchronizers, so that a command taken right behind an end cannot
       hide it from ``IRQ_STATUS``.
   * - ``cdc_gray_count``
     - The crossing copy steps by one on every ``clk`` cycle in place of
       once in eight, and ``settled`` tells when it holds every event
       counted.
   * - ``request_unit``, ``cdc_handshake``
     - ``acknowledge`` and the accept pulses have no asynchronous reset and
       take the registered ``clk`` reset as data. During a ``clk`` reset the
       acknowledge holds until the request falls, and the request's
       synchronizer is out of that reset, so a request decided on the edge
       before the reset keeps its answer and its effect. Where no decision
       and no read answer is made, the next acknowledge is the product of
       the acknowledge, the request and the inverted ``pclk`` reset flag, so
       that it is 0 once the request is 0 also from an unknown start, as
       after a ``clk`` reset that ends before ``apb_presetn`` is first
       asserted.
   * - ``apb_regs``
     - Takes an answer ahead of a ``clk`` reset, and records ``DONE`` and
       ``FILL`` from the end toggles.
   * - ``slice_strobe``, ``frame_port``, ``state_rmw``
     - The registers that reach a bank pin or a bank pin register within a
       cycle take the slice's ``clk`` reset synchronously, in place of an
       asynchronous clear or set.

The request command is held from the request until the answer returns, so
its fourth bit crosses with the request handshake and needs no synchronizer
of its own.

ECO flow
~~~~~~~~

Each step writes a database or file under ``build/eco/flow/epd_engine`` and
reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Work
   * - Synthesis
     - The patched RTL with release 1.1's synthesis settings. The result is
       the ECO's ``files.synth``.
   * - Patch
     - ``flow/common/eco_patch.py`` simulates both netlists from names that
       match (registers by name without the cell kind that synthesis
       appends, ports, macro pins) and lists every register, clock gate or
       macro input whose function changed. It copies the fan-in cone of each
       into the database, up to the registers, and stops at every net whose
       function the database already carries. A sink that a new register
       reaches is taken as changed whatever the simulation shows, because
       random values can miss a change under rare inputs (an address
       decode). A new register whose inputs equal an existing one's is taken
       as that register, since synthesis merges equal registers. The
       simulation only proposes: Yosys then proves the patched database
       equal to the new netlist at every sink and at every net that the
       patch reuses, with registers as cut points. A sink that is not
       proven is patched, and a reuse or register match that is not proven
       is barred, until every sink is proven. Cells of the new netlist that
       drive nothing are left out first, as the flow's floorplan step removed
       them from the database. A register with an asynchronous set is built
       from a cell with a clear that holds the inverted value; where the new
       netlist sets it synchronously, the cell holds the true value, and the
       patch swaps the nets on its ``Q`` and ``Q_N`` so that its readers keep
       their values.
       ``flow/epd_engine/eco_stop_patch.tcl`` then creates the cells,
       connects the changed pins, removes the gates left without load with
       their antenna diodes, and places the new cells beside their fan-in
       with every other cell locked. Both ``STOPPED`` stages are placed
       beside ``u_update_sync`` in the APB area.
   * - Clocks and scan
     - Each new register joins a leaf of its own clock that then drives at
       most seven sinks, a reset net with room, and a chain of its own
       clock after the nearest register of that clock. The synchronizer's
       stages enter the ``pclk`` chain as a pair, the second shifting from
       its own D net. Every leaf of the scan-enable tree drives eight pins,
       the kit's fanout limit, so the new registers get a leaf buffer of
       their own on the next level of that tree.
   * - Route
     - ``flow/epd_engine/eco_stop_hold.tcl`` reads the patched DEF, turns
       every net that the patch left alone into special wiring with its own
       shapes, and routes the changed nets. A held wire that crosses a new
       cell or a changed pin on Metal1 or Metal2 is released and routed
       again, because the router cannot reach the pin past fixed metal. A
       round that ends with violations releases the held nets in them for
       the next round, in up to eight rounds. Antenna ratios of the new
       guides are mended with layer jumpers, since a diode would be a new
       cell of the routing session. The patch therefore places a diode
       beside each gate of every net that an earlier route of the ECO left
       over the ratio, from the list ``flow/epd_engine/eco_stop_diodes.txt``. The routes are spliced
       into the patched DEF, and ``flow/common/def_splice.py`` fails unless
       the nets routed are exactly the changed and released nets. Their
       wiring is then encoded into the patched database itself, because a
       database read back from DEF loses the design's hierarchy.
   * - Closure
     - ``flow/epd_engine/eco_stop_close.tcl`` works on the spliced route with
       the routed ECO's procedures (``flow/common/timing_eco.tcl``): the
       block is extracted as sign-off extracts it, and only the nets that an
       edit changes are routed again. The four slices first take the master
       of the LEF in the views that the ECO reads, since the database of
       release 1.1's routed top carries the slice abstract it was read with.
       Then a buffer goes beside the driver of each slew or capacitance miss
       at the slow corner, setup misses are resized where the larger cell
       fits in its own and the free sites to its right (otherwise the cell
       keeps its size), hold misses get delay cells, and nets over the
       antenna ratio get diodes, in up to three rounds. New cells are placed
       by the legalizer with every other cell fixed, so no routed cell
       moves, and no clock step runs.
   * - Final
     - ``flow/epd_engine/eco_stop_repair.tcl`` fills the sites that the
       removed gates left empty, since a gap of one or two sites breaks the
       well and implant spacing, checks antennas, extracts
       the block as sign-off does and times it at both corners, and writes
       the final database, netlist and DEF. GDS and views follow as for
       release 1.1.

The slice's ECO (``flow/epd_slice/eco_reset.mk``, under
``build/eco/flow/epd_slice``) runs the synthesis, patch and final steps on
release 1.1's routed slice with the same scripts, without a diode list and
without new registers. Its route differs: ``flow/epd_slice/eco_strip.tcl``
takes the wiring off every net that is not a supply, clock nets included,
and takes out the fill, and the flow's own global route (the slice's
capacities, ``flow/epd_slice/eco_route_layers.tcl``, no repair), detailed
route with one antenna round, and fill then route the whole slice again on
the patched placement. Before it, the same script places the patch's new
cells again, each at the mean of the centres of its nets that span at most
200 um, since the patch's mean of every pin put gates on reset leaves far
from their registers, and repairs setup on placement parasitics with every
unchanged cell marked do-not-touch. Every other cell, the clock tree's cells
and the power grid stay. The routed slice then goes through release 1.1's
routed ECO without its clock steps (``flow/epd_slice/eco_reset_repair.tcl``
with ``flow/common/routed_eco.tcl``: electrical, setup and hold repair,
antenna rounds, fill), because the whole route undoes the timing that this
ECO had closed on unchanged nets. The bank clock trim and the clock
rebalance would change the clock tree that the ECO keeps, so neither runs;
hold misses at the banks' pins get delay cells in the data path instead.
Two steps of its own come first: the clock's root net, from the ``clk``
port to the tree's first buffers, is routed again on Metal5 and TopMetal1,
as release 1.1's route had it on TopMetal1, and an output port's driver that
drives only the port and misses its capacitance limit is sized up in place.
A route of the changed nets with every other net held left violations that
the router did not clear. The hand-off views follow as for release 1.1's slice.

Estimates
---------

The following figures were estimates in the plan. The last column gives the
measured figure of run r10, which the next run replaces.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured by
     - Run r10
   * - Cells per slice and at the top
     - 16,000 and 14,000
     - ``signoff`` size, buffers excluded
     - 19,718 and 20,872
   * - Average cell area
     - 22 um2
     - Routed databases
     - 14.6 um2 (slice), 18.7 um2 (top)
   * - Slice and top outlines
     - 1,063.68 x 1,837.08 um, 4,444.80 x 2,320.92 um
     - Derivation on the netlist frozen at RTL freeze
     - slice unchanged; top 4,444.80 x 2,158.38 um from the strip plan
   * - Utilization
     - below 52% at the top, set by the strip's routing
     - ``scripts/utilization.py``
     - 53.7% (slice), 29.5% (top)
   * - Clock insertion and spread
     - 3.0 ns and 0.6 ns
     - ``scripts/clock_report.tcl``
     - 4.152 ns and 1.062 ns (slow)
   * - Hold-buffer area
     - 26,440 um2
     - ``scripts/hold_buffers.py``
     - 58,161 um2 (2.61%)
   * - Read capture slack
     - about 1.4 ns
     - ``signoff`` slack after extraction
     - not reported per path (slice WNS +0.039 ns)
   * - Block power
     - 100 mA or more, from typical SRAM energies
     - ``signoff`` power on the workload run
     - 128 mW at the top (about 107 mA at 1.2 V)
   * - Static IR drop
     - 0.58% on the TopMetal2 straps alone
     - ``signoff`` ir and ``scripts/ir_split.py``
     - 0.166% at the top and 0.079% in the slice, 0.232% (VDD) and
       0.198% (VSS) for both levels together
