Fitted wire RC, port rebudget and routed ECO
============================================

Both levels were rebuilt from synthesis after four changes, each found in the
sign-off of run r9:

- The flow's layer RC (``flow/common/layer_rc.tcl``) is fitted to the
  sign-off extraction of the r9 layouts. The platform's values put 30%
  (slice) and 43% (top) less capacitance on the routed nets, and 60% less
  on Metal5, which is why both levels met setup at global route in r9 and
  missed it by 2.45 ns and 1.48 ns once extracted.
- The slice port budgets are the top's shares measured in flat timing of r9
  (``scripts/port_budget.tcl``) plus 0.2 ns, and the top's reset inputs
  count from their ports.
- Three RTL changes after the freeze at ``69b658b``: the slice's assertions
  start after its first reset (no netlist change; the top's gate-level runs
  stopped on them from every random start), ``update_busy`` crosses into
  ``pclk`` from a register of its own (``update_busy_held``), and the
  waveform SRAM's data register loads only on an access. The last two were
  found by sign-off's crossing check.
- A routed ECO at both levels (``flow/common/routed_eco.tcl``).

Fit of the layer RC
-------------------

``make -C flow layer-rc`` on the sign-off data of r9 (the SPEF of each corner
and the routed lengths per layer of each net):

.. code-block:: text

   fit_layer_rc: slow  Metal2         928020 um  0.2075 fF/um  1.1881 ohm/um
   fit_layer_rc: slow  Metal3        1403189 um  0.1912 fF/um  0.9744 ohm/um
   fit_layer_rc: slow  Metal4         706044 um  0.2189 fF/um  0.8994 ohm/um
   fit_layer_rc: slow  Metal5        1070754 um  0.2183 fF/um  0.8234 ohm/um
   fit_layer_rc: slow  TopMetal1      157201 um  0.1454 fF/um  0.1818 ohm/um
   fit_layer_rc: slow  signal average 0.2068 fF/um 1.4357 ohm/um; median error 11.1%

The platform's ``setRC.tcl`` has 0.169, 0.183, 0.166 and 0.086 fF/um on
Metal2 to Metal5 and nothing on TopMetal1.

Port budgets from flat timing
-----------------------------

``scripts/port_budget.tcl`` on the sign-off netlists and SPEF of r9, slow
corner (``build/scripts/port_budget/``):

.. code-block:: text

   port_budget: registered_inputs  worst share  3.788 ns at u_slice0/row_arm, budget with 0.2 ns margin 4.0 ns
   port_budget: registered_outputs worst share  1.457 ns at u_slice2/frame_early, budget with 0.2 ns margin 1.7 ns
   port_budget: reset              worst share  4.928 ns at u_slice0/rst_n, budget with 0.2 ns margin 5.2 ns
   port_budget: line_start         worst share  7.679 ns at u_slice3/line_start, budget with 0.2 ns margin 7.9 ns
   port_budget: panel_outputs      worst share  7.513 ns at u_slice2/drive[0], budget with 0.2 ns margin 7.8 ns

In shift mode the same run gave 4.78 ns for ``rst_n`` and 17.18 ns and
17.01 ns for ``line_start`` and the drive codes. The early sign-off of both
placed levels passes its ``sdc``, ``constrained`` and ``exceptions`` checks
with the new budgets.

Slice
-----

.. code-block:: text

   placed, ideal clocks:      setup -0.123 ns
   clock tree (slow):         flops 2.180 to 2.478 ns, spread 0.298 ns; SRAM pins 0.076 to 0.116 ns ahead
   global route, before repair: setup -1.905 ns, hold -0.328 ns slow, -0.285 ns fast
   global route, after repair:  setup -0.149 ns, hold +0.100 ns slow, -0.087 ns fast
   detailed route:            0 violations after the antenna round (50 minutes on 8 threads)
   routed, extracted:         setup +0.039 ns, hold -0.058 ns fast, 4 slew and 7 capacitance misses

The first global route after ``repair_design`` ended with 93 gcells one track
over at the west edge (GRT-0116): the incremental route runs no overflow
iterations. ``route_timing.tcl`` now routes the whole block again after each
repair, which takes 16 s.

Top
---

.. code-block:: text

   placed, ideal clocks:      setup -0.011 ns
   clock trunk:               built on the slice's clock-tree views, slice latency 2.110 ns (slow)
   global route:              0 overflow
   routed, extracted:         setup +0.273 ns, hold +0.043 ns fast, 0 slew and 2 capacitance misses

Routed ECO
----------

The ECO's extraction reproduced sign-off's figures on the r9 layouts exactly
(-2.451 ns slice, -1.483 ns top). Its first versions kept the untouched
wires and routed only the repaired nets again, and each failed:

- ``global_route -end_incremental`` on the top's 1,825 touched nets stopped
  with GRT-0232.
- ``detailed_route`` in a new session of the routed database stopped while
  reading wires to off-grid SRAM pins and ports (DRT-1010), whose access
  points it computes again; with those nets' wires destroyed too, its first
  pass counted 290,000 (top) to 430,000 (slice) violations.
- After a whole reroute, 67 of the top's nets broke the antenna rule, and
  the ``detailed_placement`` after their repair moved routed cells, so the
  next route stopped on open pins (DRT-0206).

The next version destroyed every signal wire after the repair, routed
globally with the level's layer settings, repaired antennas on the global
routes and routed in detail from the guides, as the flow does. That ran
clean, but ended worse than the flow's own route at both levels:

