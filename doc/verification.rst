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
       ``COUNTS`` and ``IRQ_STATUS`` checked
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
as it stands, in Verilator 5 on RTL only. The twelve runs take about 8 s
together. No gate-level or four-state run of the bench has been made.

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
   * - ``test=registers``, ``update``
     - pass
     -
   * - ``test=reset_traffic``
     - fail
     - First CTRL write after ``apb_presetn`` took 2 wait states
   * - ``test=cdc_reset +seed=1``, ``2``
     - fail
     - A ``WAVE`` read cut by ``rst_n`` ends without error and returns
       00000000 (trials 46 and 48 of seed 1, trial 26 of seed 2)
   * - ``test=cdc_reset +seed=3``
     - pass
     -
   * - ``test=cdc_reset +seed=4``
     - fail
     - A ``CMD.START`` with ``FORCE`` = 1, cut by ``apb_presetn`` in slot 1,
       runs an update that arms no pixel whose target equals its displayed
       gray (slice 1 group 15 is 00000, not e0000)

The failing runs stay in the set and are listed in ``tb/pending``. To show
that the checker catches a wrong value, one expected group of a copy of
``workload.vec`` was changed outside the repository (``expect 0 18150`` to
``18151``). The run ended with ``BENCH FAIL at 974235.0 ns: slice 0: group
18150, expected 18151``.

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
