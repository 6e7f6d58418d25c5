Run r13: the top on the routed slice's views
============================================

The top was rebuilt from synthesis on the routed slice's committed views of
run r13 (``views/epd_slice``), with the strip planned from the data flow
(:doc:`r11_top_strip`), RTL ``065da8d``. Synthesis, floorplan and placement
ran at 6 threads, the first final stage at 12 and the final stage with the
fixed ECO at 6. The die is
4,444.80 x 2,158.38 um (9,593,567 um2), under the goal of 9,600,000 um2.

Stages
------

.. code-block:: text

   clock trunk (slow / fast):   slice clk pins 1.029 to 1.056 / 0.444 to 0.463 ns
                                top flops 3.357 to 3.629 / 1.369 to 1.494 ns
   global route:                0 overflow; after repair setup -0.10 ns at u_rect_unit/mask[158]
   detailed route:              0 violations, 22 minutes on 6 threads
   routed, extracted:           setup -0.202 ns (TNS -1.313), hold +0.020 ns fast, 1 capacitance miss
   after the electrical repair: setup -0.201 ns, capacitance 0
   after setup round 1:         setup +0.026 ns, hold +0.014 ns fast
   after the ECO (first):       setup +0.024 ns, hold +0.060 ns fast, +0.189 ns slow, 0 slew and capacitance, 1 antenna net

Routed ECO
----------

The first ECO made 57 edits: one buffer against a capacitance miss in the
compositor, 18 cells resized or moved against setup, 4 delay cells against
hold, and diodes. Its setup repair resizes cells on the critical paths, all of them in
``u_rect_unit``'s column decode, on the extracted parasitics, lets the
legalizer move the resized cells, and routes every net on them again. A
repair to +0.054 ns estimated ended at -0.031 ns once routed and extracted,
so the repair aims 0.1 ns above zero and runs up to three rounds; one round
was enough.

The first final stage left one antenna net and three open nets. Its antenna
rounds found 8, 1, 1, 1, 1 and 1 nets, another net almost every time, and
sign-off's LVS then found ``u_rect_unit/net2885``, ``net2633`` and
``g_decode[1].at_last[7]`` each in two pieces, the smaller one a diode of an
earlier round. The routed cells were fixed in place before the first repair
only, so the cells of each repair stayed movable, and the next round's
legalization moved diodes of the round before off their wires. Each moved
diode left an open, and each round's route of the nets around it left a new
antenna fault. With every cell fixed again after each route (``5b5a2db``),
the rounds found 8 nets and then none.

The final stage of the fixed ECO ran at 6 threads in a scratch work folder
from this run's ``5_route.odb`` and was copied into the build, with its
stage stamp written by the flow's own rule; the GDS and the views were then
made by ``make -C flow top-final top-views``. Its first stages match the 12
thread run figure for figure.

.. code-block:: text

   after the ECO (fixed):       setup +0.029 ns, hold +0.059 ns fast, +0.189 ns slow, 0 slew and capacitance, 0 antenna

Sign-off
--------

The whole run (``-j 8``, ``--record``) on the layout of the fixed ECO:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_compositor/u_overlay0/u_macro/A_DOUT[25] 64.13 fF (at most 64)
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL epd_engine (not signed off): 29 passed; failed: electrical; open: mutants

Setup +0.029 ns and hold +0.070 ns pass, as do DRC (0 markers), LVS,
antennas, parasitics, IR (0.202%), gate-level runs, crossings, ``rtl``,
equivalence, coverage (99.3% and 98.6%), power (125.7 mW), ``levels`` (the
slice's run says PASS) and the die-area goal. The capacitance miss was added
to ``signoff/pending`` while the run was going, after it had read the file,
so it counts as a failure here. The ECO's own extraction puts that pin under
its 64 fF, so it did not buffer it; the ECO has no margin on a limit.

The first final stage's run failed ``lvs`` (the three open diodes),
``parasitics`` and ``antenna``, with the same capacitance miss; setup and
hold passed.

Not run
-------

The top's ``mutants`` check is killed for memory in the whole run as before
(``tool:`` row). Flat timing and the clock report of both levels are in
:doc:`r13_flat`.
