Run r16: long waveforms in the bench, the trunk aligned at the arm's head (stopped in the router), and the r15 top signed off on the new bench
====================================================================================================================================================

Run r16 follows r15 (runs/r15_top_rebuild.rst) on RTL ``065da8d``
(unchanged). It changed the bench, signed off the slice again on it, tried a
fourth way of aligning the top's clock trunk in the routed ECO, and signed off
the top's r15 layout again on the new bench, since the trial's final stage
did not finish.

Bench: waveforms of 4 to 15 phases
----------------------------------

Every vector run drove waveforms of 1 to 3 phases (``workload`` 3,
``strobes`` 2, ``rects`` 1), so the waveform entries 4 to 15 of a band were
never read in simulation at either level. The ``rects`` run now ends with
two forced updates of length 15 over rows 0 to 3 of every slice, one from
gray 2 and one from the first update's targets (``model/gen_vectors.py``,
``long_waves``). Each code of the band is the number of bits set in its
entry plus gray plus target, modulo 4, so that any one bit of the entry, the
gray or the target read wrongly changes the code. A new run of its own was
refused by the sign-off command's design check (``bench/runs: 13 runs (at
most 12)``), so the updates were appended to ``rects``; the run now takes
about 2.1 s instead of 0.8 s. The survivors of the top's mutant draw are
unchanged by it: survivor 25 (bit 6 of a table index in ``u_slice3``
lane 7) is equivalent, as doc/verification.rst (Mutant check) traces, and
the new run passes with that mutant on (run from the r15 sign-off's mutant
bench, ``+signoff_mutant=25``).

Slice sign-off on the new bench (whole run, ``-j 2``, recorded, nothing else
heavy on the machine; layout of r14's final ECO pass, GDS SHA-256
``f89c3245``): **SIGNOFF PASS**, 30 checks passed, about 2,070 s. Bench 15 of
15 items, gatesim 24 of 24, coverage 98.9% lines and 98.1% branches,
mutants 29 of 30 and 20 of 20 (2,066 s), setup +0.043 ns, hold +0.003 ns; the
other figures equal r15's, and ``runs/signoff.csv`` was unchanged by the
record.

The trunk aligned at the arm's head (``EPD_TRUNK_AT_HEAD=1``)
---------------------------------------------------------------

In r15 the alignment buffer stood at the end of the early arm's long wire,
in front of the arm buffer, so the wire (about 0.23 ns long at the slow
corner) ended at the new cell's small gate; the antenna rounds put a diode
on it (``ANTENNA_81``), and a second diode (``ANTENNA_95``) came on the
arm buffer's output net. Read in ``sta`` at the slow corner on r15's
database after its electrical repair (with the ECO's own extraction of that
step) and on its final database (with the sign-off SPEF), ``u_slice0``'s
clock pin moved from 1.360 to 1.427 ns, of which 0.031 ns on the long wire
into the new cell, 0.024 ns in the cell (slower input slew), and 0.012 ns on
the arm buffer's output net.

The new way (``flow/epd_engine/trunk_eco.tcl``, ``eco_level_clock_head``)
puts the buffer at the head of the early arm, between its repeat buffer and
the long wire, so that the wire still ends at the arm buffer's large gate and
the new cell's input sits on a short net. The first cell is the strongest
buffer, and ``eco_level_clock_correct`` tries each size again on the next
extraction, and once more after the ECO's repairs. On r15's routed top (the
same ``5_route.odb``, 8 threads):

.. code-block:: text

   Routed, extracted: setup slow -0.435 ns, hold fast 0.054 ns
   trunk arms: east minus west 0.139 ns slow, 0.088 ns fast (slice clock pins)
   clk_trunk_west_repeat_buffer/X: sg13g2_buf_16 added at the arm's head
   After the level's clock alignment: setup slow -0.532 ns, hold fast 0.074 ns
   trunk arms: east minus west 0.042 ns slow, 0.051 ns fast (slice clock pins)
   trunk arm head sg13g2_buf_8: arms -0.010 ns apart slow, 0.040 ns fast (trial, not taken: under 0.02 ns better)
   After clock round 1: setup slow -0.528 ns, hold fast -0.013 ns
   clk flops: 3204, arrivals 3.501 to 3.778 ns, spread 0.277 ns (r15 at this step: 0.342 ns)
   After the electrical repair: setup slow -0.429 ns
   After setup round 1: setup slow -0.212 ns
   After setup round 2: setup slow 0.091 ns, hold fast -0.003 ns
   After the hold repair: setup slow 0.091 ns, hold fast 0.072 ns, hold slow 0.267 ns
   antenna round 1, 8 nets; antenna round 2, 5 nets

So the arms came to 0.051 ns at the worse corner (r15: 0.052 ns slow after
its alignment, 0.121 ns at the end), with the top's flops at 0.277 ns.

Three runs of the final stage, none finished:

#. The setup round's global route for its 104 nets ended with three gcells
   in ``u_rect_unit`` one track over (x = 2,808 to 2,822 um, y = 1,958 to
   1,980 um; GRT-0116), which stopped the session. ``eco_reroute`` now takes
   the guides as they are when that happens, and warns with the count of
   violations that the detailed route leaves (``flow/common/timing_eco.tcl``).
#. With that, the ECO went on to the lines above. The detailed route of the
   second antenna round (5 nets with faults, 18 diodes each on
   ``u_rect_unit/net4854`` and ``net4783``, 14 nets routed again) left 96
   violations after its third pass, and its fourth, a "guides tiles" pass,
   stayed in one worker's start-up for over 12 minutes on one thread at
   15.3 GB (``FlexGCWorker::Impl::init``, in
   ``initNet_pins_polygonCorners_helper``, read from a stack sample), the same
   stall as in two runs of r15. The run was stopped.
#. The detailed route in short calls of three passes each, started again
   while violations were left, so that no call reaches the fourth pass: in
   the electrical repair's route the calls left 12, 24 and 36 violations
   (each call's first pass added 12 that its later passes kept), where one
   call to the end had reached 0 in its fourth pass. The run was stopped and
   the short calls were taken out.

To see whether the stall ends, the second run was repeated with the
committed flow and ``EPD_TRUNK_AT_HEAD=1`` in a scratch work folder (8
threads, from r15's ``5_route.odb``). It took the same course line for line
to the same pass (96 violations after the third pass) and had not left it
after 57 minutes, at 15.5 GB; it was stopped.

The head alignment stays in ``trunk_eco.tcl``, selected by
``EPD_TRUNK_AT_HEAD=1``, and the flow keeps r15's alignment, so that the
committed flow builds the committed top. The stall's cause inside the router
was not found; what was seen is that it comes in a "guides tiles" pass, with
94 to 96 violations left after the third pass, and that where 103 were left
the fourth pass was an ordinary one and ended at 0 (r15).

The top: r15's layout signed off on the new bench
-------------------------------------------------

Since the trial did not finish, the top keeps r15's layout (GDS SHA-256
``dc7a2532``), and its whole sign-off ran again on the new bench (``-j 8``,
recorded, beside nothing heavy until its mutant check had ended):
**SIGNOFF OPEN**, 30 checks passed, open: mutants (its ``tool:`` row);
frozen, faults and record not applicable. DRC, the last check, ended
5,054 s into the run (r15: 2,858 s), and ``gatesim`` ended at 2,653 s
(r15: 330 s). The long updates are not the cause: read again in run r17,
each gate-level run's log gives 4 to 9 s of simulation (Verilator's own
wall time; the ``rects`` runs 4 to 8 s), and the final netlist's 48 runs
ended between 23:15 and 23:52 with two gaps, 23:16 to 23:23 and 23:24 to
23:51, in which none ended, so the check waited for the run's shared
slots behind the other checks. This page said before that the long
updates took the time.

.. code-block:: text

   setup +0.090 ns (slow), hold +0.066 ns (worst corner), as in r15
   bench 16 of 16 items (RTL simulation 14.1 s for all twelve runs), pass_cycles 3,004
   gatesim 24 of 24, coverage 99.3% lines and 98.6% branches (unchanged)
   DRC 0 markers, LVS 12 of 12, routing, antenna, electrical, grid, IR 0.211%, power 125.9 mW: as in r15
   mutants 25 of 30 and 20 of 20: the proof and spread steps were killed again (yosys exit -9)

So the mutant check's ``tool:`` row was tried again with this version of
the command (1.6d) and stands. The five survivors are those of r15; none
shows at the ports (doc/verification.rst, Mutant check).

The project's checks (flat timing, clock report, hold buffers,
utilization, strict antennas) read only the layouts and their parasitics,
which are r15's, so their r15 figures stand and they were not run again.

The committed flow rebuilds r15's top
-------------------------------------

With the head alignment off (the default), the ECO's new code (the
correction calls, the guides taken as they are after GRT-0116, the
violation count) changes nothing on r15's course. The top's final stage ran
again from r15's ``5_route.odb`` with the committed flow at 8 threads:

.. code-block:: text

   trunk arms: east minus west 0.139 ns slow, 0.088 ns fast (slice clock pins)
   trunk arms: east minus west -0.052 ns slow, 0.010 ns fast (after the alignment)
   antenna rounds 7, 4, 2, 2, 1, 0 nets
   After the ECO: setup slow 0.090 ns (TNS 0.000), hold fast 0.036 ns, hold slow 0.183 ns
   clk flops: 3204, spread 0.421 ns; trunk arms -0.121 ns slow, -0.038 ns fast
   routed ECO 34:53 at 8 threads, peak 6.6 GB

``6_final.odb`` came out byte for byte equal to r15's, so the GDS stage
found its inputs unchanged and kept r15's GDS (SHA-256 ``dc7a2532``). The
alignment's procedure was then split so that both ways share their first
checks (``eco_level_clock``), and the final stage ran once more with that
code (commit ``6a65154``): its ``6_final.odb`` again equals r15's byte for
byte.
