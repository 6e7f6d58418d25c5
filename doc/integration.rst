Integration notes
=================

The block ``epd_engine`` is a hard macro of 4,444.80 x 2,320.92 um in IHP
SG13G2. It contains four placements of the hardened slice ``epd_slice`` and
19 SRAM macros. Signals use Metal1 to TopMetal1, and TopMetal2 carries only
the supply straps. The panel ports are on the south edge, the host stream on
the west edge, and APB, the interrupt, the clock, the resets and scan on the
north edge. The sizes are derived in :doc:`specification`, and the ports and
registers are specified in :doc:`interface`.

Port budgets
------------

Each budget counts from the mean arrival of the clock at the block's
registers, the same reference that ``signoff`` uses for registers at ports.
The external delay is the part of the period that you use outside the block.
The block uses the rest, less the 0.3 ns setup uncertainty. The figures below
are those of the block constraints for ``func`` and ``shift``.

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
     - 10 ns maximum delay to the flops, no hold check
     -

In ``shift`` each clock runs at 40 ns, and each port of either clock gets an
external delay of 16 ns. ``scan_mode`` is static, and ``scan_en`` is held at 0
in ``func`` and at 1 in ``shift``.

The panel ports are driven and sampled by registers with only port buffers
between them and the pins. ``panel_line_start`` fans out to a port register in
each slice and to the sequencer in the north strip, and all five paths must
fit in the 3.5 ns.

Slice budgets
~~~~~~~~~~~~~

The slices are timed separately with the budgets below, which split the
block's time between the two levels. The delay in the slice constraints is
the time used at the top. Each level applies the full 0.3 ns uncertainty, so
the split holds 0.3 ns that flat timing does not need.
``scripts/flat_timing.tcl`` times both levels together, and the budgets are
rebudgeted once from its result.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Slice constraint in ``func``
     - Inside the slice
     - At the top
   * - ``line_start``
     - input 7.7 ns
     - 2.3 ns, pin to port register
     - 6.5 ns outside the block and 1.2 ns from the block pin
   * - ``drive[19:0]``, ``drive_valid``
     - output 7.7 ns
     - 2.3 ns, register to pin
     - 1.2 ns to the block pin and 6.5 ns outside the block
   * - Other inputs, registered at both ends
     - input 3.0 ns
     - 7.0 ns
     - 3.0 ns
   * - Other outputs, registered at both ends
     - output 3.0 ns
     - 7.0 ns
     - 3.0 ns
   * - ``rst_n``, from the reset register and its bypass
     - input 4.0 ns
     - 6.0 ns, recovery and removal
     - 4.0 ns
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 3.0 ns
     - 7.0 ns
     - 3.0 ns

In ``shift`` each slice port gets 10 ns at the top, a quarter of the 40 ns
period.

Forwarded clock
---------------

The block has no clock output. The chip forwards ``clk`` to the source drivers
beside the drive codes, and the 6.5 ns budgets of the panel ports hold only
when the forwarded clock leaves the chip in step with the block's registers.
You must match the delay from the chip's clock root to the forwarded clock pad
to the block's mean register insertion delay plus the delay of
``panel_drive`` from the block pin to its pad. The top's registers are padded
to the slices' insertion, which came to a mean of about 3.96 ns at the slow
corner on the slice's clock-tree views (previous slice size). The value at
each corner for the delivered block is given in the clock report that comes
with the hand-off views. The delay changes with the
corner, so build the match from clock buffers of the same kind rather than
from a fixed delay. The same match sets the timing of the panel strobes
launched against the forwarded clock.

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

Power feed
----------

The supply straps are horizontal TopMetal2 lines, 5 um wide at 100 um pitch
per net, with ``VSS`` 50 um from ``VDD``. There are 23 straps per net. Each
strap runs from the east to the west edge of the block and is a supply pin at
both ends. You must connect the chip grid to both ends of every strap, because
the IR budget assumes a feed from both sides. The block draws 100 mA or more
at 1.2 V (an estimate from typical SRAM energies), about half from each side.

The block's static drop limit of 2.5% per rail counts from the strap ends.
The drop of the chip grid up to those ends is outside the block's budget.

Where a TopMetal2 line of the chip grid wider than 5 um runs beside a strap
end for more than 50 um, keep the two 5 um apart (TM2.bR). The straps cover
only 10% of the block, while the kit asks for a global TopMetal2 density of
25 to 70% (TM2.c and TM2.d). The chip's TopMetal2 fill must make up the rest.
``VDD!`` and ``VDDARRAY!`` of each SRAM are on ``VDD``, so the block has one
supply and one ground.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Registers
     - Clock
   * - 2p+1, 2p (p = 0 to 3)
     - ``u_slice`` p, through its ``scan_in[1:0]`` and ``scan_out[1:0]``
     - ``clk``
   * - 9, 8
     - Top ``clk`` registers
     - ``clk``
   * - 10
     - Top ``pclk`` registers
     - ``pclk``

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
transparent while ``scan_en`` is 1. The SRAMs are outside the chains. The chain lengths
are reported by ``scripts/scan_shift.py`` on the stitched netlist. The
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
       ``scripts/clock_report.py``

The block is signed off only when ``signoff`` gives SIGNOFF PASS at both
levels and the project scripts pass. Until then, the open items and
their figures are listed in ``signoff/pending``.
