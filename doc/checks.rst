Project checks
==============

The ``signoff`` command judges each level on its own. The scripts in
``scripts/`` measure the targets that it leaves out: timing and clock arrival
across both levels, the hold-buffer share, utilization, TopMetal2 spacing, the
split of the IR drop between the levels, antenna ratios across the slice
boundary in the top's GDS, a four-state reset simulation, a scan shift
through every chain, and the proof that a revised RTL module keeps its
function. Each script prints its progress, ends with
``PASS name`` or ``FAIL name: reason`` and exits non-zero on a failure. A
missing input, an unreadable line, an empty report, a tool crash or a time-out
is a failure.

Running the checks
------------------

Run every check from the project root with::

    make -f scripts/checks.mk checks

or one of them by its name, for example ``make -f scripts/checks.mk
clock_report``. Work files and logs go to ``build/scripts/``. The timing
scripts use 2 threads in each session.

By default each script reads the final views: the sign-off netlists and
parasitics under ``build/signoff/<level>/`` and the flow databases
``6_final.odb``. To check an earlier stage, you name the flow database with
``STAGE``. The netlists are then the synthesized ones, and timing runs without
parasitics::

    make -f scripts/checks.mk checks STAGE=3_place

You can also set any input on its own:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Input
   * - ``SLICE_NETLIST``, ``TOP_NETLIST``
     - Netlists for flat timing, the clock report and the scan shift
   * - ``PARASITICS``
     - 1 to read ``build/signoff/<level>/parasitics/<corner>.spef``, 0 for
       none
   * - ``SLICE_PARASITICS``, ``TOP_PARASITICS``
     - Folders of the SPEF files of each level, in place of
       ``build/signoff/<level>/parasitics``
   * - ``SLICE_ODB``, ``TOP_ODB``
     - Databases for the hold-buffer and utilization scripts
   * - ``TOP_LAYOUT``
     - Top database or GDS for the TopMetal2 check
   * - ``TOP_GDS``
     - Top GDS with the slice and SRAM layouts for the strict antenna check
       (default the flow's ``6_final.gds``)
   * - ``SLICE_REPORT``, ``TOP_REPORT``
     - Sign-off ``report.json`` of each level for the IR split
   * - ``SLICE_SYNTH_NETLIST``, ``TOP_SYNTH_NETLIST``
     - Netlists for the reset simulation (default ``1_2_yosys.v``)
   * - ``LANE_RTL``
     - Lane source that ``rtl_equiv`` proves (default ``rtl/pixel_lane.sv``)
   * - ``ANTENNA_THREADS``
     - Threads of the strict antenna check (default 4)
   * - ``CHECKS_OUT``
     - Folder of the work files and logs (default ``build/scripts``)

Limits
------

Each limit comes from the specification and is checked exactly as written
here.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Script
     - Measures
     - Fails when
   * - ``flat_timing``
     - Setup and hold WNS and TNS of the flat design in ``func`` and
       ``shift`` at the slow and fast corners, and the worst paths into and
       out of the slices. Then, with the arcs from asynchronous clears to Q
       timed, the worst setup and hold paths through a clear into an SRAM
       input pin or into a register without a clear that feeds one ("none"
       where no such path exists), and, printed only, the worst path through
       a clear to any endpoint, which shows that clear arcs are traced
     - any WNS or clear path is negative, the design has no asynchronous
       clear, SRAM input pin or unreset register that feeds one, or no path
       through a clear to any endpoint is found
   * - ``clock_report``
     - Clock arrival at every register clock pin and SRAM ``A_CLK`` pin,
       per slice, per macro group and over both levels
     - the flops of one clock spread by more than 0.4 ns, all sinks with
       the SRAM pins by more than 0.7 ns, a slice's earliest SRAM pin leads
       its earliest flop by more than 0.2 ns or trails it, the four slices'
       earliest flops lie more than 0.1 ns apart, or any arrival exceeds
       5.1 ns
   * - ``hold_buffers``
     - Area of hold repair cells (instances named ``hold*`` and every
       ``sg13g2_dlygate*``) over the standard-cell area of each level and of
       the whole design with four slices
     - a share reaches 10%
   * - ``utilization``
     - Standard-cell area over the free area of each level
     - the value lies outside the band in ``flow/<block>/floorplan_targets.json``;
       a level without that file is reported against 52% only
   * - ``tm2_spacing``
     - TopMetal2 lines of the top wider than 5 um and their neighbours
     - two lines run side by side for more than 50 um less than 5 um apart
       (TM2.bR)
   * - ``antenna_strict``
     - Metal and via ratios to the connected gate area in the top's merged
       GDS, by the kit's antenna deck in a stricter form
     - any gate's ratio exceeds 220 (gates over the kit's 200 are listed)
   * - ``ir_split``
     - Static drop of each supply net from both sign-off reports
     - the slice exceeds 1.0%, the top 1.5%, or their sum 2.5%
   * - ``xcheck_reset``
     - Control outputs after both resets, from an unknown start, with the
       resets together and in either order
     - any bit of ``apb_pready``, ``apb_pslverr``, ``irq``, ``host_ready``,
       ``panel_valid``, ``panel_drive`` or ``apb_prdata`` is X or Z, or a
       transfer gets no ``apb_pready`` within 32 ``pclk`` cycles
   * - ``scan_shift``
     - Every chain of both levels, traced in the netlist and then shifted
     - a chain is missing or broken, the pattern does not appear at
       ``scan_out`` after exactly as many cycles as the chain has flops, or
       a slice ``rst_n`` leaves 1 during the shift
   * - ``rtl_equiv``
     - ``rtl/pixel_lane.sv`` against the same file at commit ``065da8d``
       (from git): outputs, registers and wires matched by name
       (``equiv_make``), then ``equiv_simple`` and ``equiv_induct`` in Yosys
     - any matched signal is unproven, nothing is matched, the commit or
       file cannot be read, or the proof does not end within 900 s

