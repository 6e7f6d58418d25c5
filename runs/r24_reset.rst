Run r24: the slices' reset path through asynchronous clears
===========================================================

Run r24 took up the fourth defect of release 1.1 (release notes): the
internal ``clk`` reset reaches the slices' SRAM pins and their pin registers
through asynchronous clears, on paths that release 1.1's sign-off does not
time and that run r23's flat timing found 4.296 ns too slow at the slow
corner. It was built on the databases of run r23 (release 1.1's slice and
top rebuilt from an empty build), stage by stage from the shell.

Where the reset path runs
-------------------------

On r23's layouts (the ECO top and release 1.1's slice, the slice's netlist
and parasitics from its own sign-off run), the fan-in of every SRAM input pin
and of the D pin of every register that feeds one was traced in OpenSTA, with
the arcs from asynchronous clears to Q timed (``sta_preset_clear_arcs_enabled``).
424 registers with an asynchronous clear lie in those cones. The worst setup
slack through each one's clear, ``func`` mode, slow corner:

.. list-table::
   :header-rows: 1

   * - Registers
     - Worst slack through the clear
   * - Slice: ``slice_strobe`` (``line_q`` worst), ``frame_port`` (the fill,
       the lane flags, the pending write and the prefetch), ``state_rmw``
       (start, read sequencer, schedule, post and held stages)
     - -4.296 ns to -0.122 ns (``fill_gray_q``); ``group_valid`` +0.052 ns
   * - Top: ``slice_load_bank``, ``slice_load_valid``, ``slice_row_read``,
       ``slice_load_data``, the compositor and the waveform table
     - +0.150, +0.408, +0.612, +1.411 ns, and +1.7 to +4.5 ns

The mend therefore makes the slice's registers in those cones take the reset
synchronously (``eco/reset_rtl.patch``), and the top keeps its asynchronous
clears, whose paths flat timing times and finds met. A first version also
converted the compositor's ``host_ready``; the bench rule that
``host_ready`` is high while ``rst_n`` is low, with one edge of grace, then
failed in ``test=resets`` and ``test=reset_traffic``, so the top was left as
it is.

``signoff``'s own timing does not time clear arcs, and was not set to: with
``sta_preset_clear_arcs_enabled`` it times every path from a reset's
assertion, also into registers and outputs that the same reset clears (run
r23's ECO run: -15.611 ns), which would need exceptions with a proof that the
project does not have. That part stays open.

Bench
-----

``make eco-rtl`` with the five patches, then ``make -f eco/bench.mk
eco-bench`` (10 lanes) and ``eco-lanes`` (5 lanes): 0 failing runs at both
lane counts. The CI run of commit ``1e023be`` (``.ci/run`` in a fresh clone,
empty ``HOME``) passed in 43 minutes, with the ECO configuration's coverage
at 99.495% of lines and 98.853% of branches and its mutants at 100% in all
and in control.

Patch of the routed slice
-------------------------

``flow/epd_slice/eco_reset.mk`` synthesizes the patched slice RTL with
release 1.1's settings and patches release 1.1's routed slice with the top
ECO's scripts. From ``eco_0_patch.rpt`` and ``eco_1_patch.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
   * - Proof
     - one round, every sink and reused net proven equal
   * - Cells added
     - 166: 162 gates and 4 buffers that split new nets over eight loads;
       no register
   * - Registers with ``Q`` and ``Q_N`` swapped
     - 6 (``u_strobe`` ``frame_gap_q`` and ``line_gap_q`` bits 0, 1 and 3)
   * - Cells of the new netlist without load, left out
     - 54
   * - Cells removed without load
     - 88
   * - Sinks connected, nets changed
     - 681, 404

Two faults of the patch script were found on the slice and mended. The
flow's floorplan step had removed cells without load from the database (for
example ``u_wave_copy`` ``g_entry[15]`` registers), which the patch then
tried to rebuild; it now leaves them out. A register with an asynchronous
set is built from a cell with a clear that holds the inverted value; where
the new netlist sets it synchronously the cell holds the true value, and
without the swap of ``Q`` and ``Q_N`` the patch rebuilt the cones of every
reader (1,414 gates in a first try, 162 with the swap).

Route of the slice
------------------

The top ECO's route holds every net that the patch left alone as fixed
wiring, routes the changed ones, and releases in later rounds the held nets
in a round's violations. On the slice it did not converge:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Changed nets and the 705 held nets that cross new cells, 12
       iterations a round
     - 186, 167, 184 and 211 violations in four rounds; the last round's 207
       shorts of ten rerouted nets with VDD and VSS on Metal4 over the banks
   * - Metal4 obstructed over the banks' insides
       (``flow/epd_slice/eco_fastroute.tcl``)
     - 162 and 201 in two rounds, nearly all over the banks on Metal5 and
       TopMetal1, among rerouted nets
   * - 40 iterations in one round
     - 162 at iteration 12, 123 at 40
   * - Also the 214 nets that release 1.1 routed across the banks released
     - 1,058 after 8 iterations of the first round; stopped
   * - Every signal net released, clock nets and power held, with the
       slice's own global routing capacities
     - no overflow in the global route; the detailed route fell from 27,550
       to 72 violations in 12 iterations and then stayed between 70 and 118
       for 31 more, each of the later iterations taking 8 to 24 minutes;
       stopped at iteration 43

