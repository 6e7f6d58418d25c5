Verification plan
=================

The engine is verified at its ports by one self-checking testbench,
``epd_tb`` in ``tb/epd_tb.sv``. It holds ``epd_engine`` once as ``dut``,
drives it only through its ports and checks only what the ports show. It was
written from the interface document and the slice boundary document, not from
the RTL. Half of its runs replay vector files written by the reference model
(see *Test vectors*), and the other half are directed runs that compute their
own expected values in SystemVerilog.

Running the bench
-----------------

You build the bench with Verilator and run every run with::

   make -f tb/bench.mk bench

The fragment builds into ``build/tb/obj`` with at most three compile jobs and
prints one line per run with its verdict, its time and the first failure. The
logs are kept in ``build/tb/``. To run a single case by hand, give the
plusargs to the binary from the project root::

   build/tb/obj/Vepd_tb +test=cdc_reset +seed=2 +pclk_ns=40 +period_ns=10

A run passes when its last line is ``BENCH PASS``. Every check that fails
prints a line that starts with ``BENCH FAIL``, and the run ends with
``BENCH FAIL`` as its last line. A watchdog ends a run after 2,000,000
``clk`` cycles.

The plusargs are:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - A directed run by name, or else the vector file ``tests/cases/NAME.vec``
   * - ``+seed=N``
     - Seed of ``$urandom`` for the random choices of a run (default 1)
   * - ``+period_ns=T``
     - ``clk`` period, 10 ns in every run
   * - ``+pclk_ns=T``
     - ``pclk`` period (default 37.3 ns)

``pclk`` starts 3.7 ns after ``clk``, so its edges never fall on a ``clk``
edge. With a period other than 40 ns the phase between the clocks sweeps
through the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Run
     - ``pclk``
     - Content and check
   * - ``test=workload``
     - 40 ns
     - Vectors: frame fill, a full image with overlay and an update of the
       whole panel at the minimum line period. Prints
       ``FIGURE pass_cycles N`` for the measured frame
   * - ``test=strobes``
     - 40 ns
     - Vectors: line periods 11 then 10, random periods, early and extra
       strobes, frame strobes out of step, line and frame strobe in one cycle
   * - ``test=rects``
     - 40 ns
     - Vectors: overlapping, nested, adjacent and edge rectangles, force
       arming, stale overlay rows. Then all 15 entries of one waveform band,
       in two forced updates of length 15 over rows 0 to 3 of every slice,
       the first from gray 2 and the second from the first one's targets.
       Each entry's code is the number of bits set in the entry plus gray
       plus target, modulo 4, so that one entry, gray or target bit read
       wrongly changes the code; the other runs use lengths of 1 to 3 only
   * - ``test=apb``
     - 40 ns
     - Vectors: every register, errors, refused commands, host words refused
   * - ``test=resets``
     - 40 ns
     - Vectors: each reset in an update, a load and a fill, accesses in the
       first cycle after each reset
   * - ``test=registers``
     - 40 ns
     - Directed: reset values and field masks of every register, no wait
       states outside ``CMD`` and ``WAVE``, unmapped and read-only errors,
       every refusal of the command table, a stream error, interrupt enable
       and RW1C clear, the rectangle count after a merge, and settings written
       during an update
   * - ``test=update``
     - 37.3 ns
     - Directed: fill, two loads (with and without overlay), nine rectangles
       of every kind, an update of length 3, then a forced update with
       periods 11 then 10, random periods of 10 to 14, an early line strobe,
       a frame strobe after 150 rows and an extra line strobe, with
       ``COUNTS`` and ``IRQ_STATUS`` checked. Then the update corners
       listed below
   * - ``test=reset_traffic``
     - 37.3 ns
     - Directed: ``rst_n`` in an update and in a load, ``apb_presetn`` in an
       update and in a load, both together in an update, each followed by an
       access in the first cycle after the release and by a correct update.
       Then the first edges after each release (below)
   * - ``test=cdc_reset +seed=1`` to ``4``
     - 37.3, 40, 41.7, 38.9 ns
     - Directed: each reset kind asserted in each of ten ``pclk`` cycles of
       a ``WAVE`` access and of a ``CMD.START`` (below)

Every run starts by holding both resets low together for the minimum length.

Checks
------

Drive codes
~~~~~~~~~~~

A monitor samples ``panel_valid`` and ``panel_drive`` on every ``clk`` edge.
Each slice has its own queue of expected 20-bit groups. Every valid group is
compared with the head of its queue, and a valid group that finds its queue
empty fails the run. The queue is filled by the ``expect`` commands of a
vector file, or in a directed run by the bench's own reference state at the
moment it launches each line strobe. A drain step then requires every queue to
be empty, so a missing group is caught as well as an extra one.

The reference state of the directed runs holds the displayed gray, the target
and the phase of every pixel, the waveform table and the snapshot of the last
``CMD.START``. It follows the rules of the interface document. Where that
document leaves a choice it takes the same rules as the model (see *Test
vectors*, Model rules): an armed pixel is driven with phase 1 and stored with
phase 2, and the frame strobe that begins an update is not a frame error.

Port assertions
~~~~~~~~~~~~~~~

These hold in every run, vector-driven or directed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Rule
   * - Strobe latency
     - For each line strobe that can be read (at least 10 cycles after the
       previous line and frame strobes), the first valid group of each slice
       is captured no more than 7 edges after the edge that launched the
       strobe
   * - Row window
     - Every valid group belongs to such a line strobe. A row owns the first
       10 groups of a slice that follow its first group, all within 17 edges
       of the launch. Any other group fails the run
   * - Codes at rest
     - ``panel_drive`` bits of a slice are 0 whenever its ``panel_valid`` bit
       is 0
   * - Reset
     - ``host_ready`` is 0 from the second edge at which ``rst_n`` is low,
       and ``panel_valid`` is 0 from the fourth
   * - Unknowns
     - After the first reset, no output except ``scan_out`` is unknown on any
       edge of its clock. Verilator is two-state, so this assertion acts only
       under a four-state simulator. ``scan_out`` is left out because the
       chains pass through flops without reset
   * - APB
     - Every transfer ends within 64 ``pclk`` cycles, and ``apb_pslverr``
       matches the expected outcome

