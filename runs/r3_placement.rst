Both levels after the path fixes
================================

CI's flow (``make flow-placed early``) in a clean clone at ``7e94c6d``, with
the lane, frame-port and row-hit paths shortened and the read scheduling
fixed. It took 7 minutes on 6 threads, both early sign-off runs ended PARTIAL
with nothing failing, and the floorplan checks passed at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (without buffers)
     - Setup WNS before, after (ns)
     - Utilization
   * - epd_slice
     - 21,357 (19,760)
     - -0.452, +0.241
     - 59.5%
   * - epd_engine
     - 20,964 (19,099)
     - -0.058, -0.091
     - 46.6% by the specification's definition

The slice's worst path is still the lane lookup, 24 cells from the bank
select of the captured word to the code register:

.. code-block:: text

   0.241   24  u_state_rmw/cap_bank_q[1] -> g_lane[3].u_lane/code_q[0]
   0.333   23  u_state_rmw/cap_data_q[2][48] -> g_lane[8].u_lane/code_q[1]

At the top every path under 0.1 ns lies in the rectangle unit: the merge's
comparisons, the column decode they feed (up to 35 cells from the sorted
head's key) and the start's fanout into the 16 slots. Since setup loses about
0.6 ns at global routing, those paths are being pipelined in the RTL next; the
slice's lane path is left to timing repair after the clock tree.

.. image:: top_place_r5.png
   :width: 600
