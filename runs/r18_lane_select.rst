Run r18: the top's mutant proof in memory, a narrower lane lookup, and both levels rebuilt on it
==============================================================================================

Run r18 has three parts: the top's release run on r17's build, which was
stopped once its mutant proof was killed again; the cause of that proof's
memory, found in its input, and the RTL change that removes it; and
``make signoff`` from an empty build on the changed RTL.

Top release run on r17's build
------------------------------

``signoff run signoff/epd_engine.toml --release -j 1`` ran in r17's clone
(commit ``bc715ea``, RTL ``065da8d``) on r17's build, from 09:56, with
nothing else on the machine and with the locked limits beside the clone, so
that ``lock`` compared them (2 of 2 passed). The first 15 checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  crossings    12 of 12 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  grid         7 of 7 items passed, 1006 s
   PASS  antenna      1 of 1 items passed, 1152 s
   PASS  placement    3 of 3 items passed, 1557 s
   PASS  routing      6 of 6 items passed, 1798 s
   PASS  parasitics   3 of 3 items passed, 3266 s
   PASS  electrical   19 of 19 items passed, 3266 s
   PASS  slack        39 of 39 items passed, 3267 s
   PASS  corners      12 of 12 items passed, 3267 s

(the times are those the command printed). The mutant check's proof step
started at 10:26 and the kernel killed it at about 10:39:

.. code-block:: text

   Out of memory: Killed process 2597 (yosys.bin) total-vm:48734300kB, anon-rss:43728844kB

A memory log taken every 30 s showed 48,044 MB in use at 10:38:53, the
proof's Yosys at 43.2 GB and the command's own process at about 5 GB. A
killed proof leaves the five survivors that no test can catch, so the
release could only fail, and at ``-j 1`` the command ran the top's DRC decks
one after another on one thread each (``-rd threads=1``), which would have
taken the run well past the session. The run was stopped at 10:57, during
``drc``.

Cause
-----

The proof step's script (``mutants/proofs/proof.log.cmd``) is ``read_json
proof.json; pmuxtree; memory_collect; memory_map; ... techmap; ...
write_blif``: it maps the whole flat RTL to gates with no optimisation
between. A count of the cells in ``proof.json`` (a short Python script, not
kept) gave 15,737 cells, among them 2,400 ``$shiftx`` cells, all from
``rtl/pixel_lane.sv`` line 49, each with a 512-bit input and a 6- to 11-bit
shift (1,120 with 11 bits). The line

.. code-block:: systemverilog

   gray_column[entry][to] = wave_table[32*entry + 2*(4*gray + to) +: 2];

shifts the whole 512-bit table by an index whose constant part picks the
entry. Counted as input width times shift width, those cells make about
12.3 million of the 12.4 million bits of shifters and multiplexers that the
step maps. The flow's synthesis runs Yosys ``peepopt``, which narrows a
shift by a constant offset, so the netlists never showed it.

Change
------

Commit ``9d6be81`` takes each entry's 32 bits out by a constant select
first (``entry_row[entry] = wave_table[32*entry +: 32]``) and selects by
``gray`` within them. The project's check ``rtl_equiv``
(``scripts/rtl_equiv.py``, doc/checks.rst) proves the lane equal to its RTL
at ``065da8d``: 175 of 175 signals matched by name proven (about 60 s). Run
on a lane whose entry select starts two bits late, it failed with 120
unproven.

