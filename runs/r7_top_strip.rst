Top, taller north strip
=======================

The top's global route overflowed by 28,014 in the run recorded in
:doc:`r4_top_backend`, because the slices obstruct every routing layer and the
257 um strip above them had about 950 horizontal tracks after the routing
reserve, against 1,329 nets across its busiest vertical cut. These runs raise
the strip to 450 um (``EPD_NORTH_STRIP_UM``), on RTL ``92ff4e1`` with 4
threads. The first three used the slice of 1,024.32 x 1,765.26 um, the last
the slice of 1,063.68 x 1,837.08 um that followed from :doc:`r8_slice_route`.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Place density
     - Top flops, slow (ns)
     - Overflow
     - Global route
     - Setup / hold after repair (ns)
   * - A
     - placed, latency 0.50 ns
     - 0.65
     - 3.536 to 3.784
     - 0
     - 3:01
     - +0.039 / +0.076
   * - B
     - placed, latency 0.50 ns
     - 0.50
     - 
     - 0
     - 
     - 
   * - C
     - clock tree, latency 2.78 ns
     - 0.65
     - 3.806 to 4.053
     - 0
     - 3:51
     - 
   * - E
     - clock tree, latency 2.86 ns
     - 0.65
     - 3.907 to 4.228
     - 0
     - 2:52
     - +0.002 / +0.081

At 450 um the placed logic occupies about 1,600 um of the strip's length and
its full height, and the global router ends without overflow after 4 extra
iterations. Layer use in run E:

.. code-block:: text

   Metal2          384207         62146           16.18%             0 /  0 /  0
   Metal3          502254        127933           25.47%             0 /  0 /  0
   Metal4          513961         21846            4.25%             0 /  0 /  0
   Metal5          650420        108991           16.76%             0 /  0 /  0

Run B spread the logic further (global-route wire 3.11 m against 2.92 m in
run A) and gained nothing, so the density stays at 0.65.

Runs A and B used the placed slice's views, whose clock latency of 0.50 ns is
that of an ideal clock. Balanced to it, the top's registers came out 2.6 ns
ahead of the routed slice's own, so the top is now implemented on views
written from the slice's clock-tree database (``make -C flow
slice-abstract-cts``). In run E the trunk brings the slice clock pins in at
1.212 to 1.377 ns and pads the top's registers to the slice pin plus 2.86 ns.
Run C was stopped in its first detailed-routing pass when the slice outline
changed.

On the wider slice, global placement stopped twice with GPL-0307 (divergence
in the fenced edge regions) at step coefficients of 1.05 and 1.03. A
coefficient of 1.01 converged after 1,950 iterations with a wire estimate of
1.417e6 (density 0.70 at 1.05 also converged, at 1.481e6), and the flow now
sets ``MAX_PLACE_STEP_COEF = 1.01``. The clock stage then stopped with
FLW-0966, because the tree builder had put a delay buffer ahead of
``apb_pclk_regs``. The stage now follows such buffers.

The placed top of run E has 25,683 cells of 470,035 um2, with setup WNS
-0.036 ns at the slow corner on placement parasitics (27 cells from
``u_sequencer/mask_restart`` to ``u_rect_unit/mask[61]``), and a utilization
of 25.3% by the plan's definition.

.. image:: top_route_r7.png
   :width: 600
   :alt: Routed top of run E: four slices along the south edge and the top logic in the 450 um strip