The rule that no state bank is read and written in one cycle cannot be seen at
the ports. It is asserted in the RTL of the slice.

The strobe latency is counted as in the interface document. The bench launches
a strobe on a ``clk`` edge (it drives the pin 1 ns after the edge), the engine
samples it on the next edge, and the panel captures a group on the edge at
which the bench samples ``panel_valid``. So a first group that the engine
launches 4 cycles after sampling the strobe is seen 6 edges after the launch,
and one launched after 5 cycles (row held for a write-back) is seen after 7.
The bench takes its ``LANES`` parameter (10 by default) for the minimum line
period of 100 / ``LANES`` cycles, because ``LANES`` is not visible at the
ports. ``make lanes`` builds the bench and the vectors at ``LANES`` = 5
(``tb/lanes.mk``) and runs the same 12 runs, which CI does on every landing.

``FIGURE pass_cycles N`` counts from the cycle in which the first line strobe
of the measured frame is launched to the cycle in which the last valid group
of that frame is driven. With 300 rows at the minimum period and a first group
6 edges after each strobe, an engine that meets the interface gives
N = 2,990 + 5 + 9 = 3,004.

Update corners
~~~~~~~~~~~~~~

The second half of ``test=update`` runs these steps in order. Each targets
behaviour that the earlier runs left unused, and each is checked through the
drive codes, ``COUNTS`` and ``IRQ_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Stimulus and check
   * - Stream corners
     - A load of rows 12 to 15 with ``CTRL.OVERLAY`` = 1, after which
       ``CTRL.OVERLAY`` is cleared and band 11 is written over ``WAVE`` while
       the load is open. The rows must still blend with the overlay. The
       overlay row of row 13 carries ``host_last`` on word 99 and not on word
       199, which must set ``IRQ_STATUS.STREAM`` and change no target. A
       second load of rows 16 to 19 puts one overlay word between the last
       two background words, which must neither end the load nor set
       ``IRQ_STATUS.STREAM``
   * - Rectangle edges
     - Sixteen rectangles of two rows each on rows 0 to 16, with ``X1`` at
       every offset 0 to 15 within its 16-column group and ``X0`` at every
       offset in another group. None may merge (``STATUS.RECTS`` = 16).
       Length 1 with ``FORCE``, so every covered pixel is driven once
   * - Every gray pair
     - New targets for rows 0 to 19 and one update of length 15 with
       ``FORCE`` over those rows, from the displayed grays that the masked
       write-backs of the earlier updates left. The bench fails the run if
       any of the 16 (displayed, target) pairs is missing in a slice, so every
       code of entries 0 to 14 is used. Rows 10 to 19 come at period 23, so
       the frame-bank prefetch idles between them. Frame 1 ends with six
       line strobes 1 cycle apart (frame errors) and frame 2 has eight rows
       1 cycle apart (overruns)
   * - One driven lane
     - Ten updates of length 1 with ``FORCE``, each over the single pixel in
       lane j of group j of slice 0 on row j. The arm frame is then the only
       one that drives, so an update that ends after it loses the next
       frame. A second frame strobe 1 to 6 cycles after the strobe that ends
       the update must count no frame error
   * - Frame strobe behind held rows
     - Rows 0 to 29 at period 11 and 30 to 39 at period 10, a frame strobe in
       the same cycle as the line strobe of row 39, then row 0 at the
       minimum period. Row 0 must meet the latency limit of 7 edges
   * - Deferred write-backs
     - Rows 0 to 57 with ``FORCE`` and length 15, so that their pixels pass
       through every phase. Each of 15 frames is cut by a frame strobe in
       the same cycle as the line strobe of row 57, 58 or 59 in turn, and row
       0 follows at the minimum period. Random periods of 10 to 13 come
       first, then periods 13, 11 and 12 and a run at the minimum period, so
       the cut row and row 0 are both held to edge 2. Row 0 then meets the
       write-backs of the cut row with each of the three bank offsets, and
       behind row 57 the write-backs of words 6 to 9 are deferred. A whole
       frame follows, and the update must end at the next frame strobe
   * - Last pixel of a high word
     - Row 8 gets a new target, and an update of length 2 without ``FORCE``
       drives the single pixel at column 96. It is the only pixel that
       finishes in the high frame word of the last step of that row. A
       second update over the same pixel must arm nothing and end after the
       arm frame

Resets between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``cdc_reset`` runs test the rule that a request in flight between the
clocks is carried out in full or not at all. Each run sweeps the three reset
kinds (``rst_n`` alone, ``apb_presetn`` alone, both) over ten slots, and in
each slot runs one ``WAVE`` trial and one ``CMD.START`` trial. Slot s asserts
the reset s ``pclk`` cycles after the cycle that holds the setup phase, at a
random point within that cycle, so slots 0 to 9 cover the setup phase, the
access phase and the whole crossing of 5 to 8 ``pclk`` cycles. Half of the
resets are held for exactly the minimum (4 cycles of the slower clock, which
covers 4 cycles of both), the others for up to 3 ``pclk`` cycles more. The
seed also chooses the band, the waveform contents, the image, the fill gray,
the rectangle, the force bit and whether each ``WAVE`` trial writes or reads,
so each run starts its trials from a different state.

After each trial the bench waits 10 ``clk`` and 6 ``pclk`` cycles and judges
the outcome:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Trial
     - Accepted outcomes
   * - ``WAVE`` write
     - The entry reads back as exactly the old or the new value, and its
       neighbour is unchanged. A write that ended without error holds the new
       value. With ``apb_presetn`` alone the write is never refused
   * - ``WAVE`` read
     - Data returned without error equals the entry, and the entry is
       unchanged
   * - ``CMD.START``
     - After 400 cycles a frame strobe and three line strobes are given. Either
       no group comes out, or the groups of all three rows equal those of a
       correct arm frame. ``STATUS.UPDATE`` agrees. After a reset of the
       ``clk`` domain no update may run. With ``apb_presetn`` alone, a start
       that ended without error must run and one that was refused must not

Each ``CMD.START`` trial ends with a minimum ``rst_n`` pulse, which stops a
running update and clears the strobe history, and the next trial begins with a
frame fill. A final update after the trials runs to completion.