On the new RTL, in a scratch clone:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/epd_engine.toml --only mutants -j 4``
     - PASS, 377 s; the proof step wrote its netlist within 2 minutes.
       29 of 30 caught (23 proved equivalent; 12 and 21 set aside as a
       RAM's idle pins or order of words and redrawn; 11 survives), 20 of
       20 in control
   * - ``make ci`` (CI dry run, clean clone of ``9d6be81``, empty HOME)
     - the top's mutant check, now part of ``make mutants``: PASS, 239 s,
       same verdicts
   * - ``make -C flow slice-synth``
     - 19,223 cells and 269,429.3 um2 without 1,582 ABC buffers (r17, RTL
       ``065da8d``: 19,742 cells, 273,439.2 um2, 1,598 buffers). The
       outline that ``flow/epd_slice/outline.tcl`` derives is 1,058.40 x
       1,837.08 um (r17: 1,063.68 x 1,837.08 um)

Against the draw of r17's whole top run (RTL ``065da8d``, mutants.csv of
its build), mutant 25 there (bit 6 of the lookup's index stuck at 0) is gone
with the wide shifter, and the draw holds another mutant in its place
(``rect_unit`` ``point_filled[0]`` stuck at 0, caught); a few others come in
another order. Mutants 12, 21 and 23, survivors in r17 because its proof was
killed, are set aside (12, 21) and proved equivalent (23) here, as in the
run alone before r14 (doc/verification.rst, Mutant check).

Rebuild from an empty build
---------------------------

A fresh clone at ``9d6be81`` with ``build/`` linked to an empty folder, and
the locked limits beside it:

.. code-block:: text

   make signoff NUM_CORES=8 TOP_CORES=8 RUN=r18

started at 11:15:49.

The sections below are written as its stages end.

Slice
~~~~~

The slice ran from synthesis to its views without a stop: detailed route
43:42 (r17: 1:13:57), 0 violations; routed ECO 12:09 to 12:26; views, and
its whole sign-off (``-j 2 --record``) from 12:28 to 13:09 beside the top's
flow, with the locked limits compared:

.. code-block:: text

   figures: bench_pass_cycles=3004 synth_cells=20805 die_area_um2=1.9444e+06
   core_area_um2=1.8855e+06 cell_area_um2=4.1234e+05 wire_length_um=2.1838e+06
   power_mw=22.434 period_ns=10 setup_slack_ns=0.13961 hold_slack_ns=0.028118
   timed_endpoints=13399 exceptions=3 excepted_endpoints=0
   SIGNOFF PASS epd_slice: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r18 (RTL ``9d6be81``)
     - r17 (RTL ``065da8d``)
   * - Setup, slow corner
     - +0.140 ns
     - +0.043 ns
   * - Hold, worst corner
     - +0.028 ns
     - +0.003 ns
   * - Cells (signoff size, buffers and ties aside)
     - 19,199
     - 19,718
   * - Standard-cell area (signoff)
     - 412,344 um2
     - 420,634 um2
   * - Die area
     - 1,944,365 um2
     - 1,954,065 um2
   * - IR drop (VSS, VDD)
     - 0.104%, 0.085%
     - 0.079%, 0.066%
   * - Power (typical, workload)
     - 22.43 mW
     - 21.76 mW
   * - Mutants (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Coverage (lines, branches)
     - 98.9%, 98.1%
     - 98.9%, 98.1%
   * - Hold buffers (``scripts/hold_buffers.py``)
     - 2.20% (556 cells)
     - 3.28%
   * - Utilization (``scripts/utilization.py``)
     - 53.4%
     - 53.8%

The two scripts ran on the r18 slice with r17's top database for the top's
half (their top figures are r17's). The slice's views (LEF, Liberty at three
corners) were committed from this build in ``c3e940f``, together with
``runs/signoff.csv``. The clone was then brought to ``c3e940f``, whose tree
equals what the build had written, and the slice's release run
(``signoff run signoff/epd_slice.toml --release -j 2 --out
build/signoff/epd_slice.release``) ran from 13:14 to 13:45 beside the top's
flow:

.. code-block:: text

   SIGNOFF PASS epd_slice: 31 passed; not applicable: frozen, levels, faults

Top: the scan stage stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow placed the four slices at a pitch of 1,108.32 um (the new
slice width and the 49.92 um gap), on a die of 4,423.68 x 2,158.38 um
(r17: 4,444.80 x 2,158.38 um), and stopped at 12:41 in its scan stage:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_rect_unit/mask\[399\]$_DFFE_PN0P_.
   Error: scan_chains.tcl, 301 DPL-0017

The flop belongs to the fence ``slice3_edge`` (1,058.40 x 43.98 um over
slice 3), whose cells fill 51.0% of it (r17: 50.9%). On a copy of the
stage's input (``3_6_place_repair_timing.odb``) the legalizer placed every
cell when nothing else was changed. Run again with a listing added before
the legalizer, the stage's new buffers showed the cause: nine of them
(``scan_en_buffer_*`` and ``scan_mode_buffer_0_1``) had their centre inside
a fence, so they joined its group, and their box across the fence's edge
(``scan_en_buffer_1_38`` at x 3,344.23 um against the fence's edge at
3,345.12 um, ``scan_mode_buffer_0_1`` 0.36 um below its fence). With a
larger displacement limit the legalizer placed ``mask[399]`` 25.9 um from
its place; with the buffers moved wholly inside their fences it placed
every cell at the stage's own limit. Commit ``c4a57fd`` makes that move in
``epd_join_region`` (``flow/epd_engine/scan_chains.tcl``). The top's flow
was started again from its scan stage at 12:47 in the same clone (the clone
brought to ``c4a57fd``; the slice's stages and the top's stages before scan
kept their stamps):

.. code-block:: text

   make -C flow top-final top-views top-views-commit NUM_CORES=8 TOP_CORES=8

``make signoff`` itself ended at 13:09, once the slice's sign-off ended,
since its top step had failed (exit 2).

Top: detailed routing stalled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the scan stage the top ran through its clock trees (1:55) and global
route (3:16; the flow's antenna repair there: 59, 14, 1, 0 violations, 69
jumpers and 28 diodes). Its detailed route reached 0 violations; the
antenna check after it found 3 nets over the ratio, the repair put 6 diodes
in, and the detailed route that followed went from 491 to 78 to 61
violations in three iterations and then started its "3rd guides tiles
iteration" at 13:17:

.. code-block:: text

   [INFO DRT-0195] Start 3rd guides tiles iteration.
       Completing 30% with 61 violations.
       elapsed time = 00:00:06, memory = 6998.44 (MB).

The log had no further line at 13:45, while the router kept about four
cores busy at 8.3 GB; it was stopped then. This is the pass in which the
top's routed ECO stalled in r15 (twice) and r16 (twice, once for 57
minutes). r17's route of the same flow on the wider slices needed two
rounds of repair after detailed routing (21 nets, then 2) and met no such
pass. The router's source is not on the machine, so what the pass does
was not read.

The first fix tried was an antenna repair with a 20% ratio margin at the end
of global routing (``flow/epd_engine/grt_antennas.tcl``, commit
``1e3f71a``), meant to put the diodes in before detailed routing. On this
database it found no net over 80% of the ratio and inserted nothing, so it
cannot keep the three nets from breaking the ratio after detailed routing:
those nets change more than 20% between the global and the detailed routes.

The top's flow was run again from global route with that commit (13:46).
Global route and the first detailed route came out as before (the same
violation counts in every iteration), and the route after the repair
reached the same "3rd guides tiles iteration" with 61 violations at 14:16;
it was stopped at 14:17.

To see which nets break the ratio after detailed routing, a copy of the
top's work folder ran the same detailed route with the repair after it
turned off and ``check_antennas -verbose`` in its place (19 min 25 s, the
same counts in every iteration). Sixteen nets broke the cumulative-area
ratio of 200 on Metal3, Metal4 or Metal5, up to 440.4
(``u_rect_unit/net2463`` into ``u_rect_unit/_17967_/B2``); eleven of them
are ``u_rect_unit`` nets or ``mask`` bits, the rest nets of the strip
(``net3537``, ``net3965``, ``scan_chain9_in`` into
``u_wave_table/wave_address[7]``). The flow's repair after detailed routing
put diodes on three of them only. The global route's repair had left none
over 80% of the ratio after inserting 69 jumpers on 55 nets and 28 diodes.

Since jumpers (short hops to a higher layer in the global routes) might not
be kept as such by the detailed router, a second copy ran the global route
with the flow's repair off and ``repair_antennas -diode_only -iterations 5``
in its place (59, 12, 1, 0 violations; 158 diodes), then the same detailed
route (932 s, 0 violations) and check. Twelve nets still broke the ratio
after detailed routing, up to 432.1 (``u_rect_unit/net2424`` into
``u_rect_unit/_17630_/A2``), eight of them in ``u_rect_unit``. So the
jumpers are not the cause. Nor do the detailed routes leave the guides:
on five of the twelve nets (``u_rect_unit/net2424``, ``net4841``,
``net3714``, ``net3169``, ``_0555_``), the routed length on Metal3 and
Metal5, read from the routed database, is within about 15% of the guides'
length on that layer (the guides' length taken as the long side of each
guide box, which overstates the short Metal2 and Metal4 pieces), with 300
to 900 um of Metal3 in each (for example
``u_rect_unit/net2424``: guides 720 um of Metal3 and 814 um of Metal5,
routed 677 and 760 um). What differs is the order in which a gate meets the
layers: the global route's check found every gate's cumulative ratio under
160, so in its tree the long Metal3 pieces reach the gates only through
Metal4 or Metal5, while in the detailed route they join a gate directly on
Metal3. A repair that cannot depend on that order would judge each sink by
the lower-layer metal (Metal1 to Metal4) of its whole net's guides. Counted
so on the diode-only copy's global route (a short script, not kept), 16,842
input pins on 3,610 nets would exceed a ratio of 200, against the twelve
nets that did break it: eleven of the twelve were among them (the twelfth,
``mask[321]``, was not matched by name). That rule would therefore put in
about 17,000 diodes and is not usable as it stands. Commit ``4ab3d65``
reverts ``1e3f71a``.

Top stage stamps
~~~~~~~~~~~~~~~~

To try the route with the repair after detailed routing turned off without
touching the run's own build, the clone and its ``build/flow`` were copied
to another folder. There the top's synthesis stamp came out different
(``3d15cbc3`` in the run's folder, ``6925d3e5`` in the copy), so the whole
top would have run again: the top's stamps carried the slice views' absolute
path as text. Commit ``e76004a`` names that path relative to the
repository; two clones in different folders then gave the same stamp
(``f463adcb``). Every existing build runs the top's stages once more.

State at the end of the run
---------------------------

- RTL ``9d6be81``; flow of ``e76004a``; CI dry runs (``.ci/run`` in a clean
  clone, empty HOME) passed at ``9d6be81`` (11:16 to 11:39) and at
  ``c3e940f`` (13:14 to 13:35, with the r18 slice views) and at
  ``e76004a`` (14:38 to 14:53); the later commits change documents only.
- Slice: built, signed off and released (above); views committed.
- Top: built to its clock trees and global route on the r18 slice views
  (die 4,423.68 x 2,158.38 um); no detailed route, sign-off or views. Its
  committed views and the flat checks (flat timing, clock report, hold
  buffers of the whole design, IR split, strict antennas) are still those of
  r15 and r17 on RTL ``065da8d``. ``views/manifest.tsv`` still lists r17's
  built files: ``scripts/manifest.py`` needs both levels' views, and the top
  has none from r18.

Next steps for the top: leaving the repair to the routed ECO meets the
same stall (trial below), so the nets must not break the ratio after the
first detailed route: a per-sink estimate at global route that follows the
order in which the detailed router joins the layers, or routes for the long
``u_rect_unit`` nets that keep their lower-layer pieces short (their cells
spread along the strip). Then the top's whole sign-off, its views, the
flat checks and ``make release``.

Route trial: antennas left to the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the build (with ``e76004a``) ran the top's flow again with the
repair after detailed routing turned off (``SKIP_ANTENNA_REPAIR_POST_DRT=1``
on the command line, not committed), so that the routed ECO's antenna
rounds would take those nets. Its detailed route took 12:34 (alone on the
machine), 0 violations, 16 nets over the antenna ratio. The ECO then went:

.. code-block:: text

   eco: Routed, extracted: setup slow -0.280 ns (TNS -1.028), hold fast 0.030 ns (TNS 0.000), hold slow 0.193 ns
   eco: trunk arms: east minus west 0.075 ns slow, 0.048 ns fast (slice clock pins)
   eco: clk_trunk_west_buffer/A: sg13g2_buf_8 added, trunk arms from 0.075/0.048 to about -0.013/0.017 ns apart (slow/fast)
   eco: After setup round 1: setup slow 0.062 ns (TNS 0.000), hold fast 0.031 ns (TNS 0.000), hold slow 0.198 ns
   eco: After the hold repair: setup slow 0.063 ns (TNS 0.000), hold fast 0.059 ns (TNS 0.000), hold slow 0.228 ns
   eco: antenna round 1, 19 nets with antenna faults
   eco: antenna round 2, 13 nets with antenna faults

The detailed route after the hold repair passed a "guides tiles" iteration
(2 violations to 0); that of antenna round 1 ended with 0 violations. That
of antenna round 2 entered its "3rd guides tiles iteration" with 83
violations at 15:17 and wrote nothing more up to 15:28, at 15.6 GB, as in
r16's ECO. So leaving the nets to the ECO meets the same stall one round
later; the trial was left running when the session ended and gives no
final figure.

