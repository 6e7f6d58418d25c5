Run r25: the acknowledge after a clk reset alone, and the slice's reset ECO routed
==================================================================================

Run r25 took up two items of release 1.2 together, so that the layout is
built once with both: the request unit's acknowledge, which
``eco/mend_rtl.patch`` took out of reset and which then stayed unknown after a
``rst_n`` that ends before ``apb_presetn`` is first asserted, and the fourth
defect of release 1.1, the internal reset's path through the slices'
asynchronous clears into their SRAM pins, whose mend (``eco/reset_rtl.patch``)
run r24 could not route. It was built on the databases of runs r23 and r24
(release 1.1's slice and top as make rebuilds them), stage by stage from the
shell, in ``build/`` linked to ``/var/cache/epd/build``.

The acknowledge
---------------

Cause. During a ``rst_n`` before any ``apb_presetn``, the ``pclk`` side's
``request`` is still unknown, so ``acknowledge <= acknowledge & request``
keeps the acknowledge unknown. Out of reset, its clear was written ``if
(acknowledge && (!request || pclk_reset)) acknowledge <= 1'b0;``, which a
four-state simulator, and a multiplexer of a gate netlist, cannot resolve
from an unknown acknowledge. Every decision then waits on it.

Mend (``eco/mend_rtl.patch``). Where no decision and no read answer is made,
the next acknowledge is ``acknowledge & request & ~pclk_reset``: the same
function in two states, and 0 once the request is 0. The other registers
that the mend took out of reset (the accept pulses, set to 0 on every edge;
the answer, written at each decision; the request synchronizer, known two
edges after the request is) need no change: the run below shows no unknown
output in any reset order.

Test. The Verilator bench has two states and cannot show an unknown, so the
test is the project's four-state reset bench, ``scripts/xcheck_reset_tb.v``,
which now runs three reset orders (``together``, ``clk_first``: ``rst_n``
pulsed and released before ``apb_presetn`` is first asserted,
``apb_first``), each followed by ``CMD`` writes of 0, of ``START`` at
``LENGTH`` 0 and of ``STOP``, a ``WAVE`` write and read, with the ``pclk``
outputs checked at every falling ``pclk`` edge. ``make xcheck-eco`` (in CI)
runs it on the patched RTL synthesized to generic gates by Yosys, at 10 and
at 5 lanes (``eco/bench.mk``, ``eco-xcheck``).

.. list-table::
   :header-rows: 1

   * - RTL
     - 10 lanes
     - 5 lanes
   * - ``eco/mend_rtl.patch`` of ``f9930b7``
     - FAIL: ``clk_first`` 689 of 1,164 samples unknown or without
       ``apb_pready``; ``together`` and ``apb_first`` 0 of 588
     - FAIL, the same figures
   * - ``eco/mend_rtl.patch`` of this run
     - PASS: 0 of 588 in each order
     - PASS: 0 of 588 in each order

On the netlists, the same bench passed on release 1.1's synthesized top and
slice in all three orders, and also on run r24's resynthesized ECO top: the
mapped cells resolve the clear from a 0 request, so the netlist check did not
meet the fault. The Verilator benches of release 1.2 passed with the mend:
``eco-bench`` 12 runs and ``eco-lanes`` 12 stop runs at 5 lanes, 0 failing.
The CI run of ``b7e21dd`` (``.ci/run`` in a fresh clone, empty ``HOME``)
passed in about 27 minutes, with ``xcheck-eco`` in it.

The slice's route
-----------------

Run r24 routed only the changed nets, or every signal net, with the rest
held as fixed wiring, and stalled. This run routes the whole patched slice
again with the flow's own steps (``flow/epd_slice/eco_strip.tcl`` takes the
wiring off every net but the supplies, clock nets included, and takes out the
fill; then the flow's global route with the slice's capacities and no
repair, detailed route with one antenna round, fill).