The access in the first cycle after each reset is made by driving the setup
phase at the moment of the release, so that the first ``pclk`` edge after the
release samples it. After ``apb_presetn`` this access must end with exactly 2
wait states. After ``rst_n`` a ``WAVE`` access may be refused, and it must
succeed 5 cycles later.

First edges after a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last step of ``test=reset_traffic`` checks the release table of the
interface document at its earliest edge and one edge before it. Each trial
is a minimum reset followed by one APB transfer whose setup phase is sampled
at a chosen ``pclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Release
     - Sampled at
     - Required outcome
   * - ``rst_n``
     - ``pclk`` edge 2 after ``clk`` edge 4
     - ``STATUS.CLK_RESET`` = 1. A ``WAVE`` read ends with ``apb_pslverr``
       and no wait state
   * - ``rst_n``
     - ``pclk`` edge 3 after ``clk`` edge 4
     - ``STATUS.CLK_RESET`` = 0. A ``WAVE`` read returns the entry without
       error
   * - ``apb_presetn``
     - ``pclk`` edge 1, 2, 3
     - ``LOAD`` reads its reset value after exactly 2, 1 and 0 wait states
   * - both
     - ``pclk`` edge 1, 2, 3
     - A ``WAVE`` read returns the entry without error, after at least 2, 1
       and 0 wait states

The ``rst_n`` trials place the release 2.5 ``clk`` cycles before the ``clk``
edge that precedes a ``pclk`` edge by at least 2 ns, so that this ``pclk``
edge falls between ``clk`` edges 3 and 4 after the release. A ``clk`` domain
that left reset one edge early is then seen by ``pclk`` one edge early. From
the release until the trial ends, ``host_ready`` and ``panel_valid`` must stay
0. With ``pclk`` at 37.3 ns the refused edge was the third ``pclk`` edge after
the release of ``rst_n`` and the first carried edge the fourth.

``frame_fill`` and ``run_to_done`` read ``IRQ_STATUS`` in the transfer right
after the ``STATUS`` read that shows the fill or update ended, so the flag
must already be set then.

Results
-------

The table gives the last run of ``make -f tb/bench.mk bench`` on the RTL
as it stands, in Verilator 5 on RTL only. The twelve runs take about 10 s
together, ``test=update`` about 3 s of it. No gate-level or four-state run of
the bench has been made.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Run
     - Verdict
     - Note
   * - ``test=workload``
     - pass
     - ``FIGURE pass_cycles 3004``
   * - ``test=strobes``, ``rects``, ``apb``, ``resets``
     - pass
     -
   * - ``test=registers``, ``reset_traffic``
     - pass
     -
   * - ``test=update``
     - pass
     - 3.1 s
   * - ``test=cdc_reset +seed=1`` to ``4``
     - pass
     -

To show that the checker catches a wrong value, one expected group of a copy
of ``workload.vec`` was changed outside the repository (``expect 0 18150``
to ``18151``). The run ended with ``BENCH FAIL at 974235.0 ns: slice 0:
group 18150, expected 18151``. The gray pair check of the update of length
15 was run once outside the repository on 8 pixels of row 0 instead of rows
0 to 19, and ended with ``BENCH FAIL at 584675.0 ns: update: 56 slice and gray
pair combinations are not driven``.

Mutant check
------------

The mutant check of the sign-off command runs the same bench at both levels.
The slice level puts its mutants in ``u_slice0``. The slice was run before
and after the steps *Deferred write-backs* and *Last pixel of a high word*
were added, on the RTL that defers a write-back by one cycle instead of
holding a row's first read past edge 2. The top level's "before" is the run
that left out the step *Frame strobe behind held rows*; its "after" is the
check run alone (``signoff run signoff/epd_engine.toml --only mutants -j 1``
on RTL ``065da8d``, 2,557 s, with nothing else heavy on the machine), in which
the command's proof and spread steps finished for the first time (each of
their Yosys steps held about 42 GB).

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``epd_engine``
     - 24 of 30
     - 29 of 30
     - 20 of 20
     - 20 of 20
   * - ``epd_slice``
     - 26 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20

The two new steps catch these slice mutants, which survived before:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Caught by
   * - ``state_rmw`` ``held_data_q[15]`` stuck at 0
     - Deferred write-backs. Bit 15 is phase bit 1 of pixel 2 of the
       deferred word
   * - ``state_rmw`` ``read_next[post_bank_q]`` stuck at 1 in ``defer_now``
     - Deferred write-backs, when row 0 follows row 58 (every write-back
       is then late and meets the first reads of row 0)
   * - ``state_rmw`` ``held_bank_q == bank`` stuck at 0 in ``write_held``
       (control)
     - Deferred write-backs, behind row 57
   * - ``frame_port`` ``low_lanes_q[6]`` inverted in ``high_any``
     - Last pixel of a high word

Each of these was also tried outside the sign-off command in a copy of the
RTL with the fault in all four slices and the RTL assertions removed. The
run ``test=update`` then failed with a wrong drive code in the new steps
(for example ``slice 0: group 00000, expected 08214`` for the late
write-backs).

The survivors that remain in the slice are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``frame_port`` ``acc_high_any_q`` inverted (slice)
     - The register is 0 in every cycle, because a step that does not close
       the low word has all its lanes in the low word. The mutant therefore
       acts as a constant 1, which adds a write of the high word with an
       empty bit mask at the last step of a row. The bank is unchanged, and
       the extra bank cycle falls where a row whose pixels all finish also
       writes, which the prefetch already absorbs. Not proved

