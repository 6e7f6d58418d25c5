Run r13: the slice closed by a routed ECO
=========================================

Run r10 left the slice with 3 hold misses into SRAM address pins, 4 slew
and 7 capacitance misses and one antenna net. Two runs (r11 and r12) moved
fixes ahead of routing and both ended worse at global route, so run r13
keeps r10's placement, clock tree and routes (flow ``cc6e633`` before the
ECO stage, RTL ``065da8d``) and repairs the routed database with an ECO that
keeps every untouched wire. The slice was rebuilt from synthesis at 8
threads and reproduced r10 exactly up to the ECO (setup +0.039 ns, hold
-0.058 ns fast, 4 slew and 7 capacitance misses as extracted).

Causes
------

Hold into ``u_state2``
   The three misses run from ``u_state_rmw/addr_q[2]`` into ``A_ADDR`` of
   ``u_state2``. At the fast corner the bank's clock pin arrives 0.048 ns
   after the launching flop, where the clock tree placed it 0.05 to 0.15 ns
   ahead, and the bank's hold time is 0.30 ns. The repair at global route
   met its 0.05 ns margin on its own routes, then legalization and the whole
   second global route, which clears GRT-0116, moved the wires it was sized
   for (-0.087 ns at the fast corner after the second route, on lane flops),
   and detailed routing moved them again.

Slew at ``u_state2`` ``A_REN`` and ``A_WEN``
   Both pins face the south strip and are driven from buffers in the middle
   channel, 700 um away. The repair's wire buffers cannot stand over a bank,
   so legalization put them back at the driver's end, and the whole wire of
   412 fF over the banks gave 0.98 ns at the pin against 0.595 ns.

Capacitance
   Seven nets between 300 and 332 fF: the fitted layer RC leaves a median
   error of 11% per net, and the repair's margin was 15%.

Antenna
   ``u_drive_out/net14024`` on Metal3, ratio 267 against 200, after the flow's
   one antenna round.

Clock spread
   The slice's flops spread 0.626 ns at the slow corner on sign-off
   parasitics. Most flops lie within 0.34 ns. The latest seven, in the south
   strip at x = 476 to 519 um, hang on ``clkbuf_leaf_293`` behind
   ``clkbuf_6_24_0`` in the middle channel, whose 487 fF net crosses the banks
   to the south strip and reaches the leaf with a delay of 0.59 ns.

Attempts before routing
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after repair at global route (slow)
     - Hold after repair (slow / fast)
   * - r10, r13
     - none
     - -0.159 ns
     - +0.100 / -0.087 ns
   * - r11
     - 29 bank inputs buffered beside their pins, 0.15 ns more hold margin
       into the banks, capacitance and slew margins 25%, clock repeaters
       below 0.12 ns, antenna ratio margin 50%
     - -0.797 ns (-1.233 ns after a new global route of the same database)
     - -0.216 / -0.280 ns
   * - r12
     - r11 and a routing blockage over the 9.6 um west margin
     - -0.657 ns
     - +0.078 / -0.060 ns

In r11 the worst paths ran from the south strip, whose flops arrived 0.7 ns
after the rest at the slow corner on the global routes: a clock branch of
438 fF from ``clkbuf_6_21_0`` in the middle channel to a repeater in the
south strip, 715 um away across both lower banks, with 0.707 ns of slew at
the repeater. The repeater step had aimed at the gap between ``u_state2``
and ``u_state0``, where no row lies, and legalization moved it to the far
end. r12 kept the routes out of the west margin, where r10 had run 60 nets
between the channels, and the same branch still arrived 0.6 ns late, with
the worst paths inside the lanes. Neither went to detailed routing. Their
commits (``4f2a283``, ``d18b090``) were withdrawn by ``26e5dc6``.

The routed ECO
--------------

``flow/common/routed_eco.tcl`` works on the routed database and keeps
every wire it does not edit:

#. Extract in a session of its own (``eco_extract.tcl``), since OpenRCX
   re-encodes every wire it extracts and drops the router's patch shapes.
#. Take the fill cells out and fix every routed cell in place.
#. Buffer each slew or capacitance miss at the slow corner: a buffer beside
   a bank pin, or beside the driver of any other net.
#. Route the edited nets: destroy their wires, route globally for guides,
   route in detail with all other wires kept, write the database and
   extract again.
#. Put delay cells in front of every hold miss under 0.05 ns at the fast or
   the slow corner, one cell or two, if the slow corner keeps 0.1 ns of
   setup. This comes after the electrical repair, whose buffers speed paths
   up. In the first trial a buffer against 332 fF left ``u_state2``
   ``A_DIN[56]`` at -0.420 ns at the slow corner, where the bank's hold time
   is 0.98 ns.
#. Route the edited nets again, then repair antennas with diodes, routing
   only the nets that got one, in up to three rounds.
#. Fill, write the database, extract and report.

The edit list is in ``reports/.../6_1_eco_edits.rpt``.

Results
-------

From ``6_1_eco_timing.rpt`` of run r13 (8 threads), as the ECO extracts:

.. code-block:: text

   Routed, extracted: setup slow 0.039 ns (TNS 0.000), hold fast -0.058 ns (TNS -0.073), hold slow 0.059 ns
   Routed, extracted: electrical violators slew 4, capacitance 7
   After the electrical repair: setup slow 0.040 ns (TNS 0.000), hold fast -0.197 ns (TNS -0.265), hold slow -0.420 ns
   After the electrical repair: electrical violators slew 0, capacitance 0
   After the ECO: setup slow 0.040 ns (TNS 0.000), hold fast 0.004 ns (TNS 0.000), hold slow 0.178 ns
   After the ECO: electrical violators slew 0, capacitance 0

The ECO made 35 edits: 10 buffers against slew and capacitance (two beside
``u_state2`` ``A_REN`` and ``A_WEN``, eight beside drivers), 22 delay cells
against hold, and 3 diodes on 2 nets (``u_drive_out/net14024`` and
``row_offset[0]``). Each of its three routes reached zero
violations. The same ECO on a copy of r10's database at 4 threads gave the
same figures.

.. list-table:: Sign-off of the slice (whole run, ``-j 8``)
   :header-rows: 1

   * - Check
     - r10
     - r13
   * - Setup (slow)
     - +0.039 ns
     - +0.040 ns
   * - Hold (worst corner)
     - -0.058 ns, 3 endpoints
     - +0.004 ns
   * - Slew, capacitance
     - 4 and 7 misses
     - pass
   * - Antennas
     - 1 net
     - pass
   * - DRC, LVS, routing
     - pass
     - pass
   * - ``rtl``
     - killed for memory
     - killed for memory (yosys at 22.9 GB beside the run's other steps)

Sign-off's clock check passes, but the slice's flops still spread 0.626 ns at
the slow corner (the south strip's late leaf above), which the ECO does not
touch. Retiming that branch needs the clock tree itself: its
bank-crossing branches should run through the east column with repeaters,
or the tree should be balanced on routed arrivals. Neither was tried.

The west margin is still used by the slice's routes, so its routed LEF
obstructs the margin from 0.335 um, and the top is now built and signed off
on that LEF (``views/epd_slice``), not on the clock-tree one.
