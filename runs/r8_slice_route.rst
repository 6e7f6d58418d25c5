Slice, detailed route
=====================

These runs take ``epd_slice`` (RTL ``92ff4e1``) from its clock tree through
detailed routing. The first used the 49% outline of :doc:`r6_slice_channel`
with 10 threads, the second the 40% outline that it led to.

First route, 49% outline
------------------------

Timing was now repaired at global route ahead of the antenna repair, which
took slow setup from -0.987 to +0.062 ns and hold to +0.053 ns (slow) and
-0.027 ns (fast). The antenna diodes then cost 0.16 ns of setup. The detailed
router's first two passes ended with 41,898 and 30,197 violations:

.. code-block:: text

   Viol/Layer      Metal2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing     5658    171      0    704      0    393      0    190
   Short            14859   1186      0   2962      1   3824     28    103

Two causes were found. The TopMetal1 tracks stood 2.28 um apart, the
technology LEF's pitch, while a wire of 1.64 um needs 1.64 um of space, so
neighbouring tracks could not both be used (2,388 shorts, 1,281 spacing and
275 width faults on TopMetal1 after the first pass). The tracks are now 3.28
um apart at both levels. A global route of the same database with the new
tracks ended with 5 overflows against none.

The Metal2 faults did not fall between passes. A map of cell area in 40 um
bins after global route showed rows 80 to 90% full in the north channel, the
central channel and the upper half of the east column, and 30 to 50% in the
lower east column. Global placement at densities of 0.50 and 0.45 gave the
same placement as 0.60, because the rows were already fuller than either
target. The outline is therefore now derived at 40%, with a 150 um north
channel and a 240 um central channel (1,063.68 x 1,837.08 um against
1,024.32 x 1,765.26 um). The run was stopped in its third pass.

Second route, 40% outline
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold slow / fast (ns)
     - Overflow or violations
     - Time
   * - Global route, before repair
     - +0.115
     - -0.051 / -0.029
     - 0
     - 
   * - Global route, after repair and antennas
     - +0.025
     - +0.099 / +0.007
     - 0
     - 1:41
   * - Detailed route, passes 0 to 4
     - 
     - 
     - 28,261, 20,337, 19,118, 514, 273
     - 
   * - Detailed route, end of first routing
     - 
     - 
     - 0 after 27 passes
     - 
   * - Antenna round and second routing
     - 
     - 
     - 3,752, 1,300, 1,195, ... 34
     - 

The bins are now 50 to 70% full. Layer use at global route was Metal2 56.7%,
Metal3 49.8%, Metal4 34.7%, Metal5 9.4% and TopMetal1 29.6%. After the first
pass the faults were still mostly Metal2 shorts (14,885) and spacing (5,192),
but they fell away from the third pass on, and the route reached zero
violations. The last two faults took 22 passes of about a minute each.

.. image:: slice_route_r8.png
   :width: 300
   :alt: Routed slice: four banks on the west side, logic in the north and central channels and the east column
