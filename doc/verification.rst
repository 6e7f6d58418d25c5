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
