Partial-update engine
=====================

The partial-update engine ``epd_engine`` drives a 400 x 300 four-gray e-paper
panel from a host image stream and a list of dirty rectangles. It is built in
IHP SG13G2 at 100 MHz, with four placements of the hardened slice
``epd_slice`` and 19 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   slice_boundary
   integration
   floorplan_top
   flow
   verification
   vectors
   checks
   design_review
   release
