First sign-off of both levels
=============================

Both levels were taken to GDS from RTL ``92ff4e1``: the slice with flow
``f6fefc0`` (its antenna ECO included) and the top with flow ``9d110fc``. Each
then had a whole ``signoff run`` with ``--record``, the slice first with 10
cores and the top with 8, partly at the same time. The project's checks and
flat timing ran on the sign-off netlists and parasitics.

Slice
-----

.. code-block:: text

   SIGNOFF FAIL epd_slice (not signed off): 23 passed; failed: gatesim, rtl,
   structure, slack, electrical

DRC (0 markers), LVS, routing (0 violations), antennas, the grid, IR drop
(0.115%, 1.384 mV), clocks (port skew 0.272 ns of 0.5, clock slew 113 ps),
crossings, mutants (29 of 30 and 20 of 20) and coverage (98.9% of lines,
98.1% of branches) pass. The misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.4514 ns (at least 0),
     u_state_rmw/cap_data_q[2][36]$_DFF_P_/Q to g_lane[6].u_lane/code_q[0]$_DFF_P_/D;
     26 of 7806 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 67 pins over;
     worst u_state_rmw/cap_data_q[2][23]$_DFF_P_/Q 410 fF (at most 300)
   fail hold/func/fast_1p32V_m40C: -0.009652 ns,
     u_state_rmw/din_q[0][139]$_DFF_P_/Q to u_state2/u_macro/A_DIN[19]
   fail synth/test=registers,pclk_ns=40: fails from seed1, seed2:
     COUNTS reset: read 014 = 000022e5, expected 00000000

At global route the slice had +0.025 ns of setup. The capture registers of
``u_state_rmw`` each feed all ten lanes, and after routing their nets carry
up to 410 fF, which no repair after global routing has seen. The next step is
a timing and electrical repair in the ECO stage on the routed database.

The gate-level miss was a design fault. After resets of both domains that end
together, the ``pclk`` copy of the ``clk`` reset flag can stay low, so the
``COUNTS`` bases, which have no reset, kept their power-up values (review row
20). The fix (``69b658b``) passed the slice's gate-level runs, 24 of 24, with
the top as RTL. ``structure`` failed on the slice's unread ``scan_mode``,
which is now listed, and passes again on its own. ``rtl`` stopped because its
read step was killed for memory while the top's run was going. Run alone on an
idle machine (``--only rtl``) it passes.

Top
---

.. code-block:: text

   SIGNOFF FAIL epd_engine (not signed off): 21 passed; failed: mutants, gatesim,
   structure, crossings, grid, ir, slack, electrical, levels

DRC (0 markers, 3,938 s with the extra rules), LVS, routing, antennas,
placement, macros, clocks (port skew 0.159 ns), the constraints checks,
equivalence, the RTL check, coverage (99.3% and 98.6%) and power (135 mW on
the workload) pass. The misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.483 ns (at least 0),
     u_sequencer/mask_restart$_DFF_PN0_/Q to u_rect_unit/mask[392]$_DFFE_PN0P_/D;
     787 of 9051 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -0.36021 ns, rst_n to
     slice_row_mask[291]$_DFFE_PN0P_/RESET_B; 45 of 2780 endpoints miss
   fail pins: 156 supply pins are on no net of their kind:
     clk_trunk_root_buffer/VDD, ...
   error run: the current of clk_trunk_root_buffer, ... cannot be counted,
     since their supply pins are on no supply net
   fail all: 80 % (at least 85), 24 of 30 caught

The setup miss grew from +0.002 ns at global route to -1.483 ns after
extraction, on the 27-cell paths into the rectangle masks and on the
``slice_row_mask`` registers, whose nets to the slices carry up to 449 fF.
The trunk cells were created in the clock stage and marked ``dont_touch``
before any ``global_connect``, which skips such cells (ODB-0383 on the
clock-tree database), so they never reached the supply nets. The clock stage
now ties them first. The mutant check lost its proof steps to the
memory limit again, as in earlier runs. The gate-level runs stop on the
slice assertion ``a_no_read_write`` at the first clock edge from every start,
because the slice reset comes from an unreset register that has not yet taken
``rst_n``.

Flat timing and clocks
----------------------

``scripts/flat_timing.tcl`` read both sign-off netlists and the slice's SPEF
once for each instance:

.. code-block:: text

   flat_timing: func   slow  setup      -2.558     -749.361
   flat_timing: func   slow  setup  boundary in   worst    0.181 ns
   flat_timing: func   slow  setup  boundary out  worst    0.691 ns
   flat_timing: func   fast  hold       -0.043       -0.810
   flat_timing: func   fast  hold   boundary in   worst    0.082 ns
   flat_timing: func   fast  hold   boundary out  worst    0.130 ns

Every path between the levels meets setup and hold; the misses are inside the
levels. ``scripts/clock_report.tcl`` gives these arrivals of ``clk`` (ns):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner
     - Spread
     - Fast corner
     - Spread
   * - All flops of both levels
     - 3.615 to 4.311
     - 0.696
     - 1.644 to 2.003
     - 0.359
   * - Flops and SRAM pins
     - 3.419 to 4.311
     - 0.892
     - 1.585 to 2.003
     - 0.418
   * - Top flops
     - 3.723 to 4.124
     - 0.401
     - 1.644 to 1.818
     - 0.174
   * - Flops of one slice (``u_slice0``)
     - 3.621 to 4.131
     - 0.511
     - 1.670 to 1.923
     - 0.253

The slice's SRAM pins lead its earliest flop by 0.196 ns (slow) and 0.083 ns
(fast). Routing widened the slice's flop spread from 0.376 to 0.511 ns at the
slow corner, and the slices' own latency of 2.78 ns against the 2.86 ns of
their clock-tree views put them up to 0.2 ns apart from the top's flops.
The ``pclk`` flops spread by 0.294 ns. The first runs of both scripts failed on their own
scripts: the parasitic annotation report was read into a variable that stayed
empty, and unread outputs (2,450 ``Q_N`` pins and the dummy clock loads) were
counted as nets without parasitics. The check now counts only drivers with
loads and fails on a run without SPEF (28,245 nets).

Not run or not finished
-----------------------

The slice ports were not rebudgeted from these figures, no post-route timing
repair was made at either level, and neither level has been rebuilt from the
frozen RTL.
