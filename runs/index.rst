Runs
====

Each row is one run of the flow or of a check that decided something. WNS and
TNS are setup figures at the slow corner, hold is the worst hold slack before
hold repair unless the stage says otherwise, and area is the standard-cell
area. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL and flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lanes`
     - epd_slice
     - ``ac00119``
     - synthesis, LANES 5 and 10
     - 
     - 
     - 
     - 
     - 
     - 199,903 / 237,501
   * - :doc:`r1_slice_place`
     - epd_slice
     - ``bbf9e32``
     - detailed placement
     - -0.452
     - -5.443
     - -0.738
     - 
     - 
     - 361,628
   * - :doc:`r2_top_place`
     - epd_engine
     - ``2de648f``
     - placement and setup repair
     - -0.058
     - -1.05
     - -0.594
     - 
     - 
     - 
   * - :doc:`r2_top_place` (again)
     - epd_engine
     - ``8d1109b``
     - placement and setup repair
     - -0.058
     - -0.891
     - -0.607
     - 
     - 
     - 

.. toctree::
   :hidden:

   lanes
   r1_slice_place
   r2_top_place
