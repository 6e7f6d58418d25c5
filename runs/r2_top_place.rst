Top, first placement
====================

The first placement of ``epd_engine`` (flow ``2de648f``) on the placed
slice's abstract, with ideal clocks and parasitics estimated from placement.

.. code-block:: text

                         placed      after setup repair
   setup WNS (ns)        -9.080      -0.058
   setup TNS (ns)        -5,022      -1.05
   failing endpoints      1,346      51

Every remaining failure ran from ``u_sequencer/row_count`` to the 400 mask
bits of ``u_rect_unit``, 30 to 35 cells deep, 13 of them fanout buffers: the
row was compared with both rectangles of the cycle and each hit spread over
all mask bits in one cycle. The rectangle unit also held about 25,000 of the
top's cells, from a merge that compared one rectangle with all others in
parallel.

Two RTL changes followed. The rectangle unit now merges and sorts through a
ring of 16 slots with two pair comparators (``8d1109b``), which cut it from
16,417 to 8,665 kit cells. A rerun on that RTL gave the same WNS of
-0.058 ns (TNS -0.891 ns, 36 endpoints) and 48.2% utilization by the
specification's definition, against 52%; the shortfall comes from the north
strip, whose height the 191 um overlay buffers set. Then each rectangle's row
hit was registered a cycle early (``883523f``), which took the path from 26 to
17 or 18 cells in a synthesis estimate.

.. image:: top_place_r3.png
   :width: 600
