Design review
=============

The plan in :doc:`specification` was reviewed by readers who had no part in
it and were given only the requirements and the plan. Each row below is a
case that they worked through the plan and showed to fail. Rows 1 to 14 come
from the first review. Rows 15 to 18 come from a second review of the fixed
plan. Each fix is in the specification, and no requirement was eased.

The last column names the test or run that covers the row. "This round" marks
a row that is covered by a bench run, an RTL assertion or the floorplan check,
which run in CI. "Full pass" marks a row that waits for the first full pass to
GDS. No result is recorded here. The results are kept in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - 1
     - The register that drives the slices' ``rst_n`` sat before the
       ``scan_mode`` bypass and in a chain. A 0 shifted through it reset a
       whole slice in the middle of a scan shift.
     - serious
     - The bypass is placed after that register, at the driver of the slices'
       ``rst_n``.
     - After routing: ``scripts/scan_shift.py`` through each chain, with zeros
       held in that register.
   * - 2
     - ``apb_presetn`` alone cleared a start request that the ``clk`` side had
       already taken, and the ``clk`` side ran a second start. With ``rst_n``
       held, a waveform-window access waited for the whole reset with
       ``apb_pready`` low.
     - serious
     - Each reset is synchronized into the other domain, and both halves of
       each handshake are held clear while either side is in reset.
       ``CMD`` and ``WAVE`` accesses end at once with ``apb_pslverr`` while
       the ``clk`` domain is in reset. Minimum reset lengths are stated in
       cycles of both clocks.
     - Now: ``+test=resets`` and ``+test=cdc_reset`` with seeds.
   * - 3
     - Strobes 11 and then 10 cycles apart held the second row one cycle, so
       the third row's first read fell on the second row's last read. A word
       was lost and two write-backs met. A frame strobe out of step put the
       reads of words 0 to 3 on banks that were being written back. In 5-lane
       mode the old one-gap rule delayed each row once more.
     - serious
     - A row's first read is issued at the later of the edge after its
       strobe and the edge after the previous row's last read. It is held one
       more edge when its bank is being written back.
     - Now: Assertion in ``state_rmw`` that no bank is read and
       written in one cycle, and ``+test=strobes`` with periods 11 then 10,
       random periods 10 to 14 and an out-of-step frame strobe.
   * - 4
     - Strobe 50 came 9 cycles after strobe 49 and was ignored, so rows 51 to
       299 each got the codes of the row above.
     - serious
     - An early strobe still advances the row count. Its row is not read, its
       codes go out as 00 with valid low, and an overrun is counted. An update
       ends only after a clean frame.
     - Now: ``+test=strobes`` with early, late and extra strobes and
       frame strobes out of step.
   * - 5
     - After a ``clk`` reset in mid-update, or at power-up, the state banks
       held nonzero phases. Pixels outside the new rectangles ran on, and a
       length below the old phase wrapped at 15.
     - serious
     - The target load writes whole words with phase 0. The arm frame writes
       each pixel, with phase 1 when armed and 0 otherwise.
     - Now: ``+test=resets`` (reset in mid-update, then a smaller
       rectangle). After routing: ``signoff`` gatesim from random memory
       contents.
   * - 6
     - Nothing initialized the frame bank. A pixel whose random displayed gray
       equalled its target was never armed, and armed pixels used a wrong
       "from" gray.
     - serious
     - The frame fill writes the frame bank from a register, and the force
       bit arms each pixel inside the rectangles whatever the diff gives.
     - Now: ``+test=workload`` (fill, full load and forced update
       against the model).
   * - 7
     - Counted from the edge that launches the strobe to the edge at which the
       panel captures the codes, the path took 7 cycles, and 8 with a held
       row start.
     - serious
     - The strobe is buffered from the top port straight into each slice's
       port register. The count is 6, or 7 with a held row.
     - Now: Bench assertion of the strobe-to-code latency in each row
       by the strict count, in ``+test=workload`` and ``+test=strobes``.
   * - 8
     - SRAM clocks 0.45 ns early plus a flop window of 0.25 ns gave 0.70 ns
       of spread with no margin, while trees of this size in the kit spread
       flops by about 0.35 ns.
     - serious
     - SRAM clock pins lead the earliest flop by at most 0.2 ns, the flops of
       both levels stay within 0.4 ns, and skew is measured as the spread of
       sink arrivals.
     - After routing: ``scripts/clock_report.tcl`` per slice and macro group and
       ``scripts/flat_timing.tcl``, at each corner and mode, and ``signoff``
       clocks.
   * - 9
     - The plan gave 0.85 and 0.34 ns of SRAM input hold, but ``A_DIN`` and
       ``A_BM`` need 1.05 to 1.11 ns at the slow corner and 0.41 ns at the
       fast corner.
     - serious
     - Figures corrected. About one delay cell per driven SRAM input is
       budgeted against the 10% hold-buffer limit, and ``A_BM`` is tied where
       whole words are written.
     - After routing: ``scripts/hold_buffers.py`` on the routed design and
       ``signoff`` slack.
   * - 10
     - With the slices at 52%, the 2:1 outline and the 191 um tall 512x32
       macro, the top's free area leaves it between 30 and 49%, not at 52%.
     - serious
     - The slices at 52% and the 2:1 outline set the die, and the north strip
       is the least that holds the overlay buffers. The top's measured
       utilization is reported against 52%, and the shortfall is listed with
       its cause.
     - Now: ``flow/check_floorplan.py`` in CI. After routing:
       ``scripts/utilization.py`` on the placed top.
   * - 11
     - Straps fed only at the east and west ends drop about 1% on stock
       TopMetal2 alone, which used the top's whole share of 1.0%.
     - minor
     - The split is 1.0% in a slice and 1.5% at the top, and the TopMetal2
       straps are sized for the edge feed (15 um at 100 um pitch, 0.2%).
     - After routing: ``signoff`` ir at both levels, ``scripts/ir_split.py`` and
       ``scripts/tm2_spacing.py``.
   * - 12
     - A reset edge 0.2 ns before a write edge changed a macro's address
       inside its hold window.
     - minor
     - Registers that drive SRAM pins have no reset (see also row 16).
     - ``+test=cdc_reset`` (each reset in each cycle of a ``WAVE`` write, on
       the RTL and, through ``signoff`` gatesim, on both netlists). The path
       through the cleared flops is timed only by
       ``scripts/flat_timing.tcl`` (row 16).
   * - 13
     - One single-port overlay buffer cannot give the two words that a
       background word needs in one cycle, so a load took 120,000 cycles.
     - minor
     - Even overlay words go to ``u_overlay0`` and odd ones to
       ``u_overlay1``.
     - Now: Load time in ``+test=workload``.
   * - 14
     - Merging two overlapping rectangles into their bounding box armed
       pixels inside neither.
     - minor
     - The row mask is the OR of the rectangles, and only unions that are
       rectangles themselves are merged.
     - Now: ``+test=rects`` with overlapping, nested, adjacent and
       edge rectangles against the model.
   * - 15
     - A row skipped in the arm frame was never updated while the update
       reported done. An overrun in the arm frame left its pixels at phase 0
       for good, an early frame strobe in the arm frame lost the remaining
       rows, and a skipped last active row in a later frame ended the update
       with its pixels partly driven.
     - serious
     - Each row has an armed bit, cleared at start and set by the row's first
       accepted read. The update ends only after a clean frame, with all 300
       rows read, no overrun or frame error and no pixel driven.
     - Now: ``+test=strobes`` with an overrun and an early frame
       strobe in the arm frame and a skipped row in a later frame.
   * - 16
     - An asynchronous reset assertion could write a wrong SRAM address
       through the unreset pin registers of ``u_wave``. A reset edge just
       before a clock edge cleared the upper address bits while the write
       enable was still captured, and the macro's own timing could be broken.
     - serious
     - The internal ``clk`` reset asserts and releases on clock edges (reset
       synchronizer, then one register, then the scan bypass). Everything that
       feeds an SRAM pin register changes only after a clock edge and is
       timed like any data path.
     - ``+test=cdc_reset`` with each reset in each cycle of a ``WAVE``
       write, ``scripts/xcheck_reset.py``, ``signoff`` slack (setup, hold,
       recovery and removal of the registered reset). Setup and hold from
       the asynchronous clears through the cleared flops into the SRAM pins
       and the unreset registers that feed them are timed only by
       ``scripts/flat_timing.tcl``. On release 1.1's slice it fails:
       ``slice_strobe``, ``frame_port`` and ``state_rmw`` reach the banks'
       pins and pin registers from cleared flops, and the slice misses
       setup at the slow corner (flat -4.266 ns, run r24). Release 1.2
       mends it with a synchronous reset of those registers
       (``eco/reset_rtl.patch``), laid out as an ECO of the routed slice in
       run r25 and closed in run r26, where flat timing of those paths
       meets (setup +0.563 ns slow, hold +1.089 ns fast). The sign-off
       configurations do not set ``sta_preset_clear_arcs_enabled``,
       because with it every path from a reset's assertion is timed, also
       into registers and outputs that the same reset clears, and those
       paths would need exceptions with a proof that the project does not
       have.
   * - 17
     - An APB reset cleared command data that the ``clk`` domain was still
       using (rectangles, waveform-window address and data, the waveform
       length).
     - serious
     - Request data sits in ``pclk`` holding registers with no reset, loaded
       when the request is raised and steady until acknowledged. The
       rectangle registers have no reset. The ``clk`` side takes a snapshot
       of rectangles, band, length and force at the accepted start.
     - Now: ``+test=cdc_reset`` with ``apb_presetn`` in each cycle of
       a transfer, with seeds. After routing: ``signoff`` crossings.
   * - 18
     - Waveform accesses, starts and fills during an update had no defined
       outcome and could hang APB.
     - serious
     - The ``clk`` domain decides each request and answers through the
       handshake. A request is refused with ``apb_pslverr`` and no effect
       while an update or fill runs, as listed in the refusal table of
       :doc:`interface`.
     - Now: ``+test=apb``.
   * - 19
     - After a period of 11 and rows at the minimum period, every row is held
       one cycle. A frame strobe in the same cycle as a line strobe then sends
       row 0 onto the bank being written back, so its first read waited a
       second cycle and its codes reached the panel 8 edges after the strobe.
       The plan's claim that one cycle of hold is always enough failed here.
     - serious
     - A held row takes the first free edge and is never held again. A
       write-back that meets it is deferred by one cycle into a one-entry
       buffer, so it lands 5 cycles after its read, inside the limit of five.
       An exhaustive check of the rule over every strobe pattern passed.
     - Now: ``+test=update`` (the strobe pattern above) and the RTL
       assertions of ``state_rmw`` in the bench runs with assertions on.
   * - 20
     - After resets of both domains that end together, the ``pclk`` copy of
       the ``clk`` reset flag could stay low, because the flag clears one
       ``clk`` edge after the reset while ``pclk`` is still in its own reset.
       The ``COUNTS`` bases, which have no reset, then kept their power-up
       values, and ``COUNTS`` read 0x22e5 after reset in gate-level runs
       from random starts.
     - serious
     - ``cdc_reset`` holds a second flag from each ``clk`` reset until its
       ``pclk`` copy has come back through a synchronizer, and the bases clear
       on that copy as well.
     - Now: ``signoff`` gatesim from random starts (``+test=apb`` and
       ``+test=registers``).
   * - 21
     - ``update_busy`` was ``state != STATE_IDLE`` of the sequencer, two
       state bits ORed straight into the ``pclk`` synchronizer. From
       PREPARE to WAIT_FRAME both bits change, so the level could pulse low,
       and ``pclk`` could take the pulse as the end of the update (a false
       IRQ_DONE and a STATUS read as idle). Found by sign-off's crossing
       check after the freeze.
     - serious
     - A ``clk`` register (``update_busy_held``) sits between the sequencer
       and the synchronizer. The request unit keeps the unregistered level,
       so its refusals are unchanged.
     - Now: ``signoff`` crossings (synchroniser entry on
       ``update_busy_held``) and the bench.
   * - 22
     - The waveform SRAM's data register sampled the held ``pclk`` request
       data on every ``clk`` edge, also while the data changed, although the
       SRAM wrote it only on an access. Found by sign-off's crossing check
       after the freeze.
     - minor
     - The register loads only on an access, which follows the synchronized
       request.
     - Now: ``signoff`` crossings (qualified entry of the request data) and
       the bench.