The last top-level run left six survivors, and its proof step, which would
have set aside equivalents and RAM pin changes, was killed for memory. Each
was traced through the RTL and through the mutated netlist that the command
wrote, and each that can be written in RTL was applied by hand to a copy of
the RTL outside the repository and run through all twelve runs. Numbers are
those of that run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - 15, ``epd_reset_sync`` ``stage1`` never reset (``clk`` domain)
     - Caught by ``test=reset_traffic``. The ``clk`` domain leaves reset one
       edge early, so ``pclk`` sees the end of the reset one edge early. The
       hand copy failed with ``STATUS read at pclk edge 2 after clk edge 4 of
       rst_n: ok, CLK_RESET 0, expected 1`` and with a ``WAVE`` read that was
       carried instead of refused. The same fault in the ``pclk``
       synchronizer (not drawn) failed with ``first CTRL write after
       apb_presetn took 1 wait states, expected 2``
   * - 11, ``cdc_gray_count`` pace, bit 2 of ``pace + 1`` inverted
     - Equivalent. The pace counter then runs 0, 5, 2, 7, 4, 1, 6, 3, so it
       still returns to 0 every 8 cycles from reset, and only ``pace == 0``
       is used
   * - 25, ``pixel_lane`` bit 6 of the table index stuck at 0 (slice 3,
       lane 7)
     - Equivalent. In the mutated netlist the cell is the lookup of entry 13
       for target gray 1, with the index 416 + 2 (4 gray + 1). That index
       runs from 418 to 442, where bit 6 is always 0
   * - 23, ``sequencer`` ``line_provisional`` never reset
     - Equivalent while ``clk`` runs during a reset, as the interface
       requires. Without its reset the register still shifts in
       ``window_open``, which is 0 in reset because the frame pipeline is
       reset, and the internal ``clk`` reset lasts at least two ``clk`` edges
       even after a short pulse on ``rst_n``. It therefore holds 0 at every
       release. The hand copy passed all twelve runs
   * - 12, ``wave_table`` ``wave_men`` stuck at 1
     - Not visible at the ports. The table is then read at the held address
       in idle cycles. A ``WAVE`` read answer is taken only with its own read
       and the slices take ``wave_data`` only with ``wave_valid``, so only
       power changes. The hand copy passed all twelve runs
   * - 21, ``u_overlay0`` address bit 4 inverted at the macro pin
     - Not visible at the ports. Every read and write of that buffer passes
       the same pin, so the fault only permutes its addresses. The hand copy
       passed all twelve runs

So the top can catch at most 25 of 30 by tests, one short of the bar of 26,
until the command's proof step runs to its end and replaces the five that
cannot be caught.

Run alone, the proof step did run to its end. It proved 23 and 25
equivalent, set 12 and 21 aside as changes of a RAM's idle pins or order of
words, and drew four more in their place, which the bench caught. Mutant 11
stayed a survivor: its proof was not decided, although the pace counter
still returns to 0 every 8 cycles as traced above. The check passes with 29
of 30 and 20 of 20. Inside a whole run at ``-j 8`` the same two steps run
beside each other and the other checks and are killed for memory, so the
whole run's row stays open (``signoff/pending``). The whole run of r16, on
the bench with the long waveforms, saw the same (25 of 30, 20 of 20).

Proof memory at the top
~~~~~~~~~~~~~~~~~~~~~~~

In run r18 the top's release run (``--release -j 1``, on r17's build) was
started with nothing else on the machine, and the kernel killed the proof
step again, at 43.7 GB, with the command's own process holding about 5 GB
beside it. The step's script (``mutants/proofs/proof.log.cmd``) maps the
whole flat RTL to gates (``memory_map``, ``techmap``) with no optimisation
between. Its input held 2,400 ``$shiftx`` cells from ``pixel_lane.sv``
(60 in each of the 40 lanes), each a 512-bit shifter with a 6- to 11-bit
shift: the lookup ``wave_table[32*entry + 2*(4*gray + to) +: 2]`` shifts
the whole 512-bit table by an index whose constant part selects the entry.
Those cells account for about 12.3 million of the 12.4 million shifter and
multiplexer bits that the step maps (a count made with a script on
``proof.json``, not kept). Synthesis in the flow narrows such shifts first
(Yosys ``peepopt``), so the netlist did not show it.

The lane now takes each entry's 32 bits out by a constant select first and
selects by ``gray`` within them (``rtl/pixel_lane.sv``). The project's
check ``rtl_equiv`` proves the lane equal to its RTL at ``065da8d``
(175 signals matched by name, all proven). On the new RTL the top's check
ran alone at ``-j 4`` (run r18, 377 s) and its proof step ended in under
two minutes in little memory: 29 of 30 and 20 of 20 caught. It proved 23
equivalent, set 12 and 21 aside as before, and left 11 a survivor; 25 of
the old draw, the lookup's index bit, is gone with the wide shifter and the
draw took another mutant there, which the bench caught. The check now runs
in CI at both levels (``make mutants``).

The change alters the synthesized slice: 19,223 cells and 269,429 um2
before buffers, against 19,742 and 273,439 um2 from RTL ``065da8d``, and
the outline that the flow derives from that area is 5.28 um narrower. The
layouts of runs r14 to r17 were built from RTL ``065da8d``. In run r18
(runs/r18_lane_select.rst) the slice was rebuilt on the new RTL and passed
its whole sign-off and release run, its own mutant check included (29 of 30,
20 of 20); the top's build stopped in detailed routing. In run r19
(runs/r19_antenna_rounds.rst) the top was built on the new RTL, and its
mutant check passed inside its whole sign-off run at ``-j 8``: 29 of 30
caught (survivor 11, as before; 12 and 21 set aside by rule and one
equivalent), 20 of 20 in control, the check ending 1,325 s into the run.

Decisions
---------

The bench takes these rules where the interface leaves room:

- A ``WAVE`` write that ends with ``apb_pslverr`` because the ``clk`` domain
  entered reset may still have written the entry, because its answer can be
  lost in the reset after the write is done. The bench accepts the old or the
  new value in that case, and requires the new value after a write without
  error.
- A read of ``CMD`` ends without error and returns 0.
- The frame strobe that begins an update is not counted as a frame error.
  The directed runs also close every update with a whole frame, so they do
  not depend on this rule except after a reset.
- The engine counts host words of each layer separately. An overlay word
  that comes between two background words of a row is counted and stored as
  an overlay word. It does not end the background row or the load, and with
  ``host_last`` = 0 it is no stream error.
- A frame strobe that comes after the strobe that ended an update, however
  soon, is outside the update and counts no frame error.

Not covered
-----------

- Scan shift and scan capture. ``scan_mode``, ``scan_en`` and ``scan_in`` are
  held at 0.
- ``LANES`` from 6 to 9. The model and the vector generator take 5 or 10
  lanes only, and the RTL has no check that refuses the values between.
- ``LANES`` = 5 at gate level, in timing or in sign-off. Only the RTL bench
  runs at 5 lanes.
- A ``clk`` reset in the middle of a row, while groups are in flight. The
  directed runs assert ``rst_n`` only when no row is in flight.
