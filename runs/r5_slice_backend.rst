Slice, clock tree and global route
==================================

The first back-end runs of ``epd_slice`` (flow ``6e963b8``, 6 threads), on the
RTL before the read-scheduling fix ``fa3447e``. The slice was stitched into
two chains of 1,139 and 1,140 flops (a serpentine of 30 um stripes, chain 0
in the northern half), and ``scan_en`` got a tree of 327 ``sg13g2_buf_4`` in
three levels. The scan shift check passed both chains on the clock-tree
netlist once it let delay cells through, each pattern emerging after exactly
its chain's length.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Clock tree, stock settings
     - detailed placement after the tree failed (DPL-0036, two cells in the
       north channel)
     - 1 min
   * - Wider legalization window (1000 x 400 um)
     - tree built; flop spread 0.863 ns, clock slew 0.695 ns before repair
     - 2.5 min
   * - ``repair_clock_nets`` at 200 um
     - spread 1.44 ns, insertion 3.84 ns; rejected
     - 2.5 min
   * - Own buffers on six nets with slow edges
     - setup +0.253 ns, hold +0.050 ns slow and +0.012 ns fast, 570 hold
       cells, 24,657 cells, 373,540 um2
     - 2.5 min
   * - Global route, shared layer adjustments
     - 17,577 overflows, 15,626 after 10 iterations; stopped
     - 8 min
   * - Metal2 0.4, TopMetal1 0
     - 1,022, 744, 911 overflows; stopped
     - 10 min
   * - Metal2 0.2, Metal3 0.3, Metal5 0, TopMetal1 0, with repair
     - 0 overflows after the first route, 83 after repair (GRT-0232); setup
       -1.362 ns before repair, +0.078 ns after
     - 91 min

At the slow corner the tree reached the flops between 2.034 and 2.896 ns, a
spread of 0.863 ns against the 0.4 ns limit, with 2.90 ns of insertion. The
SRAM clock pins arrived at 2.37 to 2.56 ns, 0.34 ns after the earliest flop,
where the plan wants them up to 0.2 ns ahead. The stock tree puts its branch
points over the macro column, which lengthens the branches to the channels,
and the SRAM pins stayed on the tool's macro tree.

The last 83 overflows lie in two places: 38 horizontal in the 80 um north
channel, which the frame bank's registers, their hold cells and the north
port registers fill to 65 to 95%, and 45 over the banks near their pin edges,
where only TopMetal1 crosses the macros. Repair inside global routing took
most of the 91 minutes (``repair_design`` 16 min, two incremental reroutes of
22 and 27 min, ``repair_timing`` 18 min).

The next run takes the north channel to about 120 um, routes globally without
the repair inside it, and builds the clock trunk down the east column with a
tap per channel and the SRAM pins on an earlier branch. Nothing was detail
routed, so there is no DRC count, GDS or sign-off run yet.