Release 1.2: stop command
-------------------------

The plan's section on the stop command was reviewed by a reader who had no
part in it and was given the requirements, that section, the released
interface specification and the released RTL of the sequencer, request unit,
APB registers and top. The rows below keep the numbers of that review, which
are its own and not those of the table above. Each fix is in
:doc:`specification` (Release 1.2: stop command) and :doc:`interface` (Stop),
and no requirement was eased. The bench runs named below are the ``+then=``
tests of ``eco/stop_tb.patch`` (:doc:`verification`, Release 1.2: stop
command).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - 15
     - The frame strobe that begins an update has no clean-frame decision.
       A stop taken in PREPARE or WAIT_FRAME ended the update only a whole
       arm frame later, while one taken 3 edges after the first strobe ended
       it before row 0, so moving the acceptance by four edges switched
       between no row and 300 armed rows.
     - serious
     - A stop held when the first frame strobe is sampled returns the
       sequencer from waiting to idle on that edge, with no row read or
       armed. A stop taken after that strobe ends the update at the next
       frame strobe's decision.
     - ``stop_wait`` (a stop in PREPARE and one in WAIT_FRAME, then a frame
       strobe with a line strobe 3 cycles behind: no ``panel_valid``,
       ``UPDATE`` falls, ``DONE`` set, ``COUNTS`` unchanged) and
       ``stop_sweep`` (acceptance swept across the first strobe, one
       switch). RUN entered with the stop held is checked at the ports (no
       row read after a held stop), because the bench may not look inside the
       design.
   * - 16
     - The update's span was tied to ``STATUS.UPDATE``, a ``pclk`` view. A
       stopped update followed by a ``CMD.START`` accepted one cycle after
       idle kept the stop held, and the new update ended at its first strobe
       with no row driven.
     - serious
     - For the stop, an update lasts from the accepted ``CMD.START`` until
       the sequencer returns to idle. The hold clears at idle and at every
       accepted start, and ``STOPPED`` is set only from a held stop.
     - ``stop_retry`` (start retried until accepted, with the ``pclk``
       phase swept so that acceptance lands 1 to 36 ``clk`` cycles after
       idle; every new update reads all 300 rows). The hold's value while
       idle cannot be seen at the ports, and five mutants of its clears
       survive for that reason (:doc:`verification`).
   * - 17
     - New flops placed next to their fan-in and hooked to the nearest leaf
       and chain put the ``pclk`` synchronizer on a ``clk`` leaf or in a
       ``clk`` chain, split its two stages, and could give a leaf a ninth
       sink or a new leaf buffer.
     - serious
     - Each new flop joins a leaf of its own clock that then drives at most
       seven sinks and a chain of its own clock. The synchronizer's stages
       sit beside ``u_update_sync`` and enter the ``pclk`` chain as a pair.
       New scan-enable pins get a leaf buffer of their own, since every leaf
       of that tree drives its limit of eight.
     - ``signoff`` on ``signoff/epd_engine_stop.toml`` (crossings, equiv,
       electrical, frozen), ``scan_shift`` on the ECO netlist, and the ECO
       patch report (each new register's clock root against its RTL clock,
       the widest clock leaf)
   * - 18
     - The router moves neighbouring wires and the clock trunks, and the
       changes sit next to the trunk's split.
     - serious
     - The changed nets are routed with every other net held as special
       wiring. Held nets whose lowest wires cross a new cell or a changed
       pin, or that remain in a round's violations, are released and listed.
       The splice fails unless the nets routed are exactly the changed and
       released ones.
     - ``[frozen]`` ``nets_rerouted`` against the list of changed and
       released nets, and ``clock_compare`` in ``make -f scripts/checks.mk
       checks-eco`` (slice ``clk`` pins and trunk arms against release 1.1
       at both corners)
   * - 19
     - A fill after a stop records the fill gray for a pixel that the panel
       shows at an in-between gray, and no later update arms it.
     - minor
     - :doc:`interface` tells you to end a stop with a forced update over
       the cut rectangles.
     - :doc:`interface` (Stop) and ``stop_force`` against the model
   * - 20
     - A status bit set at acceptance did not precede the fall of
       ``UPDATE``'s crossing register for a stop taken within six edges of
       the decision, and a ``clk`` reset cleared both on one edge.
     - minor
     - ``STOPPED`` is set on the sequencer's return to idle, one ``clk``
       edge before ``update_busy_held`` falls. The claim excludes a ``clk``
       reset.
     - The STATUS reads of every stop test (a read that shows ``UPDATE`` at
       0 shows the final ``STOPPED``). ``STOPPED`` moved onto the same edge
       as ``update_busy_held`` cannot be told apart in a zero-delay
       simulation, and that mutant survives.
   * - 21
     - Copying whole fan-in cones adds far more than the change's own
       logic.
     - minor
     - The cone copy stops at every net whose function the routed top
       already carries, and the bound on cells added is set from a trial
       copy.
     - ``[[goal]]`` ``cells_added`` of ``signoff/epd_engine_stop.toml``