- A strobe in the first ``clk`` cycle after ``rst_n`` has no visible effect at
  the ports outside an update, so the first-cycle check of the ``clk`` domain
  covers the host stream only.

Release 1.2: stop command
-------------------------

Release 1.2 adds ``CMD.STOP`` and ``STATUS.STOPPED``. The testbench of
release 1.1 stays as it is in ``tb/epd_tb.sv``. The release 1.2 bench is
that file with ``eco/stop_tb.patch`` and ``eco/mend_tb.patch`` applied, which
``make eco-rtl`` writes to ``build/eco/src/tb/epd_tb.sv`` beside the patched
RTL. You build and run it with::

   make eco-rtl
   make -f eco/bench.mk eco-bench
   make -f eco/bench.mk eco-lanes

``make eco-rtl`` applies the patches of ``ECO_PATCHES`` in the order listed
(``stop_rtl``, ``stop_tb``, ``mend_rtl``, ``mend_tb``, ``reset_rtl``) and
fails when one of them is missing. ``eco/reset_rtl.patch`` is the slice's
synchronous reset of the registers that reach its banks. To see the tests of
the RTL mend fail, you build a copy without ``eco/mend_rtl.patch`` in a
folder of its own::

   make eco-rtl ECO_SRC=build/eco/src_before \
     ECO_PATCHES="eco/stop_rtl.patch eco/stop_tb.patch eco/mend_tb.patch"
   make -f eco/bench.mk eco-bench ECO_SRC=build/eco/src_before ECO_BENCH_DIR=build/eco_bench_before

The bench runs in Verilator, which has two states, so it cannot show an
output that stays unknown after reset. ``make xcheck-eco`` (in CI) runs the
project's four-state reset bench (``scripts/xcheck_reset_tb.v``, see
:doc:`checks`) on the patched RTL, synthesized to generic gates by Yosys,
at 10 and at 5 lanes, with the resets together, ``rst_n`` pulsed and
released before ``apb_presetn`` is first asserted, and the other way round,
each followed by ``CMD`` writes and a ``WAVE`` write and read. On the request
unit of ``eco/mend_rtl.patch`` at ``f9930b7``, whose acknowledge stayed
unknown when ``rst_n`` ended before ``apb_presetn`` began, the second order
fails at both lane counts; you repeat that with::

   git show f9930b7:eco/mend_rtl.patch > build/mend_rtl_f9930b7.patch
   make eco-rtl ECO_SRC=build/eco/src_f9930b7 ECO_PATCHES="eco/stop_rtl.patch \
     eco/stop_tb.patch build/mend_rtl_f9930b7.patch eco/mend_tb.patch eco/reset_rtl.patch"
   make -f eco/bench.mk eco-xcheck ECO_SRC=build/eco/src_f9930b7 ECO_XCHECK_DIR=build/eco_xcheck_f9930b7

``eco-bench`` runs the twelve runs of ``designs/epd_engine_stop.json`` at 10
lanes, reading their plusargs from that file. ``eco-lanes`` builds the
patched top with ``LANES`` = 5, writes the release 1.2 vectors for 5 lanes
with ``model/gen_vectors.py --release 1.2 --lanes 5`` and runs the stop tests
alone. Both print one line per run, with its verdict and time, and refuse a
patched copy that is older than a patch in ``eco/``.

Changes to the release 1.1 runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release 1.1 run still runs with its own plusargs and checks, with
these changes on purpose:

- In ``test=registers`` a ``CMD`` write of 8 is a stop while idle, which ends
  without error and changes nothing (``STATUS`` reads 0 under mask 0x1F).
  Writes of 0x9, 0xC and 0xF are refused. A write of 0x18 is a stop, because
  ``CMD`` bits above bit 3 are ignored like every field that is not listed.
- The vector runs read ``tests/cases_stop`` (``+vectors`` still overrides it).
  Of its release 1.1 scenarios only ``apb.vec`` differs, in the same write of
  8. The vector player also reads the ``until`` command of those files.
- ``STATUS`` masks that take bit 4 now check ``STOPPED`` as well.

A plusarg ``+then=NAME`` runs further tests in the same simulation after the
first one, separated by ``+`` (``+then=stop_cdc+stop_wait``). Before each of
them both resets are pulsed for their minimum length, so each starts from a
known state whatever the first test left. ``FIGURE pass_cycles`` is still
printed by the workload run.

.. list-table::
   :header-rows: 1
   :widths: 42 10 48

   * - Run
     - ``pclk``
     - Stop test behind it
   * - ``test=workload``
     - 40 ns
     - ``stop_sweep``
   * - ``test=strobes``
     - 40 ns
     - ``stop_retry``
   * - ``test=rects``
     - 40 ns
     - ``stop_force``, then ``fill_retry``
   * - ``test=apb``
     - 40 ns
     - ``stop`` (vectors ``tests/cases_stop/stop.vec``)
   * - ``test=resets``
     - 40 ns
     - ``stop_wait``, then ``counts_stop``
   * - ``test=registers``
     - 40 ns
     - ``stop_resets``, then ``answer_reset``
   * - ``test=update``
     - 37.3 ns
     - ``stop_retry``
   * - ``test=reset_traffic``
     - 37.3 ns
     - ``stop_resets``
   * - ``test=cdc_reset +seed=1`` and ``2``
     - 37.3, 40 ns
     - ``stop_cdc``
   * - ``test=cdc_reset +seed=3`` and ``4``
     - 41.7, 38.9 ns
     - ``stop_cdc``, then ``stop_wait`` and ``stop_force``

Stop tests
~~~~~~~~~~