RTL equivalence
---------------

``scripts/rtl_equiv.py`` keeps the function of an RTL module that was
rewritten after the RTL freeze, so that the bench, coverage and mutant
figures measured before the rewrite still describe it. ``rtl_equiv`` runs it
on the pixel lane, whose waveform lookup was narrowed in run r18
(doc/verification.rst, Proof memory at the top). It needs the repository's
history back to ``065da8d``. Run with ``--revised`` on a copy of the lane
whose entry select starts two bits late (``wave_table[32*entry + 2 +: 32]``),
it failed with 120 of 175 signals unproven.

Flat timing
-----------

The top netlist is linked with the slice netlist for each of ``u_slice0`` to
``u_slice3``, so every path inside a slice is timed, not an abstract. The
cells are timed by the flow platform's Liberty, which the flow and sign-off
read, and each SRAM by the platform's view where it has one, else by the
kit's (``fast_1p32V_m55C`` for the SRAMs at the fast corner). Until run r14
the check read the kit's newer cell Liberty, whose pin capacitances are 1 to
3 fF a net higher; that took the top's worst path from +0.034 ns in sign-off
to -0.165 ns here (runs/r14_rebuild.rst). Each mode and corner gets its own ``sta`` session, as in
sign-off, with the top SDC of that mode. With parasitics, the top SPEF is read
at the top and the slice SPEF once for each instance with ``-path``, the
clocks are propagated, and any driven net without parasitics fails the run.
Without parasitics the clocks are ideal, so the figures are only estimates.
The full path reports, with the worst path of the whole design and the
worst paths in and out of the slices for each check, are written to
``build/scripts/flat_timing/``.

Port budgets
------------

``scripts/port_budget.tcl`` is not one of the checks above: it measured the
slice port budgets once from flat timing, as the flow's port budgets describe
(doc/flow.rst, Port budgets). It reads the flat design as flat timing does,
in functional mode by default (``FLAT_MODE=shift`` for the other), at the
slow corner, and writes each slice port's share of the cycle to
``build/scripts/port_budget/budgets_<mode>_slow.csv``. It fails when a port
pattern matches no pin, a slice pin has no leaf pin inside the slice, or a
group has no timed pin; its first run failed so, on the slices' hierarchical
pins, which carry no timing.

