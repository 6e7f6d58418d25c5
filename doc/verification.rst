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
     - A directed run by name, or else the vector file ``tb/vectors/NAME.vec``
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
       arming, stale overlay rows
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
       access in the first cycle after the release and by a correct update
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
The bench takes the default of 10 lanes for the minimum line period, because
``LANES`` is not visible at the ports.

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
release samples it. After ``apb_presetn`` this access must complete without
wait states. After ``rst_n`` a ``WAVE`` access may be refused inside the window
of 2 to 4 ``pclk`` cycles, and it must succeed 5 cycles later.

Results
-------

The table gives the last run of ``make -f tb/bench.mk bench`` on the RTL
as it stands, in Verilator 5 on RTL only. The twelve runs take about 13 s
together, ``test=update`` about 3 s of it. No gate-level or four-state run of
the bench has been made.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Run
     - Verdict
     - First failure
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
     - fail
     - In the last step (frame strobe behind held rows), row 0 comes 8 edges
       after its line strobe: ``BENCH FAIL at 1820395.0 ns: slice 0: first
       group 828be comes 8 edges after its line strobe, over the limit of 7``
   * - ``test=cdc_reset +seed=1`` to ``4``
     - pass
     -

The ``test=update`` failure is a fault of the RTL against the interface
document, and the step stays in the run. Every earlier step of the run
passes. The slice starts row 0 at edge 3 when the frame strobe that came
with the line strobe of a held row is followed by a line strobe at the
minimum period, and the first group then misses the limit of 7 edges by one.
The step is the last of the run, so that the failure does not hide the
others.

To show that the checker catches a wrong value, one expected group of a copy
of ``workload.vec`` was changed outside the repository (``expect 0 18150``
to ``18151``). The run ended with ``BENCH FAIL at 974235.0 ns: slice 0:
group 18150, expected 18151``. The gray pair check of the update of length
15 was run once outside the repository on 8 pixels of row 0 instead of rows
0 to 19, and ended with ``BENCH FAIL at 584675.0 ns: update: 56 slice and gray
pair combinations are not driven``.

Mutant check
------------

The mutant check of the sign-off command was run at both levels with the
bench as it stands, except that the last step of ``test=update`` was left
out, because with it the run fails without any mutant. The RTL was that of
the commit that shortens the lane lookup, frame-port and row-mask paths, so
the draw differs in part from the one before the new steps. The slice level
runs the same bench with the mutants in ``u_slice0``.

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
     - 24 of 30
     - 17 of 20
     - 20 of 20
   * - ``epd_slice``
     - 23 of 30
     - 27 of 30
     - 18 of 20
     - 19 of 20

At the top level the proofs were cut off (Yosys ended with signal 9), so
three mutants that the earlier run had set aside or proved equivalent now
count as survivors. The new steps catch every survivor of the earlier draw
that the ports can show. The survivors that remain are these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test catches it
   * - ``cdc_gray_count`` pace, bit 2 of ``pace + 1`` inverted
     - Equivalent. The pace counter then runs 0, 5, 2, 7, 4, 1, 6, 3, so it
       still returns to 0 every 8 cycles from reset, and only ``pace == 0``
       is used
   * - ``epd_reset_sync`` ``stage1`` never reset (``clk`` domain)
     - The ``clk`` domain leaves reset one edge early. Outside a load no host
       word is taken, strobes outside an update change nothing that a later
       update reads, and ``CMD`` or ``WAVE`` requests reach the ``clk``
       domain only after the ``pclk`` side sees the end of the reset, 2 to 4
       ``pclk`` cycles later. No port shows the edge
   * - ``wave_table`` ``wave_men`` stuck at 1, overlay buffer address bit 4
       inverted, ``line_provisional`` never reset (top)
     - Set aside or proved equivalent in the earlier run; not tried this
       time because the proof was cut off
   * - ``pixel_lane`` bit 6 of the table index stuck at 0 (slice 3, lane 7)
     - Bit 6 is bit 1 of the entry number. The update of length 15 drives
       every entry over every gray pair in that lane, so the mutated cell is
       most likely one whose entry has bit 1 clear, where the fault changes
       nothing. Not proved
   * - ``frame_port`` ``acc_high_any_q`` inverted (slice)
     - It can only add a write of the high word with an empty bit mask. The
       bank is unchanged, and the extra bank cycle falls where a full-row
       write-back also writes, which the prefetch already absorbs
   * - ``frame_port`` ``pend_data_next[48]`` inverted (slice)
     - With 10 lanes only the high word of a row's last step is ever held,
       and it holds pixels 0 to 9 at most, so the bit of pixel 24 is never
       written
   * - ``frame_port`` ``low_lanes_q[6]`` inverted in ``high_any`` (slice)
     - Visible only when pixel 96 of a slice row with row mod 8 = 0 is the
       one pixel to finish in the high word of the row's last step, and a
       later update reads its displayed gray. No step does this yet
   * - ``state_rmw`` ``pending_addr_q`` loaded when no row is taken (slice,
       control)
     - Visible only for a row held two edges. The last step of
       ``test=update`` makes one, but that step fails without a mutant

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
- ``LANES`` = 5. The bench cannot set parameters.
- A ``clk`` reset in the middle of a row, while groups are in flight. The
  directed runs assert ``rst_n`` only when no row is in flight.
- A strobe in the first ``clk`` cycle after ``rst_n`` has no visible effect at
  the ports outside an update, so the first-cycle check of the ``clk`` domain
  covers the host stream only.