The directed stop tests use the reference state of the directed runs, which
gains a held stop and ``STOPPED``. A stop is held when it is taken while an
update lasts (pending or running). A held stop ends a pending update at its
first frame strobe with no row read, and a running one at the next frame
strobe, clean or not. ``STOPPED`` is set unless that frame was clean, and a
start or a ``clk`` reset clears both. Except in the sweeps, every stop is
written at least one whole transfer away from any frame strobe, so the
reference does not depend on the edge at which it is decided.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Stimulus and check
   * - ``stop_sweep``
     - The stop's decision swept across the first frame strobe of an update,
       then across a later frame strobe's decision (below). Needs ``pclk`` at
       exactly 40 ns
   * - ``stop_retry``
     - Each update is stopped after its arm frame, and ``CMD.START`` is
       retried until taken, with a ``STATUS`` read after every refusal. A
       refused start after a ``STATUS`` read with ``UPDATE`` at 0 fails the
       run. The new update must drive all 300 rows (12,000 groups) and match
       the reference. ``STATUS`` shows ``UPDATE`` at 1 and ``STOPPED`` at 0
       after the accepted start, and ``IRQ_STATUS.DONE`` is set after every
       accepted start, also one taken 1 or 2 cycles after idle
   * - ``stop_wait``
     - A stop in the preparation of a start and one while the update waits
       for its first frame strobe, with ``CMD.START``, ``CMD.FILL``,
       ``CMD.LOAD``, a ``WAVE`` read and a ``WAVE`` write refused and a
       second stop taken in between. Then a frame strobe with a line strobe
       3 cycles behind it and three more rows: no valid group, ``UPDATE``
       falls, ``DONE`` is set, ``COUNTS`` stays 0 and no error flag is set.
       The same with a stop after row 99 of a running update, where the
       short frame's own frame error counts and the line strobe 3 cycles
       behind does not. Then stops while idle, during a fill and during a
       load, which change nothing (the fill and the load go on and
       ``STOPPED`` keeps its value), an update after them that runs to its
       clean end, and a stop held in the clean frame that ends an update
       (``STOPPED`` stays 0)
   * - ``stop_force``
     - An update of length 15 without ``FORCE`` stopped after three frames,
       which leaves about 980 pixels in the middle of their waveform. A
       forced update of length 3 over the same rectangle must then drive
       them from their old displayed gray to their target, and an update
       without ``FORCE`` after it must arm nothing
   * - ``stop_resets``
     - ``STOPPED`` read again after ``apb_presetn`` alone, a ``CMD.STOP``
       refused while the ``clk`` domain is in reset, ``STOPPED`` cleared by
       ``rst_n``, and ``rst_n`` while a stopped update waits for its frame
       strobe, after which an update must run to its clean end
   * - ``stop_cdc``
     - As the ``CMD.START`` trials of ``cdc_reset``, with ``CMD.STOP`` in a
       running update of length 15: each reset kind in each of ten ``pclk``
       cycles of the transfer. Then a short frame and three rows. Either the
       update ended at that frame strobe with ``STOPPED`` set, or it runs on
       with the reference's codes. A stop that ended without error must have
       ended it, ``rst_n`` must leave no update, ``STOPPED`` and ``DONE`` at
       0, and ``apb_presetn`` alone must never refuse the stop
   * - ``stop``
     - The vectors of the model (see *Test vectors*)
   * - ``counts_stop``
     - A forced update of length 4 over the whole panel, with 40 line
       strobes 2 cycles apart behind its first frame strobe (40 overruns), a
       stop written 10 cycles after that strobe and a frame strobe 62 cycles
       after the last line strobe (one frame error). ``COUNTS`` must read
       0x0128 in the transfer after the ``STATUS`` read that shows ``UPDATE``
       at 0. A ``CMD.START`` follows at once, with no strobe: ``COUNTS`` must
       read 0 in six reads over 1,500 cycles, and ``OVERRUN`` and
       ``FRAME_ERR``, cleared before the start, must stay 0. Then the same
       with 200 overruns (0x01C8)
   * - ``answer_reset``
     - A ``WAVE`` write whose setup phase is sampled at ``pclk`` edge P0,
       with ``rst_n`` falling 0.2, 0.5 or 0.8 of a cycle after each ``clk``
       edge from A-2 to A+4, where A is the third ``clk`` edge after P0, at
       which the write is decided. The write must end with ``apb_pslverr``
       and leave the old value, or end without error with the new one, and
       both outcomes must occur. The same for ``CMD.FILL``, where a fill that
       ends with ``apb_pslverr`` must have written no frame word (rows 0 to
       2 read back by a forced update of length 1). Both sweeps run at four
       phases of ``pclk`` against ``clk``, a quarter cycle apart. Needs
       ``pclk`` at exactly 40 ns
   * - ``fill_retry``
     - ``CMD.FILL`` with its setup phase at ``pclk`` edge P0, then
       ``CMD.FILL`` retried every 7 ``pclk`` cycles from P0+228 or P0+229
       until taken, with ``pclk`` moved 0 to 3 ``clk`` cycles later during
       the first fill. ``IRQ_STATUS`` must read 0x08 at P0+325, while the
       second fill runs. No try may be refused after the earliest taken
       one, and the taken tries must cover four edges in a row from it, so
       the second fill is taken 1, 2, 3 and 4 edges after the first one ends

``answer_reset`` and ``fill_retry`` move ``pclk`` against ``clk`` by holding
one ``pclk`` cycle high for longer. Every other cycle stays at 40 ns, and
both tests put ``pclk`` back on its first phase before they end.

Every ``STATUS`` read of these tests is checked against the final
``STOPPED`` of the update in hand: a read that shows ``UPDATE`` at 0 must show
it. After each stopped update the bench reads ``STATUS`` back to back from
the frame strobe that ends it until ``UPDATE`` reads 0, then requires
``IRQ_STATUS.DONE`` in the next transfer, and after 64 cycles ``STATUS``,
``COUNTS`` and the error flags against the reference.

Facts inside the engine
~~~~~~~~~~~~~~~~~~~~~~~

The bench reaches nothing inside ``dut``, as the sign-off command requires.
Three rules of the plan are about internal registers, so the bench checks
what each of them shows at the ports:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Rule
     - Seen at the ports
   * - The stop hold is 0 whenever the sequencer is idle
     - Every update that follows a stopped one, a stop while idle, during a
       fill or a load, or a ``clk`` reset with a held stop reads its whole
       arm frame and matches the reference. A hold left over would end it
       at its first frame strobe with no row read. ``stop_retry`` does this
       with the start taken on every cycle of the retry period after idle
   * - RUN is never entered with the stop held
     - In every sweep trial before the switch and in ``stop_wait``, no valid
       group follows the first frame strobe, and ``COUNTS`` stays 0 under a
       line strobe 3 cycles behind it
   * - ``STOPPED`` changes before the register that carries ``UPDATE``
       falls
     - No ``STATUS`` read shows ``UPDATE`` at 0 with a ``STOPPED`` other than
       the final one, over back-to-back reads around every end, with the
       ``pclk`` phase moved by one ``clk`` cycle from trial to trial