Run it from the project root with::

    sta -no_init -no_splash -threads 4 -exit scripts/port_budget.tcl

Clock report
------------

The clock report reads the flat design in the same way and always propagates
the clocks. The insertion delay of a sink is its late arrival of the rising
edge, measured from the clock port. Skew is the spread of these arrivals
(latest minus earliest) over a group, per mode and corner, and not the output
of ``report_clock_skew``. The groups are the flops and the SRAM pins of each
slice, the flops and the SRAM pins of the top, all flops, and all sinks of
the clock. Clock gates are not sinks. Every ``A_CLK`` pin is taken as a sink of
``clk``. ``pclk`` reaches only top flops and is held to the flop spread and
the insertion limit. The arrival of every sink is written to
``build/scripts/clock_report/<mode>_<corner>.csv``. The arrivals at each
slice's ``clk`` pin and at the output of both trunk arm buffers
(``clk_trunk_west_buffer``, ``clk_trunk_east_buffer``) are written to
``<mode>_<corner>_trunk.csv`` beside it. A hierarchical pin carries no
arrival, so a slice pin is read at the earliest load of its ``clk`` net inside
the slice (``clkbuf_regs_0_clk/A`` in release 1.1).

The slices' earliest flops stand for their clock pins, which the plan holds
within 0.1 ns of each other. The check of that figure and the lower end of
the SRAM lead were added in run r20. A copy of the script with the pin limit
at 0.03 ns and the lead's lower end at 0.1 ns, run on the layouts of r19,
failed on both (0.043 ns apart, leads of 0.073 to 0.076 ns at the fast
corner), as well as on the limits that r19 missed.

Layout scripts
--------------

``hold_buffers`` and ``utilization`` run in ``openroad -python`` on the
databases. Fill, decap and tap cells are left out of the standard-cell area.
In ``utilization`` the free area is the row area of the core less what the
macros, the slices, hard placement blockages and the routing channels still
cover. Rows are cut around every macro halo, so the halos are already out. A
gap of at most 50 um between two facing macros or slices is taken as a routing
channel. Cells that are not placed yet still count, and the script then says
that the figure is an estimate.

``tm2_spacing`` reads the TopMetal2 wires, special wires and pins of the
database, or the merged TopMetal2 shapes (134/0) of a GDS. A line is wider
than 5 um when both of its sides are. The vias of the power grid lie inside
their straps and are not read.

``antenna_strict`` covers the nets that cross the slice edge. The slice's
abstract carries no antenna values, so the sign-off command's antenna check,
which reads the top's database, cannot see a long top wire into a slice pin
or from a slice output into a gate, and the kit's own deck passes most such
nets, since it counts a driver that only a higher metal joins as
protection. The script writes the stricter form of the kit's deck that the
sign-off command's notes give (closing, ihp-sg13g2) from the deck in
``$PDK_ROOT`` at run time, checking that each edit matches exactly once,
and runs it in KLayout on the merged GDS (``--threads``, 4 by default; about
15 minutes at 2 threads on the top). In that form a gate whose net holds a
diode larger than 0.16 um2 has no ratio and no other gate counts as
protected. The notes let a ratio of up to 220 against the kit's 200 stand
for this form; the script lists every gate over 200 and fails above 220.
On the top of run r14 it failed, as it should, on ``host_data[11]``'s
delay cell at 247.1 (one of the two nets that the sign-off antenna check
reported), and listed ``host_data[5]``'s at 212.9 and two more gates at 200.5
(inside ``u_slice0``) and 200.2 as standing.

``ir_split`` reads the ``drop/<net>`` items of the ``ir`` check in each
``report.json`` and compares their worst value with the figure
``ir_drop_pct``. A net that is analysed at one level only fails the sum.

Simulations
-----------

