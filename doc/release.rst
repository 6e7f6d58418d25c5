Release notes
=============

The release of the block is release 1.1, built from commit ``054edfc`` (RTL
``9d6be81``) by one ``make release`` from an empty build (``make release-1.1``
since release 1.2's work began). Release 1.2 is in progress. The sections
after release 1.1 record release 1.0 and the attempts before it.

Release 1.2 (not released)
--------------------------

Release 1.2 adds the stop command as a functional ECO on release 1.1's
routed top (:doc:`specification`, Release 1.2: stop command), mends the four
defects that release 1.1 carries (below), the fourth as an ECO of release
1.1's routed slice, and the request unit's acknowledge after a ``rst_n``
that ends before ``apb_presetn`` begins. It has not been released. Run r23
(runs/r23_mends.rst) built the top's ECO with the first three mends and ran
its sign-off; run r24 (runs/r24_reset.rst) added antenna diodes and could
not route the slice's ECO. Run r25 (runs/r25_reset_order.rst) routed the
slice's ECO whole, closed its timing with release 1.1's routed ECO, and
built the top's ECO again on its views with the acknowledge mend. Run r26
(runs/r26_eco_closure.rst) closed both ECOs with no routed cell moved: the
slice's sign-off (``signoff/epd_slice_reset.toml``) and the top's
(``signoff/epd_engine_stop.toml``) each end **SIGNOFF PASS** (31 and 32
passed; setup +0.109 and +0.073 ns, hold +0.044 and +0.063 ns).
``make release`` of release 1.2 has not been run.

Items open for release 1.2 (run r26, runs/r26_eco_closure.rst):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Clock report (plan)
     - Flops of both levels 0.530 ns apart at the slow corner against the
       plan's 0.4 ns (the requirement's 0.7 ns is met). The slice's ECO
       keeps release 1.1's clock cells but routes their wires again, so each
       slice's flops spread 0.407 ns (runs/r27_clock_wires.rst).
   * - Clock comparison with release 1.1
     - The slices' clock pins +0.082 to +0.090 ns (read at the same load
       since run r27) and the trunk's arms +0.0095 and +0.0125 ns, over the
       bound of 0.005 ns.
   * - ``make release`` from an empty build
     - Not run.

Release 1.1 (run r21)
---------------------

In run r21 (runs/r21_release.rst) a fresh clone of ``054edfc`` with an empty
``build/`` and the locked limits beside it ran

.. code-block:: text

   make release NUM_CORES=8 TOP_CORES=8 RUN=r21

with the installed tools alone, from 06:53 to 09:16 (2 h 23 min 32 s), and
ended with exit 0. It built both levels to GDS, ran each level's release
run in place of a recorded whole run (the slice's beside the top's flow),
then the project's checks and ``make views``. Each release run's ``record``
check compared its figures with ``runs/signoff.csv``, which run r20 wrote
with the same flow, and every figure matched.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict (``--release``)
     - Notes
   * - ``epd_slice``
     - **SIGNOFF PASS** (31 passed, record 15 of 15)
     - Setup +0.148 ns, hold +0.047 ns, DRC 0, LVS 10 of 10, IR drop
       0.107%, power 22.37 mW
   * - ``epd_engine``
     - **SIGNOFF PASS** (32 passed, record 16 of 16, levels pass)
     - Setup +0.043 ns, hold +0.064 ns, DRC 0, LVS 12 of 12, IR drop
       0.215%, power 128.08 mW

Every project check passed, the clock report among them in both modes at
both corners (flops of both levels 0.378 ns slow and 0.203 ns fast, all
sinks 0.517 and 0.266 ns, SRAM lead 0.137 to 0.139 ns slow and 0.063 to
0.065 ns fast, slices' earliest flops 0.078 and 0.035 ns apart, insertion
3.461 ns). ``signoff/pending`` holds no row. The build reproduced r20's
layouts: the views, GDS (write dates left out) and SPEF checksums in
``views/manifest.tsv`` are those of r20, and only the run and commit
columns changed. The released layouts are shown in
``runs/slice_route_r20.png`` and ``runs/top_route_r20.png``.

Items open at release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Bank clock lead of the slice alone at the fast corner
     - Two banks (``u_state0``, ``u_state2``) lead their earliest flop by
       0.042 and 0.045 ns in the slice's own extraction, under the aim of
       0.05 to 0.15 ns, while the specification's 0 to 0.2 ns is met at
       both levels (0.063 to 0.065 ns in flat timing). The banks' branches
       scale with the corner differently from the flops', so no size of
       their last cells meets both ends of the aim (runs/r20_clock_plan.rst).
       Mending it needs a new slice tree and a rebuild.
   * - Router stall
     - The detailed route's stall in a "guides tiles" pass (r18, r19) has
       not appeared since, and its cause is unknown. The top's detailed
       route and ECO stop after 20 minutes without output.
   * - Setup margin of the top
     - +0.043 ns at the slow corner, met with little margin.

Release 1.1 carries four defects that were found after it was released.
Release 1.2 mends the first three in the top's ECO and the fourth in the
slice's ECO (run r25), each ECO's sign-off passing in run r26:

* ``COUNTS`` lags bursts of events by up to 8 ``clk`` cycles each, and
  after a ``CMD.START`` it can show, and raise ``IRQ_STATUS.OVERRUN`` or
  ``FRAME_ERR`` for, events of the previous update.
* A ``WAVE`` write (or ``CMD`` write) that ``rst_n`` meets on the edge after
  its decision is carried out and still ends with ``apb_pslverr``.
* ``IRQ_STATUS.FILL`` (or ``DONE``) is lost when a ``CMD.FILL`` (or
  ``CMD.START``) is taken one or two ``clk`` edges after the end of a fill
  (or update).
* The internal ``clk`` reset reaches the slices' SRAM pins and their pin
  registers through asynchronous clears, on paths that release 1.1's
  sign-off did not time. Timed, they miss setup at the slow corner by up to
  2.23 ns at ``A_MEN`` of the state banks and 5.55 ns at ``addr_q`` of
  ``state_rmw`` (slice run of run r23), so a ``rst_n`` during an update can
  write a state word at a wrong address.

Attempt on RTL ``065da8d`` (run r17)
------------------------------------

The first attempt was built from commit ``bc715ea`` (RTL ``065da8d``) in run r17
(runs/r17_release.rst): a fresh clone with an empty ``build/``, then

.. code-block:: text

   make signoff NUM_CORES=8 TOP_CORES=8 RUN=r17
   signoff run signoff/epd_slice.toml --release -j 2 --out build/signoff/epd_slice.release
   make views RUN=r17

with the installed tools alone. The slice's release run started once its
views and whole sign-off were done, beside the top's flow and before
``make views``, which then rebuilt nothing (10 s: every stage's stamp unchanged, and ``views/manifest.tsv``
written again the same). Both levels' databases came out byte for
byte equal to those that runs r14 (slice) and r15 (top) left, and their
GDS files equal apart from the write dates that every GDS carries.
``views/manifest.tsv`` lists each built file with its size, checksum, run
and commit.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict
     - Notes
   * - ``epd_slice``
     - Released: ``--release`` gave **SIGNOFF PASS** (30 passed)
     - Lock not applicable: the checkout had no ``../shared/lock`` beside it.
       Its whole sign-off inside ``make signoff`` also passed (29 passed,
       recorded). Setup +0.043 ns, hold +0.003 ns, DRC 0, LVS clean.
   * - ``epd_engine``
     - Not released: its whole sign-off in the same build gave **SIGNOFF OPEN** (29 passed, mutants open); ``--release -j 1`` on that build (run r18) was stopped
     - The mutant check's proof step was killed for memory inside the whole
       run (25 of 30 caught, ``tool:`` row then); the release bars allow no
       open row. Every other check passed: setup +0.090 ns, hold +0.066 ns,
       DRC 0, LVS clean, IR drop 0.211%. The release run of r18, with the
       locked limits compared, passed its first 15 checks and was stopped
       after its proof step was killed again at 43.7 GB
       (runs/r18_lane_select.rst).

Attempt on RTL ``9d6be81`` (run r18)
------------------------------------

The pixel lane's waveform lookup was changed in ``9d6be81`` so that the
top's mutant check fits in memory (doc/verification.rst, Proof memory at
the top), which changes both levels' layouts. In run r18
(runs/r18_lane_select.rst), in a fresh clone with an empty ``build/`` and the
locked limits beside it:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict
     - Notes
   * - ``epd_slice``
     - ``--release`` gave **SIGNOFF PASS** (31 passed), at ``c3e940f``
     - Built by ``make signoff`` at ``9d6be81``; the later commits up to
       ``c3e940f`` change no input of the slice's stages, and its views
       from this build are committed in ``c3e940f``. Its whole sign-off in
       the same build also passed (30 passed, recorded). Setup +0.140 ns,
       hold +0.028 ns, DRC 0, LVS clean.
   * - ``epd_engine``
     - No layout on this RTL
     - Its flow stopped in the scan stage (mended in ``c4a57fd``) and then
       in detailed routing, in the router's "guides tiles" pass after the
       antenna repair. No sign-off or release run.

On RTL ``9d6be81`` the top has a layout from run r19, below.

Release 1.0 on RTL ``9d6be81`` (runs r18 and r19)
--------------------------------------------------

Both levels have passed their release runs on RTL ``9d6be81``, and this is
release 1.0 of the block, with the build described here and the items still
open at the end of this page.

In run r19 (runs/r19_antenna_rounds.rst) the top was built in r18's build
folder (a fresh clone whose ``build/`` had started empty in r18), from its
synthesis on, with the flow of ``c31711c``, on the slice that r18 built
there, with the locked limits beside the clone. Its views were committed in
``2c3db49`` and the manifest in ``53f1062``. The commands, in that clone:

.. code-block:: text

   make -C flow top-route top-final top-views top-views-commit NUM_CORES=8 TOP_CORES=8
   signoff run signoff/epd_engine.toml -j 8 --record --out build/signoff/epd_engine
   make -f scripts/checks.mk checks
   signoff run signoff/epd_engine.toml -j 8 --release --out build/signoff/epd_engine.release

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict
     - Notes
   * - ``epd_slice``
     - ``--release`` gave **SIGNOFF PASS** (31 passed) in run r18, at ``c3e940f``
     - No commit after ``c3e940f`` changes a file that the slice's stages
       read (``git diff --name-only c3e940f`` lists the top's flow, the
       ``Makefile``, views of the top and documents), so its layout and
       views in this build are r18's.
   * - ``epd_engine``
     - ``--release`` gave **SIGNOFF PASS** (32 passed, ``"release": true``), 19:32 to 19:55
     - Its whole sign-off with ``--record`` before it also passed (31 passed,
       18:41 to 19:31), and the release run's ``record`` check compared its
       16 figures with that record. Setup +0.024 ns, hold +0.059 ns, DRC 0,
       LVS 12 of 12, IR drop 0.178%, mutants 29 of 30 and 20 of 20,
       coverage 99.3% and 98.6%. The clone was at ``2c3db49``, with
       ``views/manifest.tsv`` and ``runs/signoff.csv`` as committed next in
       ``53f1062`` and ``f0a2aa7``

A release is meant to be built by ``make signoff`` and ``make views`` from
one clean checkout with an empty ``build/``, followed by a release run of
each level. This one was built from a clean checkout whose ``build/`` was
empty at the start of r18, but in two runs: ``make signoff`` of r18 built
and signed off the slice and stopped in the top's detailed route, and r19
built the top in the same folder with the flow's targets, after commits that
change only the top's route stages, the ``Makefile`` and documents. The
views and the manifest were written by the flow's targets and
``scripts/manifest.py`` rather than by ``make views``. ``make release``
(``Makefile``) now runs the whole sequence from nothing; it takes about six
hours and has not been run whole.

Items open at release 1.0
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - The plan's 0.4 ns for the flops of both levels together
       (``signoff/pending``, project row ``flat:clock_report:flop_spread``)
     - 0.560 ns at the slow corner on r19's layouts: each level is within
       it (top 0.296 ns, slice 0.357 ns) and the slices' earliest flops are
       0.042 ns apart, but the top's earliest flops run 0.161 ns ahead of
       the slices' earliest. The requirements' 0.7 ns across both levels
       with the SRAM pins (0.632 ns) and 5.1 ns of insertion (3.483 ns) are
       met.
   * - The slices' SRAM clock pins 0 to 0.2 ns ahead of their earliest flop
       (project row ``flat:clock_report:sram_lead``)
     - 0.232 to 0.233 ns at the slow corner on the slice of r18 (0.075 ns on
       r14's slice); first measured in r19, since the flat report needs the
       top. Setup and hold at those pins pass in the slice's sign-off and in
       flat timing. Mending it needs a rebuild of the slice.
   * - ``make release`` from one empty build
     - Not run whole (about six hours); this release was built in two runs,
       as above.

Toward release 1.1 (run r20)
----------------------------

Release 1.0 left the project's clock report failing, so ``make signoff``
ended with an error. Run r20 (runs/r20_clock_plan.rst) changed the flow
only, on RTL ``9d6be81``: the slice's ECO trims the banks' clock lead and
keeps its flops within 0.30 ns, the slice's views carry its flop window, the
top aligns its registers to that window in the clock stage and again in
its ECO, and the ECO sizes the trunk arm's delay cell on routed arrivals.
The build ran in a clone holding r19's build, from the slice's ECO and the
top's synthesis on, as ``make signoff NUM_CORES=8 TOP_CORES=8 RUN=r20``
with the locked limits beside it. Its recorded figures are in
``runs/signoff.csv``, its views in ``views/`` and ``views/manifest.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Verdict (whole run, ``--record``)
     - Notes
   * - ``epd_slice``
     - **SIGNOFF PASS** (30 passed)
     - Setup +0.148 ns, hold +0.047 ns, DRC 0, LVS 10 of 10, IR drop
       0.107%, mutants 29 of 30 and 20 of 20
   * - ``epd_engine``
     - **SIGNOFF PASS** (31 passed)
     - Setup +0.043 ns, hold +0.064 ns, DRC 0, LVS 12 of 12, IR drop
       0.215%, mutants 29 of 30 and 20 of 20, coverage 99.3% and 98.6%

Every project check passed, the clock report among them, and
``signoff/pending`` holds no row. Release runs on the same build, after it
(``signoff run --release``, slice at ``-j 2`` beside the top's at ``-j 8``),
gave **SIGNOFF PASS** at both levels (slice 31 passed, top 32 passed), each
``record`` check comparing its figures with ``runs/signoff.csv`` (15 and 16
of them). That build was not started from an empty folder, so it was not
a release. ``make release`` (``Makefile``) runs the build of ``make
signoff`` with release runs in place of the recorded ones, then ``make
views``, and stands only if both release runs end SIGNOFF PASS. Run r21
ran it whole, which made release 1.1 above.