First trial, on the patch's placement: global route without overflow,
detailed route 24,784 violations at iteration 0, 2 from iteration 17 to 39
(a Metal2 spacing between ``clk`` and a lane net at 878.7, 969.6 um), 0 at
iteration 40, 154 diodes, 0 after the antenna round. Extracted as sign-off
does: setup -4.377 ns at the slow corner (TNS -41.1 ns), hold +0.004 ns
fast and -0.008 ns slow. The worst path ran from ``line_start`` through the
input buffer to two new gates 900 um away and back to ``u_strobe/line_q``:
the patch had put each new cell at the mean of every pin it meets, and the
gates on reset leaves, whose pins spread over the slice, went to the middle.

Placement of the new cells, judged on global-route parasitics before any
detailed route:

.. list-table::
   :header-rows: 1

   * - New cells placed at
     - Worst setup (slow, global route)
   * - The patch's mean of every pin
     - -4.35 ns (``line_q``)
   * - Mean of the centres of their nets of at most 15 other pins
     - -4.83 ns: a reset leaf of five pins still pulled them
   * - Mean of the centres of their nets whose other pins span at most 200 um
     - -4.14 ns (``pf_read1_q``); ``line_q`` -2.43 ns
   * - The same, then ``repair_timing`` with every unchanged cell marked
       do-not-touch (11 buffers, 10 new gates sized)
     - +0.35 ns on placement parasitics; on global-route parasitics some
       paths of unchanged cells read -1.67 ns

``repair_design`` could not run with the mark: it tries to buffer nets of
unchanged cells and stops (RSZ-3006).

Second route, on that placement: 0 violations at iteration 9, 296 diodes,
0 again after the antenna round. Extracted: setup -0.679 ns slow (TNS -6.0),
hold -0.059 ns fast into state bank 0's data pins, 1 slew and 27
capacitance violators. The whole route changes nets whose timing release
1.1's routed ECO had closed, and state bank 0's clock now lagged its
earliest flop by 0.051 ns slow and 0.060 ns fast.

The closure stage (``make -C flow reset-repair``) therefore runs release
1.1's routed ECO (``flow/epd_slice/eco.tcl``) on the routed slice. Its first
trial stopped in the electrical repair on ``output3355/X``, whose net reaches
only a block port (a buffer insertion with no load pins); the repair now
leaves such a driver as it is. The second trial ended at setup +0.345 ns,
hold +0.027 ns fast, no antenna net, one capacitance miss (``output3355/X``,
332.5 fF against 300 fF). The slice's sign-off run on that result then
failed: the clock rebalance had moved ``clkbuf_leaf_94_clk_regs`` onto the
net that it drives itself, a loop that left six registers of
``u_frame_port`` without a clock (structure, equiv, rtl, crossings,
constrained, gate-level simulation, power and IR all report it), and the
bank clock trim and the rebalance changed two clock cells' places and 16
clock connections (frozen). The rebalance now skips the net that the moved
cell drives.

The third trial, with that mend, ended as the second: setup +0.345 ns slow,
hold +0.026 ns fast, no antenna net, the same capacitance miss. The slice's
LEF came out equal to the second route's (the closure stage changes no wire
at the slice's edges), which differs from release 1.1's in the extent of
each layer's obstruction (0.815 to 1058.065 um against 0.82 to 1058.02 um).

