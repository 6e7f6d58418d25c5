Slice, first placement
======================

The first full-size placement of ``epd_slice`` (RTL ``ac00119``, flow
``bbf9e32``, 6 threads, about 3 minutes) with scan flops, the clock gates of
the waveform copy, 5% derates and 0.3 ns of setup uncertainty, with ideal
clocks.

.. code-block:: text

   setup WNS -0.452 ns, TNS -5.443 ns, 27 failing endpoints
   hold WNS -0.738 ns
     -0.452   25  u_state_rmw/cap_bank_q[0] -> g_lane[6].u_lane/code_q[1]
     -0.435   26  u_frame_port/lane_first_q -> u_frame_port/bank_addr[2]
     -0.293   30  u_frame_port/lane_first_q -> u_frame_port/pf_addr_q[9]

Two paths were too deep for a cycle. In the lane, the waveform lookup
subtracted one from the phase and chose among 16 entries before it chose the
code by gray and target. In the frame port, the word and bit offset of the
next step and a 128-bit shift were computed in the same cycle. The hold misses
are the SRAM input hold, which is repaired after the clock tree.

The fix went into the RTL (``883523f``): the lane chooses each entry's code
by gray and target first and indexes the phase directly, and the frame port
registers its next bit position and word a cycle ahead. A synthesis estimate
put both paths 0.6 to 1.2 ns shorter. The ports behave the same cycle for
cycle, which a random comparison of old and new RTL and the twelve bench runs
showed.

Cell area grew from about 305,000 um2 after synthesis and scan replacement to
361,628 um2 after placement repair. The outline is derived for 52%, so the
placed utilization is 61.7%, inside the floorplan check's band of 47 to 62%.

.. image:: slice_place_r1.png
   :width: 300