Over a bank's inside only Metal5 and TopMetal1 are free for signals, and
release 1.1's route has no Metal4 wire or via there. The new gates sit beside
the mean of their pins, and many of those means lie over a bank, so their
nets cross the banks where the held wiring left too few tracks. The first
global route of every signal net used the shared layer capacities and left
2,901 overflows; with the slice's own (``flow/epd_slice/route_layers.tcl``)
it left none. The hold script's message counts the nets of the release list
among those released because they cross new cells.

Release 1.1's own route of every signal net reached no violation in 12
iterations (35 minutes). Why the same router on the same placement with the
clock nets held stalls at about 70 was not found: this run did not read the
last violations, since the round writes its report only at its end. The
slice's ECO therefore has no routed database, and release 1.2 stays on
release 1.1's slice: ``eco/reset_rtl.patch`` is not in ``ECO_PATCHES``, and
``views/epd_slice_reset``, where the top's ECO reads the slice, holds links
to release 1.1's views. ``flow/epd_slice/eco_reset.mk``,
``flow/epd_slice/eco_fastroute.tcl``, ``flow/epd_slice/eco_signal_nets.py``,
``designs/epd_slice_reset.json`` and ``signoff/epd_slice_reset.toml`` stay in
the tree for the next try, outside the build and CI.

ECO of the top
--------------

The top's ECO was built again from release 1.1's routed top with the patches
of run r23 and, for the first time, diodes from
``flow/epd_engine/eco_stop_diodes.txt`` (the 21 antenna nets of r23's
route). Its patch is that of r23 (12 registers, 567 gates, 476 cells
removed, the same frozen exceptions), with 49 diodes beside the gates of the
12 listed nets that the patch has; the other 9 names are not in the patched
database. From the route and final stages' logs:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Nets routed again
     - 3,370
     - 3,430 (five rounds, the last with no violation)
   * - Rerouted nets over the antenna ratio (final stage)
     - 21
     - 14, five of them among the listed ones
   * - Setup slow, hold fast, hold slow (ECO stage, sign-off extraction)
     - +0.035, +0.063, +0.256 ns
     - +0.020, +0.063, +0.256 ns
   * - Slew violators
     - 2
     - 2

Sign-off of the ECO
-------------------

``signoff run signoff/epd_engine_stop.toml -j 12 --record`` on this layout
(bench copy of ``make eco-rtl`` with the four patches of release 1.2):

.. code-block:: text

   PASS  rebuilt, lock, design, size, structure, placement, parasitics,
         bench, grid, slack, corners, crossings, constrained, clocks,
         exceptions, sdc, frozen, macros, gatesim, power, mutants, routing,
         coverage, ir, equiv, rtl, lvs, drc (3 of 3, 59 min), levels, goals
   OPEN  antenna     14 nets, worst 474.11 on _0636_ (Metal3)
   OPEN  electrical  2 pins over the slew limit, worst _2180__eco/B 3.022 ns
   SIGNOFF OPEN epd_engine_stop (not signed off): 30 passed

Setup +0.020035 ns and hold +0.063343 ns (figures of ``runs/signoff.csv``).
The ECO layout is in ``runs/top_eco_r24.png`` (new cells in red).

Project checks on the ECO
-------------------------

``make -f scripts/checks.mk checks-eco`` on this layout, with release 1.1's
slice:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock_report, hold_buffers, exceptions, utilization, tm2_spacing,
       xcheck_reset, scan_shift, rtl_equiv, xcheck_reset_final
     - pass. All ``clk`` sinks spread 0.525 ns slow and 0.268 ns fast, flops
       0.386 and 0.205 ns, the slices' earliest flops 0.086 and 0.037 ns
   * - ir_split
     - failed in the whole run, which it ran before the sign-off report
       existed; run again alone after it: pass (VDD 0.282%, VSS 0.235%)
   * - flat_timing
     - fail on the clear paths alone: setup -4.266 ns (func) and -3.822 ns
       (shift) at the slow corner, ``clk_rst_held_n`` through the clears of
       ``u_slice1/u_state_rmw`` to ``addr_q[2][7]``. Without the clear arcs
       every mode and corner meets: setup +0.020 ns slow, hold +0.051 ns
       fast, boundary setup +0.985 ns in and +1.744 ns out
   * - antenna_strict
     - fail: 30 gates over 200 (46 in r23), worst 480.0
   * - clock_compare
     - fail: slice ``clk`` pins moved by up to +0.0138 ns and the trunk's
       arms by up to +0.0114 ns against release 1.1, over 0.005 ns

Open after this run: the slices' reset path through their clears (the
slice's ECO route), ``signoff``'s own timing of clear arcs, the antenna and
slew faults of the top ECO's new wiring and gates, the clock movement at the
slices, and ``make release`` of release 1.2 from an empty build. The CI run
of commit ``262fc5c`` (``.ci/run`` in a fresh clone, empty ``HOME``)
passed.
