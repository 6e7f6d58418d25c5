Run r27: the slice ECO's clock wires, traced and copied from release 1.1 (trials)
=================================================================================

Run r27 looked for the cause of the two checks that keep release 1.2 open
(``clock_report`` and ``clock_compare``), mended the pin choice of
``clock_compare``, and tried three times to give the slice ECO release 1.1's
clock wires. None of the trials reached the end of the slice's repair stage,
so the flow, the layouts, the views and the sign-off figures stay those of
run r26 (runs/r26_eco_closure.rst). It ran on run r26's build, from the
shell, at 8 threads.

Cause
-----

Read by OpenSTA on the two slices' sign-off netlists and extractions (slow
corner, the slice alone, then flat in ``build/scripts_eco/clock_report``),
and on their DEFs:

* Every flop of ``u_slice1`` is later in the ECO than in release 1.1, by
  +0.082 to +0.418 ns, median +0.153 ns.
* The root net ``clk``, from the port at the north edge to the tree's first
  buffers 900 um south: release 1.1 1,428 um, 916 um of it straight down on
  TopMetal1. The whole route of the reset ECO made it 2,025 um, 1,780 um of
  it on Metal3 and Metal4; run r26's repair routed it again on Metal5 and TopMetal1, round by
  the slice's east edge. The port's load rose from 0.230 to 0.268 pF.
* Three branches are the late ones: the nets after ``clock_repeater13355``
  (``clock_repeater_net13354``: 1,111 um with 716 um of TopMetal1 in release
  1.1, 1,597 um with none, 306 um of Metal2, in the ECO; its flops +0.417
  ns), after ``clkbuf_6_44_0_clk_regs`` (+0.300 ns) and after
  ``clkbuf_6_47_0_clk_regs`` (+0.267 ns).

The clock tree's cells are release 1.1's (the sign-off freezes them); its
wires are not, since the reset ECO routes every net again. The slice ECO's
repair stage measures its flops at the slow corner: release 1.1 2.249 to
2.549 ns (0.300 ns, median 2.386 ns); run r26 2.363 to 2.766 ns (0.403 ns,
median 2.515 ns).

Tool and trials
---------------

``flow/epd_slice/eco_clock_wires.py`` (OpenROAD's Python) gives the clock
nets that the whole route lengthened (by 50 um and 10%) release 1.1's wires,
opcode for opcode, where their pins and cells are release 1.1's, and takes
the wire of every other net within spacing of a copied shape; a clock net so
found takes release 1.1's wire too where it can. It checks that each copy's
code equals the original's; with the copy of patch shapes left out, it
stopped on ``clk``. On run r26's route it copies 132 clock nets and takes the
wires of 1,235 other nets (1 clock, 1,234 signal). The trials ran it ahead of
the repair stage, whose first route then routes those nets; their hooks are
``runs/r27_clock_wires.patch``, which the flow does not apply.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Trial
     - Result (the repair stage's own extraction, slow corner, slice alone)
   * - 1
     - Cells checked on Metal1 and Metal2: 82 nets copied, 878 routed again.
       After the first route: flops 2.243 to 2.645 ns (0.402 ns), median
       2.388 ns. The nets after ``clock_repeater13345`` kept the ECO's wire
       (release 1.1's crossed three antenna diodes of the ECO), and their
       flops stayed 0.116 ns late. End of stage: setup +0.206 ns, hold fast
       +0.050 ns, 6 slew and 7 capacitance violators left, since the closing
       rounds repair no slew or capacitance; spread 0.401 ns. The run then
       stopped on the script file, which had changed while it ran.
   * - 2
     - Cells checked on Metal1 alone (the cells have no other layer): 132
       nets copied, 1,235 routed again. After the first route: flops 2.242
       to 2.570 ns (0.328 ns), median 2.390 ns, near release 1.1's. Before
       the first closing round: 2.243 to 2.679 ns (0.436 ns); a later
       detailed route had routed ``clknet_6_22_0_clk_regs`` again (0.155 to
       0.257 pF), and its flops were 0.229 ns late. The closing round's new
       slew and capacitance repair stopped with EST-0104 (no placement
       estimate before the buffer insertion).
   * - 3
     - As 2, and in each detailed route the copied nets held as special
       nets with their wires as special wires. The router first stopped on
       their guides (DRT-0218), which then went. The first route left 7
       violations from its 9th iteration to its 12th and last, and OpenROAD
       then stopped with signal 11 in
       ``drt::io::Writer::updateDbAccessPoints``. Stopped there.

So release 1.1's wires bring the slice's clock back to release 1.1's, but
the later routes of the repair stage rip up and route again wires beside
their violations, clock wires among them, and holding the clock nets as
special nets stops the router. Keeping the copied wires through the stage is
open: for example, copy again the nets that a route changed and route their
neighbours again, until none changes, or hold them another way.

``clock_compare``
-----------------

``clock_compare`` read each slice pin at the earliest load of the slice's
``clk`` net, which in run r26 was a diode at the far end of the net
(``input_diode_clk1/A``) and in release 1.1 ``clkbuf_regs_0_clk/A``.
``scripts/clock_report.tcl`` now lists every load (``slice_load``), and
``clock_compare`` reads both layouts at the load that release 1.1's table
names. On run r26's layouts (``make -f scripts/checks.mk clock_report
clock_compare`` with the ECO's settings): the slice pins +0.082 to +0.090 ns
at the slow corner and +0.069 to +0.071 ns at the fast one (read at the
diode: +0.069 to +0.077 and +0.058 to +0.060 ns); the arms unchanged,
+0.0095 ns (west) and +0.0125 ns (east). ``clock_report`` is unchanged: flops
of both levels 0.530 ns apart at the slow corner. Both checks still fail.