Both simulations use Icarus with the kit cell and SRAM models. Icarus updates
a register behind a zero-delay clock buffer or gate after the registers that
feed it, so those registers lose bits. The scripts therefore write a copy of
the cell models under ``build/scripts/`` in which every register output
switches 0.1 ns after its clock.

``xcheck_reset`` simulates the synthesized netlists with ``clk`` at 10 ns and
``pclk`` at 40 ns, once for each of three reset orders. Every input starts
unknown. After 2 ns the control inputs are 0 and the data inputs stay
unknown; the scan inputs are 0 throughout. Each reset is held for 4 ``pclk``
cycles, the minimum length of the interface for each of them. In the order
``together`` both resets are asserted at 2 ns and released together. In
``clk_first``, ``apb_presetn`` is high from 2 ns, ``rst_n`` is pulsed and
released, and only then is ``apb_presetn`` asserted for the first time;
``apb_first`` is the other way round. After both domains leave reset, the
outputs are sampled in 64 ``clk`` cycles, and the ``pclk`` outputs at every
falling ``pclk`` edge, while the bench writes ``CMD`` with 0, with ``START``
at ``LENGTH`` 0 and with ``STOP``, writes ``WAVE`` entry 0 and reads it back.

``make xcheck-eco`` (in CI) runs the same bench on release 1.2's patched RTL,
synthesized to generic gates by Yosys, at 10 and at 5 lanes
(``eco/bench.mk``, target ``eco-xcheck``), because the testbench runs in
Verilator, which has no unknown value.

``scan_shift`` traces each chain from ``scan_in[k]`` through the ``SCD`` pin
of each scan flop to ``scan_out[k]``. Buffers, inverters, delay cells and
lockup latches may stand between two flops. At the top, the chains pass
through the slices. The script then writes a testbench for each level, resets
every flop with ``scan_mode`` at 1, and shifts 48 zeros, 16 ones and a random
pattern through every chain at once, with both clocks at 40 ns. Each bit must
appear at ``scan_out`` exactly as many cycles later as the chain has flops.
At the top, the bench also counts the shift cycles in which the register
``clk_rst_held_n`` holds 0 and fails if there are none, and fails when any
slice ``rst_n`` leaves 1. Until the flow stitches the chains, the script finds
no chain and fails.

Stop command ECO
----------------

Release 1.2 adds the stop command as an ECO on release 1.1's routed top, on
the slice's reset ECO. You run the checks on the ECO's database with::

    make -f scripts/checks.mk checks-eco

``checks-eco`` runs every check of ``checks`` with the ECO's top in place of
release 1.1's, then ``xcheck_reset_final`` and ``clock_compare``. It ends with
``PASS checks-eco``, or with ``FAIL checks-eco:`` and the names of the checks
that failed, and a non-zero exit. Work files and logs go to
``build/scripts_eco/`` (``ECO_OUT``), so release 1.1's outputs in
``build/scripts/`` stay. The inputs are these, where the top's flow results
are those of ``build/eco/flow/epd_engine`` and the slice's those of
``build/eco/flow/epd_slice``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``ECO_TOP_NETLIST``
     - ``build/signoff/epd_engine_stop/layout/final.v``
   * - ``ECO_TOP_PARASITICS``
     - ``build/signoff/epd_engine_stop/parasitics``
   * - ``ECO_TOP_SYNTH_NETLIST``
     - ``1_2_yosys.v`` of the ECO flow, the resynthesized patched RTL
   * - ``ECO_TOP_ODB``
     - ``6_final.odb`` of the ECO flow, also read by ``tm2_spacing`` and
       ``exceptions``
   * - ``ECO_TOP_GDS``
     - ``6_final.gds`` of the ECO flow
   * - ``ECO_TOP_REPORT``
     - ``build/signoff/epd_engine_stop/report.json``
   * - ``ECO_LANE_RTL``
     - ``build/eco/src/rtl/pixel_lane.sv``, written by ``make eco-rtl``
   * - ``BASE_CLOCKS``
     - ``build/scripts/clock_report``, the clock report of release 1.1
   * - ``ECO_SLICE_ODB``, ``ECO_SLICE_SYNTH_NETLIST``
     - ``6_final.odb`` and ``1_2_yosys.v`` of the slice's ECO flow
   * - ``ECO_SLICE_NETLIST``, ``ECO_SLICE_PARASITICS``, ``ECO_SLICE_REPORT``
     - ``layout/final.v``, ``parasitics`` and ``report.json`` of
       ``build/signoff/epd_slice_reset``