The first rule can't be fully seen: a hold that is set while idle is cleared
by the next accepted ``CMD.START`` before it can act, so that case is
invisible at the ports (see the mutant table below).

Sweeps
~~~~~~

The exact edge at which the ``clk`` domain decides a ``CMD`` write is not
visible at the ports. The sweeps therefore run with ``pclk`` at exactly four
``clk`` periods, where the crossing takes the same number of edges in every
trial. Each trial takes a reference edge just after a ``pclk`` edge, drives
the setup phase of ``CMD.STOP`` after the fourth ``pclk`` edge from it and
launches a frame strobe g cycles after it. One step of g moves the stop's
decision by one edge against the strobe.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Sweep
     - g
     - Required outcome
   * - First frame strobe
     - 10 to 29
     - The whole arm frame (3,000 groups per slice, equal to the reference)
       and an end at the next frame strobe for small g, no row at all for
       large g, with exactly one switch and at least 9 trials before it and
       3 after it. ``STOPPED`` and ``DONE`` are set in every trial
   * - Later frame strobe
     - 16 trials around the first switch less 6
     - Rows read after the strobe for small g (and an end at the next
       frame strobe, whose short frame counts one frame error), an end at
       that strobe for large g, with exactly one switch, exactly 6 cycles
       of g before the first sweep's switch, because a later strobe is
       decided 6 edges after it is sampled
   * - Retry (``stop_retry``)
     - one retry period
     - The frame strobe that ends the stopped update moves by one cycle per
       trial against a fixed retry schedule (one try every 36 cycles at
       ``pclk`` 40 ns). The accepted starts must then fall on every cycle of
       the period exactly once, so the earliest one is taken 1 cycle after
       idle and the others 2 to 36 cycles after it

In the last run the first sweep switched between g = 21 and 22 (12 trials
with the arm frame read, 8 without) and the second between g = 15 and 16. By
the interface's edge counts a stop decided at edge A ends the update at the
first strobe when A <= S-1, and at a later strobe when A <= S+5. So g = 22
puts A at S-1, and the trials cover A from S+11 (g = 10) down to S-8
(g = 29), which holds the 3 edges before and 8 after the strobe that the
plan asks for. The retry trials took the start 1
to 36 cycles after idle. ``IRQ_STATUS.DONE`` was set in each of them,
including those where the start was taken 1 or 2 cycles after idle, where
``UPDATE`` is low for only 2 ``clk`` cycles. The bench now requires ``DONE``
after every accepted start of the retry test.
With ``pclk`` at 37.3 ns the retry test runs 12 trials at a drifting phase
and checks the same outcome, but not the spread of the acceptance.

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from these commands, run on the patched RTL and bench
of ``make eco-rtl``, in Verilator 5 on RTL only. No gate-level run of the
release 1.2 bench has been made.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``make -f eco/bench.mk eco-bench``
     - 12 of 12 runs pass, 27.3 s together. ``FIGURE pass_cycles 3004``.
       The slowest are ``test=update`` with ``stop_retry`` (4.1 s) and
       ``test=strobes`` with ``stop_retry`` (3.5 s)
   * - ``make -f eco/bench.mk eco-lanes``
     - 12 of 12 stop runs pass at ``LANES`` = 5, 12.9 s together, with the
       same switches (g = 22 and 16) and acceptance 1 to 36 cycles after
       idle
   * - ``signoff run signoff/epd_engine_stop.toml --only lock,design,bench``
     - design and bench pass (16 of 16 items of the bench),
       ``bench_pass_cycles`` 3004. That clone had no lock beside it, so lock
       compared nothing
   * - ``signoff run signoff/epd_engine_stop.toml --only coverage``
     - 99.495% of lines and 98.853% of branches. Every line and branch of
       the stop logic is reached, and no exclusion is needed
   * - ``signoff run signoff/epd_engine_stop.toml --only mutants``
     - 30 of 30 caught in all and 20 of 20 in control. Mutants 11 and 21
       were set aside by rule. The pace counter of ``cdc_gray_count``, whose
       mutant survived in release 1.1, is gone with the mend

All five rows were run with the RTL mend (``eco/mend_rtl.patch``) and the
bench of ``eco/mend_tb.patch``, the three sign-off rows in the CI run of
commit ``867adc5`` (run r23). The same stop runs at 10 lanes also pass
(12 of 12, 10.8 s).

Tests of the RTL mend
~~~~~~~~~~~~~~~~~~~~~

``eco/mend_rtl.patch`` mends three faults of the release 1.2 RTL. ``COUNTS``
lagged a burst of events, because the count crossing stepped once every 8
cycles, and a start took its bases from the ``clk`` totals while ``pclk``
still showed the older counts. A ``WAVE`` write decided on the edge before
the ``clk`` reset asserted was carried out, but its acknowledge was cleared
by the reset before ``pclk`` saw it, so it ended with ``apb_pslverr``. A
fill that ended 1 or 2 cycles before the next fill was taken left the
crossing of ``STATUS.FILL`` low for too short a time for ``pclk``, so
``IRQ_STATUS.FILL`` was lost. The mend carries the end of every fill and
update to ``pclk`` as a toggle. ``counts_stop``, ``answer_reset`` and
``fill_retry`` test these faults at the ports. Each was run alone with
``pclk`` at 40 ns, on a copy without the mend (``stop_rtl``, ``stop_tb`` and
``mend_tb``) and on the copy with all four patches, at 10 and at 5 lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 48 20 16

   * - Test
     - Without the mend, 10 and 5 lanes alike
     - With the mend
     - Simulated, wall clock
   * - ``counts_stop``
     - ``COUNTS 0113 when STATUS shows the end, expected 0128`` (0x013B
       instead of 0x01C8 after 200 overruns), ``COUNTS 00f4 12 cycles after
       the next start``, and ``OVERRUN`` set again after the start, 13
       failures
     - pass at both lane counts, 0x0128 and 0x01C8, then 0 in every read
     - 369 us, 0.4 to 0.5 s
   * - ``answer_reset``
     - ``err with entry 03223a6c (old 566b3ba0, new 03223a6c)`` whenever
       ``rst_n`` falls between edges A and A+1, at every ``pclk`` phase, 12
       failures. Refused fills wrote no frame word
     - pass at both lane counts. Only a fall between A-2 and A-1 is refused
     - 1.15 ms, 1.1 to 1.4 s
   * - ``fill_retry``
     - ``IRQ_STATUS`` reads 0x00 while the second fill runs when it was taken
       1 or 2 edges after the first fill ended, 2 failures
     - pass at both lane counts, taken 1 to 4 and 25 to 28 edges after the
       end
     - 161 us, 0.2 s

