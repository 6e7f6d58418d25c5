Run r13: flat timing and the clock across both levels
=====================================================

``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` link the routed
top (run r13, final stage with the fixed ECO) with four copies of the routed
slice netlist and read each level's sign-off SPEF, one session per mode and
corner (``make -f scripts/checks.mk flat_timing clock_report``).

Flat timing
-----------

.. code-block:: text

   flat_timing: mode   corner check    WNS (ns)     TNS (ns)
   flat_timing: func   slow  setup      -0.165       -4.205
   flat_timing: func   slow  setup  boundary in   worst    0.896 ns, clk_rst_held_n$_DFF_P_/Q -> u_slice2/u_drive_out/drive[4]$_DFF_PN0_/RESET_B
   flat_timing: func   slow  setup  boundary out  worst    2.087 ns, u_slice2/u_drive_out/drive[17]$_DFF_PN0_/Q -> panel_drive[57]
   flat_timing: func   slow  hold        0.144        0.000
   flat_timing: func   fast  hold       -0.030       -0.256
   flat_timing: func   fast  hold   boundary in   worst    0.103 ns, scan_in[5] -> u_slice2/u_state_rmw/din_q[0][63]$_DFF_P_/SCD
   flat_timing: func   fast  hold   boundary out  worst    0.229 ns, u_slice3/u_frame_port/fill_busy$_DFFE_PN0P_/Q -> fill_busy_received[3]$_DFF_PN0_/D
   flat_timing: shift  slow  setup       1.447        0.000
   flat_timing: shift  fast  hold       -0.030       -0.256

Every boundary path meets in both modes. The hold miss of r10 into
``u_slice2`` (-0.087 ns from ``slice_row_mask[120]``) is gone: the row-mask
registers now sit over their slices and the trunk reaches the four slice
clock pins within 0.027 ns at placement. The setup and hold misses lie inside
the levels, where the flat clock arrivals differ from the ones each level
was signed off with (the slice on an ideal clock port, the top on the
slice's Liberty latency). Their paths were not read in this run.

Clock report
------------

Arrivals at the slow and fast corners in ``func`` mode; ``shift`` gives the
same figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Slow min (ns)
     - Slow max (ns)
     - Slow spread (ns)
     - Fast spread (ns)
   * - All ``clk`` flops
     - 3.336
     - 4.064
     - 0.728
     - 0.538
   * - All ``clk`` sinks with SRAM pins
     - 3.264
     - 4.064
     - 0.800
     - 0.538
   * - Top flops
     - 3.557
     - 3.962
     - 0.406
     - 0.197
   * - Top overlay buffers
     - 3.718
     - 3.738
     - 0.020
     - 0.009
   * - Top waveform table
     - 3.946
     - 3.946
     - 0
     - 0
   * - ``u_slice0`` flops
     - 3.336
     - 3.953
     - 0.617
     - 0.388
   * - ``u_slice2`` flops
     - 3.447
     - 4.064
     - 0.617
     - 0.388
   * - A slice's state banks
     - 
     - 
     - 0.043
     - 0.016
   * - A slice's SRAM pins against its earliest flop
     - 
     - 
     - 0.072 ahead
     - 0.045 ahead

Insertion is 4.064 ns at most (limit 5.1 ns). The spread across both levels
went from 1.062 ns (r10) to 0.800 ns at the slow corner with the SRAM pins,
still over 0.7 ns. Three causes remain, none of them repaired: the slice's own
spread of 0.617 ns (its south-strip leaf, :doc:`r13_slice_closure`),
``u_slice2`` arriving 0.11 ns after ``u_slice0`` once routed, where the
trunk's placement estimate put them within 0.027 ns, and the waveform
table's clock pin 0.23 ns after the overlay buffers'.

Hold buffers and utilization
----------------------------

.. code-block:: text

   hold_buffers: epd_slice 844 hold cells, 13755 of 420520 um2, 3.27% (limit 10%)
   hold_buffers: epd_engine 227 hold cells, 3707 of 542535 um2, 0.68% (limit 10%)
   hold_buffers: whole design 58727 of 2224614 um2, 2.64%
   utilization: epd_slice 53.8% against 52%
   utilization: epd_engine 47.7% against 52%

``scripts/exceptions.tcl`` passes on the routed top: no path between two
``clk`` registers lies under an exception.
