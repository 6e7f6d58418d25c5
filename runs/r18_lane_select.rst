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
43:42 (r17: 1:13:57), 0 violations; routed ECO 12:09 to about 12:26; views,
and its whole sign-off (``-j 2 --record``) from 12:28 beside the top's flow.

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

``make signoff`` itself ended once the slice's sign-off ended, since its top
step had failed; the top's sign-off and the project's checks were then
started by hand with the commands that ``make signoff`` runs.
