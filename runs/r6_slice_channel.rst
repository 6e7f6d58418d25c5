Slice, taller north channel
===========================

The second back-end attempt on ``epd_slice`` (flow ``98480f2``, RTL
``97e67f8``, 6 threads), in a time box of about 90 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (um2)
     - Time
   * - North channel 120 um, outline at 52% (east column 189 um)
     - placement
     - -2.553 / -146.7
     - -0.702
     - 
     - 366,850
     - 3 min
   * - North channel 120 um, outline at 49% (east column 210.64 um)
     - placement
     - +0.130 / 0
     - -0.686
     - 
     - 366,124
     - 2 min
   * - Stock tree, global route without repair
     - global route
     - +0.428 / 0
     - -0.253
     - 0
     - 
     - 1.7 min
   * - SRAM clock pins moved ahead, repair after the tree
     - clock tree
     - +0.203 / 0
     - +0.050
     - 
     - 410,674
     - 0.7 min
   * - Same, global route with antenna repair
     - global route
     - -2.064 / -8.125
     - -0.375
     - 0
     - 
     - 7.4 min
   * - Same, detailed route
     - stopped after iteration 1
     - 
     - 
     - 
     - 
     - 30.5 min

At 80 um the north channel held 48,136 um2 of cells after the clock tree, 83%
of its rows, and global routing kept 38 horizontal overflows there. At 120 um
the same cells fill 55% of it and global routing ends with no overflow. Taking
the 40 um out of the east column at 52% pushed 532 ``frame_port`` cells into
the south channel and cost 2.5 ns of setup, so the outline is now derived at
49%, with a placed utilization of 57.0%.

Moving each SRAM ``A_CLK`` pin up its chain of balancing buffers changed its
arrival from 0.22 to 0.36 ns after the earliest flop to 0.01 to 0.12 ns
ahead of it at the slow corner. The flops still spread by 0.727 ns at the
slow corner and 0.577 ns at the fast one, against 0.4 ns, and insertion is
3.10 ns. The stock tree stays until the trunk down the east column is built.

Global routing with the SRAM pins moved read -2.064 ns, from an
``sg13g2_inv_1`` in ``u_state_rmw`` driving 0.368 pF, and the timing repair
placed after the antenna repair stopped with EST-0104, so it was taken out.
Detailed routing was started anyway to see the violations: 42,381 after
iteration 0 and 30,776 after iteration 1, mostly on Metal2 (16,079 shorts,
5,516 spacing) and 4,956 shorts on Metal5. It was stopped at the time box.
The next run repairs timing before the antenna repair and raises the Metal2
reserve, judged at global route, before another detailed route.
