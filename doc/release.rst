Release notes
=============

Release 1.0
-----------

Release 1.0 is built from commit ``bc715ea`` (RTL ``065da8d``) in run r17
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

Release candidate on RTL ``9d6be81`` (run r18)
-----------------------------------------------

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

Release candidate on RTL ``9d6be81`` (run r19)
-----------------------------------------------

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
     - Whole sign-off **SIGNOFF PASS** (31 passed, recorded); the release run was started at 19:32 on this build and had not ended when this page was written
     - Setup +0.024 ns, hold +0.059 ns, DRC 0, LVS 12 of 12, IR drop 0.178%, mutants 29 of 30 and 20 of 20 inside the run, coverage 99.3% and 98.6%

A release is built by ``make signoff`` and ``make views`` from one clean
checkout with an empty ``build/``, followed by a release run of each level.
This candidate was not: the slice was built in r18 and the top in r19, in
the same folder, on commits whose differences touch only the top's route
stages, the ``Makefile`` and documents. ``make release`` (``Makefile``) now runs that sequence; it
takes about six hours and has not been run whole.

Items still open
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - The top's release
     - On RTL ``065da8d`` the mutant check's proof step needs 42 to 44 GB,
       and the kernel killed it in every whole run. Its cause was the pixel
       lane's waveform lookup (doc/verification.rst, Proof memory at the
       top); from commit ``9d6be81`` the lookup selects within each entry,
       the check passes in a few minutes (29 of 30, 20 of 20), and the
       ``tool:`` row is gone. On that RTL the top's detailed route stalled
       in run r18 (above), so the top has no layout to release yet.
   * - The plan's 0.4 ns for the flops of both levels together
       (``signoff/pending``, project row ``flat:clock_report``)
     - 0.491 ns at the slow corner (runs r15 and r17, same layout), with the
       four slice clock pins' earliest flops 0.132 ns apart against 0.1 ns
       and the top's own flops at 0.421 ns. Three alignments of the clock
       trunk were tried (runs r14, r15, r16). The requirements' 0.7 ns across
       both levels with the SRAM pins (0.566 ns) and 5.1 ns of insertion
       (3.947 ns) are met.