The ECO copies the fan-in cones of the changed registers into the routed
netlist, so the final netlist is not the one that synthesis wrote. The reset
simulation therefore runs on both: ``xcheck_reset`` on the ECO's synthesized
netlist and ``xcheck_reset_final`` on the final netlists of both levels, with
the same bench and the same pass rule.

``rtl_equiv`` proves the ECO's copy of the lane against ``065da8d``. The
ECO's patches do not touch ``pixel_lane.sv``, so this is the proof of release
1.1 on an identical file, and it fails if a later patch changes the lane.

``clock_compare`` reads the trunk tables of release 1.1 (``BASE_CLOCKS``) and
of the ECO in both modes and at both corners. It prints the arrival before and
after and the difference for each slice pin, each arm and the arm offset (the
mean of the east arm's two slice pins less that of the west arm's). A slice
pin has no arrival of its own, so ``clock_report`` lists every load of the
slice's ``clk`` net (``slice_load`` rows), and each slice pin is read, in both
layouts, at the load that release 1.1's table names (its earliest). It fails
when a difference reaches 0.005 ns, or when a table, row or value is missing,
the ECO's table among them with no ``slice_load`` rows or no arrival at that
load; on copies so cut of the ECO's tables (run r27, on run r26's layouts),
it failed on each, and on an uncut copy it passed.
Release 1.1 leaves 0.022 ns below the 0.4 ns flop spread (0.378 ns) and below
the 0.1 ns limit between the slices' earliest flops (0.078 ns), both at the
slow corner. Two slice pins that move 0.005 ns in opposite directions use
0.010 ns of it, less than half. The ECO holds every trunk net as special
wiring, so a larger move means that the trunk was disturbed, and the arm
alignment must then be run again. Before the ``slice_load`` rows were added,
run against a copy of release 1.1's tables
in which the pin of ``u_slice2`` arrived 0.006 ns later in ``func`` at the slow
corner, ``clock_compare`` failed on that pin alone, and it failed on a table
with an ``-INF`` arrival and on a missing table. With release 1.1's database
in place of the ECO's, every difference was 0.0000 ns and it passed. It also
fails when both folders are the same, since it would then compare nothing.

A clock report written before the trunk tables were added has none. With
such a folder in ``BASE_CLOCKS``, ``clock_compare`` fails until you run
``make -f scripts/checks.mk clock_report`` on release 1.1 again.

Layout comparison
-----------------

``scripts/gds_compare.py A.gds B.gds`` tells whether two builds wrote the same
layout. The GDS writers put the time of writing into every ``BGNLIB`` and
``BGNSTR`` record, so two builds of one layout never have the same checksum.
The script reads both files as GDSII record streams, zeroes those dates and
compares every other record. It prints ``SAME`` with the record count and the
SHA-256 of the dateless stream (exit 0), ``DIFFERENT`` with the first record
that differs (exit 1), or ``ERROR`` when a file is missing, cut off or has
data after its end record (exit 2). It is not part of ``make checks``; run
records use it to compare a rebuild with an earlier build. In run r17 it
printed ``DIFFERENT`` for one byte changed in a copy of the slice's GDS,
for the slice's GDS against the top's, and ``ERROR`` for a file cut after
1,000 bytes and for a missing file.

``scripts/manifest.py`` writes this dateless SHA-256 in full (``SAME``
shows its first 16 digits) for every GDS file in ``views/manifest.tsv``. For
every SPEF file it writes the SHA-256 of the file without its ``*DATE`` line,
and for the other views that of the whole file. You can therefore compare the
views of a rebuild with the manifest, whose header states these rules.