.. code-block:: text

   slice, flow's route:   setup +0.039 ns, hold -0.058 ns fast, 4 slew and 7 capacitance misses
   slice, ECO's route:    setup -0.876 ns (TNS -14.852), hold +0.019 ns fast, 15 slew and 8 capacitance misses
   top, flow's route:     setup +0.273 ns, hold +0.043 ns fast, 0 slew and 2 capacitance misses
   top, ECO's route:      setup -0.016 ns (one endpoint), hold +0.063 ns fast, 0 slew and 2 capacitance misses

So both levels keep the flow's routes, and the timing part of the ECO is
left off (``EPD_ECO_TIMING=1`` turns it on). The cause of the earlier
failures showed up at sign-off: the ECO's extraction (OpenRCX) re-encodes
every wire and drops the router's patch shapes. The slice's database lost
all 44,186 of them (counted by opcode in the wire encoding of ``5_route.odb``
and ``6_final.odb``), and sign-off's routing check counted 7,483 Metal2,
1,460 Metal3 and 508 Metal4 minimum-area faults. Every ECO route above ran
after that extraction, which most likely explains both the DRT-1010 stops
and the violation counts; this was not tried again on intact wires. The ECO
now writes its database before it extracts, and the slice's one antenna
fault, which the flow's antenna round left, stays for sign-off to report.

Sign-off
--------

Whole ``signoff run --record`` of each level, the slice with 8 cores and the
top with 12, one after the other:

.. code-block:: text

   SIGNOFF FAIL epd_slice (not signed off): 24 passed; failed: rtl, antenna, slack;
     open: electrical
   fail hold/func/fast_1p32V_m40C: -0.058295 ns, u_state_rmw/addr_q[2][3]$_DFF_P_/Q
     to u_state2/u_macro/A_ADDR[3]; 3 of 7806 endpoints miss
   fail nets: 1 nets break an antenna rule: u_drive_out/net14024 on Metal3 (ratio 267.33, at most 200.00)
   slew: 4 pins over; worst u_state2/u_macro/A_REN 0.9799 ns (at most 0.5952)
   capacitance: 7 pins over; worst g_lane[3].u_lane/finished_q$_DFF_P_/Q 332.3 fF (at most 300)

The slice's setup passes at +0.039 ns, and DRC (0 markers), LVS, routing,
grid, IR (0.079%), clocks (port skew 0.397 ns of 0.5, clock slew 131 ps),
gate-level runs, mutants (29 of 30, 20 of 20) and coverage pass. Its ``rtl``
step was killed for memory (Yosys at 25 GB while the run's other steps ran);
run alone on the same data (``--only rtl``) it passes in 797 s.

.. code-block:: text

   SIGNOFF OPEN epd_engine (not signed off): 27 passed; open: mutants, electrical, levels
   capacitance/func/slow_1p08V_125C: 29 pins over; worst slice_row_mask[108]$_DFFE_PN0P_/Q 392.5 fF (at most 300)
   mutants: 24 of 30 caught; the tool's proof steps exited with -9 (memory)

The top fails no check: setup +0.273 ns, hold +0.014 ns, DRC (0 markers),
LVS, routing, antennas, grid, IR (0.166%), crossings, structure, gate-level
runs, rtl and equivalence pass. Its three open items stand in
``signoff/pending``.

Project checks
--------------

``make -f scripts/checks.mk`` on the sign-off data of both levels:

.. code-block:: text

   flat_timing: func   slow  setup      -0.101       -0.404
   flat_timing: func   slow  setup  boundary in   worst    0.885 ns, panel_line_start -> u_slice3/u_strobe/line_q$_DFF_PN0_/D
   flat_timing: func   slow  setup  boundary out  worst    1.881 ns, u_slice2/u_drive_out/drive[17]$_DFF_PN0_/Q -> panel_drive[57]
   flat_timing: func   fast  hold       -0.090       -1.193
   flat_timing: func   fast  hold   boundary in   worst   -0.087 ns, slice_row_mask[120]$_DFFE_PN0P_/Q -> u_slice2/u_state_rmw/mask_q[20]$_DFFE_PP_/D
   flat_timing: shift  slow  setup  boundary in   worst    1.679 ns, rst_n -> u_slice2/u_drive_out/drive[5]$_DFF_PN0_/RESET_B
   clock_report: func   slow  clk   flops           13092    3.090    4.152    1.062
   clock_report: func   slow  clk   top.flops        3204    3.090    3.452    0.362
   clock_report: func   slow  clk   u_slice2.flops   2472    3.554    4.152    0.598
   hold_buffers: whole design 58161 of 2229185 um2, 2.61%
   utilization: epd_slice 53.7% against 52%; epd_engine 29.5% against 52%

The shift-mode reset paths into the slices, at -2.634 ns in r9, now leave
+1.679 ns: the top's reset inputs count from their ports. The spread of all
``clk`` flops grew from 0.696 ns to 1.062 ns. The top's trunk is balanced to
the slice's clock-tree views (2.11 ns), and the routed slices' registers
arrive 0.3 to 0.45 ns later, so the one boundary hold miss (-0.087 ns into
``u_slice2``, whose registers arrive 0.15 ns after the other slices') comes
from that offset. The TopMetal2 spacing, four-state reset and hold-buffer
checks pass.