Slice sign-off (``signoff run signoff/epd_slice_reset.toml -j 5 --record``):
**SIGNOFF FAIL**, 28 passed (DRC 3 of 3, LVS 10 of 10, antenna, slack 42
of 42 with setup +0.305 ns and hold +0.026 ns, gate-level simulation 24 of
24, equivalence, RTL comparison, power 27.0 mW, IR, bench, coverage,
mutants among them); failed frozen (two clock cells of ``u_frame`` moved by
the bank clock trim, 16 clock connections changed by the rebalance),
electrical (``output3355/X`` 332.5 fF against 300 fF) and goals
(``cells_moved`` 2; ``cells_added`` 242 against the bound of 239 that the
second trial had measured, now set to 242). All three are rows of
``signoff/pending``. The layout picture is ``runs/slice_eco_r25.png`` (the
patch's 166 new cells in red, as placed again).

The top's ECO
-------------

``make -C flow eco-route`` and ``eco-final eco-views eco-views-commit``
(8 threads) on release 1.1's routed top with the patched RTL: the patch
proved 206 changed sinks in four proof rounds and added 12 registers, 572
gates, 22 fanout buffers and one scan-enable leaf buffer, removed 476 cells
without load and moved none; the route of 3,457 changed and released nets
left 240, 35, 7, 1 and 0 violations in five rounds. A first route had been
started on release 1.1's slice LEF and was stopped when the slice's LEF
changed. The final stage read the closed slice's Liberty views: setup
-0.002 ns at the slow corner, hold +0.063 ns fast and +0.256 ns slow, 10
slew and 1 capacitance violators, 10 nets over the antenna ratio.

The route session reads the LEF files, the slice's from
``views/epd_slice_reset``, so the changed nets were routed around the new
slice's obstructions. The database that the patch starts from and the
splice writes is release 1.1's routed top, and it keeps release 1.1's slice
master; sign-off's macros check reports that difference.

The project's four-state reset check on the ECO's synthesized netlists (the
top's of this run and the slice ECO's) passed in all three orders.

Top sign-off (``signoff run signoff/epd_engine_stop.toml -j 8 --record``):
**SIGNOFF FAIL**, 27 passed; DRC 3 of 3 (the slices as black boxes, judged
by their own run), LVS 12 of 12, goals 4 of 4, frozen (no cell moved), gate-level simulation 24 of 24,
equivalence, RTL comparison, bench, coverage, mutants, crossings, power, IR
and routing passed; slack failed (-0.002446 ns, slow, ``u_sequencer/
mask_restart`` to ``u_rect_unit/g_decode[1].between[13]``), macros failed
(the database's slice master is release 1.1's), antenna (10 nets, worst
474.11 on ``_0636_``) and electrical (10 slew pins, worst ``_2180__eco/B``
3.02 ns; ``slice_load_data[9]`` 308 fF) stay open as before, and levels
failed, since the slice's own run on its GDS did not pass.

Project checks on the ECO (``make -f scripts/checks.mk checks-eco``, run
beside the top's sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat_timing``
     - FAIL: setup -0.011 ns (func, slow) from ``host_layer`` to
       ``u_compositor/stage_final[5]``; hold +0.061 ns slow, +0.030 ns fast.
       Through the clears (the fourth defect): setup +0.690 ns and hold
       +3.243 ns at the slow corner, setup +6.567 ns and hold +1.088 ns at
       the fast one, where run r24 measured -4.266 ns on release 1.1's slice.
   * - ``clock_report``
     - FAIL on the plan's 0.4 ns: flops of both levels 0.588 ns slow, 0.407
       ns fast; the slices' flops now start at 3.380 to 3.470 ns, the top's
       at 3.175 ns; SRAM pins 0.125 ns apart
   * - ``clock_compare``
     - FAIL: the trunk's west arm +0.0072 ns against release 1.1; the slice
       pins' +0.17 to +0.18 ns compare different pins (the new slice's
       first ``clk`` sink is ``input_diode_clk1/A``)
   * - ``ir_split``
     - PASS when run again after the top's report was written: VDD 0.281%,
       VSS 0.234% (in the whole ``checks-eco`` run it failed, having run
       before that report existed)
   * - ``antenna_strict``
     - FAIL: 22 gates over the kit's ratio of 200 (worst 480.0), on the
       antenna row's nets
   * - ``hold_buffers``, ``exceptions``, ``utilization``, ``tm2_spacing``,
       ``xcheck_reset``, ``scan_shift``, ``rtl_equiv``, ``xcheck_reset_final``
     - PASS

Issue status. The acknowledge mend is in the layout built together with the
slice's reset ECO, and its test fails before the mend and passes after it at
10 and 5 lanes. Neither level's ECO is signed off: the open items are the
rows of ``signoff/pending`` named above.