The ``DONE`` check that ``stop_retry`` gained passes with and without the
mend, at 40 ns and at 37.3 ns. Without the mend ``UPDATE`` crosses from a
register one edge behind the sequencer, so a start taken 1 cycle after idle
still leaves it low for 2 ``clk`` cycles, and by the RTL the ``pclk`` edge
after the start's decision falls inside them unless ``pclk`` is slower than
40 ns. ``stop_retry`` alone at 41.7, 43.1 and 44.9 ns without the mend also
passed, but its 12 trials at a drifting phase need not meet that edge.

Without the mend ``make -f eco/bench.mk eco-bench`` fails exactly the three
runs that carry these tests (``test=rects``, ``resets`` and ``registers``),
and the other nine pass. With the mend no existing run changed its outcome, and no exact edge count
of the stop tests moved: the switches stayed at g = 22 and 16, the retried
starts still fill 1 to 36 cycles after idle, and ``STATUS`` showed the end of
the stopped updates of ``counts_stop`` 34 cycles after the frame strobe, as
without the mend.

With the first version of ``eco/stop_rtl.patch`` the runs ``test=apb`` with
``stop`` and ``test=resets`` with ``stop_wait`` failed, for example with
``stop in the middle of an update: overrun and frame error counts: read 014
= 00000101, expected 00000100``. An overrun held for the decision of the
frame strobe that ended a stopped update was still counted at that decision.
The current patch settles held errors only when the decision does not end
the update, and both runs pass.

Stop-logic mutants by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw of the sign-off mutant check held no mutant in the stop logic. Each
mutant below was therefore applied by hand to a copy of the patched RTL
outside the repository and run through the twelve runs, stopping at the first
failing run.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Outcome
   * - ``stop_held`` set without ``update_busy``, or never set; ``stop_accept``
       stuck at 0; STOP refused always or while busy; ``command_stop``
       constant bit 0 inverted; ``request_command`` bit 3 stuck at 0
     - Caught by ``stop_sweep`` or by the first ``CMD.STOP`` of it
   * - ``WAIT_FRAME`` leaves for idle without the held stop, or
       ``stop_first`` without the ``WAIT_FRAME`` state; ``update_ended``
       without ``stop_held``, or with ``stop_held`` in place of ``decide``
     - Caught by ``stop_sweep``
   * - ``STOPPED`` not cleared by a start, not set at the first strobe, or
       set at a clean end; ``STATUS`` bit 4 stuck at 0 or taken from
       ``UPDATE``
     - Caught by ``stop_sweep``, except the clean end, caught by a
       ``STATUS`` read of ``workload.vec``
   * - Held errors settled at every decision that is not clean (the first
       version of the patch)
     - Caught by ``stop.vec`` and by ``stop_wait``
   * - ``stopped`` never reset
     - Caught by ``stop.vec`` (``STATUS`` after ``rst_n``)
   * - ``STOPPED`` crossing from a copy 2 ``clk`` edges late
     - Caught by ``stop_retry``: ``STATUS 00000100 shows UPDATE 0 with
       STOPPED 0, expected 1``
   * - ``stop_held`` set while idle (``update_busy`` stuck at 1); not
       cleared at the end of RUN, at the first strobe or by a start;
       never reset
     - Survive. Each leaves the hold at 1 while idle, or removes one of two
       clears where the other acts first. The only way from idle into an
       update is an accepted ``CMD.START``, which clears the hold, so no
       port can show the difference
   * - ``STOPPED`` crossing from a copy 1 ``clk`` edge late
     - Survives. ``STOPPED`` and ``UPDATE`` then change on the same edge
       and cross through equal synchronizers, so in zero-delay simulation
       every ``pclk`` edge samples both alike. The one-edge margin guards
       synchronizers that resolve differently, which the RTL bench cannot
       model

Not covered in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register of the stop hold and the order of ``STOPPED`` and ``UPDATE``
  are checked only as far as the ports show them (see the survivors above).
  A hold left at 1 while idle is not detected.
- The acceptance edge of a stop is inferred from the sweeps with ``pclk`` at
  40 ns. At other ``pclk`` periods the retry runs check the outcome only.
- The stop tests run at 5 lanes only in RTL, through ``make -f eco/bench.mk
  eco-lanes``. The 5-lane runs of release 1.1 (``tb/lanes.mk``) are not run
  on the patched bench.
- ``answer_reset`` and ``fill_retry`` run with ``pclk`` at 40 ns only. No
  test retries a start behind an update's end with a slower ``pclk``, where
  the level crossing without the mend could lose ``DONE``.
- A ``clk`` reset while a row is in flight, and scan, as in release 1.1.

Decisions for release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``CMD`` bits above bit 3 are ignored, so 0x18 is a stop.
- The tests that follow ``+then`` start from both resets, so that a stop test
  never depends on what the first test left.
- ``IRQ_STATUS.DONE`` must be set for every update that ended and
  ``IRQ_STATUS.FILL`` for every fill, also when a start or fill taken 1 or 2
  cycles after the end hides the fall of ``UPDATE`` or ``FILL`` from
  ``pclk``.
- In ``answer_reset`` a ``WAVE`` write that ends with ``apb_pslverr`` must
  leave the entry unchanged, as for any refusal. The ``WAVE`` trials of
  ``cdc_reset`` keep the looser rule of release 1.1 (see *Decisions*),
  which accepts the new value after an error.
- The plan says that a later strobe sampled up to six edges before the
  stop's acceptance can end the update. The bench reads this as six edges
  more than at the first frame strobe, which agrees with the interface's
  counts (A <= S-1 at the first strobe, A <= S+5 at a later one) and is what
  the two sweeps check.
