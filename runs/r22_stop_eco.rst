Run r22: the stop command as an ECO on release 1.1's top
========================================================

Run r22 built the first versions of the stop command's ECO
(:doc:`../doc/specification`, Release 1.2: stop command) on release 1.1's
routed top of run r21, whose database, slice views and sign-off runs were
copied into the working build unchanged. It covers the RTL and bench patches,
the ECO flow through GDS and views, a sign-off run on an early trial, the
fixes that the trials called for, and the sign-off run of the last trial. It does not include a
``make release`` of release 1.2 from an empty build.

Patch
-----

The patched RTL adds five registers (``u_request_unit.stop_accept``,
``u_sequencer.stop_held``, ``u_sequencer.stopped`` and the two stages of
``u_stopped_sync``). Synthesis merged ``request_command[2]`` with
``request_data[2]`` of release 1.1 under the other name, and
``flow/common/eco_patch.py`` takes it as that register. From the patch
report (``eco_0_patch.rpt``, ``eco_1_patch.rpt``) of the last trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Register, clock-gate and macro inputs whose function changed
     - 49 (the STATUS read bit 4, the request unit's answer, decode and
       accepts, the sequencer state and ``frame_running``, the new registers)
   * - Gates copied from the new netlist
     - 149
   * - Buffers that split new nets over eight loads
     - 8
   * - Registers added
     - 5, each on a leaf of its own clock that then drives 6 or 7 sinks
   * - Scan-enable leaf buffer added
     - 1 (every leaf of the tree drove eight pins)
   * - Gates removed without load
     - 112
   * - Fill cells taken by new cells
     - 220 (127 put back in the gaps around them)
   * - Nets whose pins changed
     - 376
   * - Nets routed again
     - 1,192: the 376 changed nets, and 816 held nets released because
       their Metal1 or Metal2 wires crossed a new cell or a changed pin, or
       stayed in a round's violations (rounds left 91, 18, 7, 1 and 0)
   * - Timing after the ECO, extracted as sign-off does
     - setup +0.045 ns slow, hold +0.064 ns fast, +0.256 ns slow; no slew
       or capacitance violator (release 1.1: +0.043, +0.064, +0.256 ns)
   * - Antenna check on the rerouted nets
     - 6 nets over the ratio (``request_data[3]``, ``request_write``,
       ``scan_chain8_in``, ``scan_in[1]``, ``u_apb_regs/_0273_``,
       ``u_apb_regs/net3931``)

The synchronizer's stages went into the ``apb_pclk`` chain as a pair after
``u_overrun_count/g_sync[6].u_sync/q``, beside ``u_update_sync``. The
``clk`` registers went in after the nearest ``clk`` register of a ``clk``
chain. The picture ``runs/top_eco_r22.png`` shows the 163 new cells in red
in a window of 1,312 x 289 um of the top strip.

.. image:: top_eco_r22.png
   :width: 700


Trials and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Trial
     - Seen
     - Fix
   * - Route on the patched database, 64 iterations
     - 115, then 38 to 47 violations that did not clear: Metal2 shorts and
       spacing between new routes and held wires over the pins they must
       reach
     - Release held nets whose Metal1 or Metal2 wires cross a new cell or a
       changed pin; then rounds of 12 iterations, each releasing the held
       nets of its violations (60, 5, 3, 1, 0 in the next trial)
   * - Routes spliced into a database read back from DEF
     - 2,002 SPEF pins not found in the repair session's timing: the DEF
       loses the hierarchy
     - Encode the routed nets' wiring into the patched database itself
       (``flow/common/def_wires.py``, ``eco_stop_splice.tcl``). The DEF
       written back from it equals the spliced DEF for all 32,424 nets.
   * - Reuse of the root net of each function
     - Setup -1.003 ns (TNS -108.853 ns): a new sequencer gate took a
       function from a net in the rectangle unit, 1.55 ns away through an
       inverter
     - Reuse the net whose driver lies nearest the changed register and has
       fewer than eight loads. Setup then +0.043 ns, hold +0.064 ns, as
       release 1.1.
   * - New gates named after the new netlist
     - Four gate names equal net names of release 1.1 (``u_sequencer/_2214_``),
       which a Verilog netlist cannot hold (found by the project's
       ``scan_shift`` and ``xcheck_reset`` on the ECO netlist)
     - Every new gate gets the suffix ``_eco``
   * - Whole sign-off run of that trial
     - See the next section
     - 

Sign-off of the trial
---------------------

``signoff run signoff/epd_engine_stop.toml -j 8 --record`` ran on the trial
with nearest-net reuse, to the point where it was stopped:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  placement    3 of 3 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 4 nets break an antenna rule: wave_data[10] on Metal4 at
           scan_out8_buffer/A (ratio 229.31, at most 200.00), scan_in[1] on Metal4
           at input1730/A (ratio 229.29, at most 200.00), u_compositor/net4878 ...
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst
           u_request_unit/_257__eco/X 10 (at most 8), u_request_unit/_258__eco/X 10
   PASS  slack        39 of 39 items passed
   FAIL  crossings    11 of 12 items passed
           fail qualified/request_wave: slice_fill_gray[2] takes
           u_apb_regs.request_fill_gray with no select, enable or clock gate that
           follows from a listed synchroniser out of pclk ...
   PASS  frozen       6 of 6 items passed
   ERROR power        the workload ... fails on the final netlist: BENCH FAIL at
           18545.7 ns: tests/cases_stop/workload.vec:12: APB read 00c = 00000000,
           expected 00000008

The crossing failure and the gate-level failure had one cause. The patch had
connected ``u_request_unit/fill_accept``'s D to a tie-low net: the fill
accept is an AND of about ten conditions, which read 0 on all 8,192 random
inputs of the simulation, so the function matched a constant. The simulation
now draws a third of its inputs at a probability of one half, a third at one
eighth and a third at seven eighths, and a net that reads constant is reused
only for a constant of the new netlist. The patch then copied 149 gates in
place of 110. The fanout failure came from synthesis buffers, which the flow's
repair would split and the ECO does not run: new nets over eight loads are
now split over buffers of seven.

The run was stopped after these checks, before its record could be written,
and ``runs/signoff.csv`` holds no row of the ECO configuration.

Sign-off of the last trial
--------------------------

``signoff run signoff/epd_engine_stop.toml -j 10 --record`` on the last
trial (biased simulation, fanout split) gave, in the first 12 minutes, before
this record was written:

.. code-block:: text

   PASS  rebuilt, lock, design, size, placement, structure, grid, parasitics,
         slack, crossings, corners, bench, clocks, constrained, exceptions,
         sdc, frozen, macros
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst
           u_apb_regs/fanout3506/X 11 (at most 8), u_apb_regs/fanout3477/X 9
   FAIL  gatesim      22 of 24 items passed
           fail final/test=apb,pclk_ns=40,then=stop: ... stop.vec:17: APB write
           004 <= 00000002 gave err
           fail final/test=registers,pclk_ns=40,then=stop_resets: ... nothing runs
           after refusals: read 008 = 00000004, expected 00000000

The crossing failure of the first trial is gone, ``frozen`` passes (cells
moved 0), and setup and hold are met. Two faults remain in the patch:

- Gate level: the resynthesized netlist passes every run, and the ECO's
  final netlist refuses a fill and accepts a load that it must refuse. The
  probable cause, not yet confirmed, is the sink comparison: a load decode
  that now also requires ``CMD`` bit 3 at 0 differs from release 1.1's only
  when that bit is 1 under a request of a few other conditions, which the
  random simulation did not reach, so ``load_accept`` was taken as
  unchanged. The comparison needs a proof for every sink whose cone meets
  the changed logic, not random values alone.
- Fanout: a net that the patch had chosen for one load was reused for
  more loads without the fanout test. That is fixed in
  ``flow/common/eco_patch.py`` after the run (a full net is chosen again),
  and not yet rebuilt.

The project's checks on this trial's flow results, with the ECO inputs:
``hold_buffers``, ``utilization``, ``tm2_spacing``, ``exceptions`` and
``scan_shift`` pass, and ``antenna_strict`` fails (380.5 over 220 at
(3494.5, 2081.4) in the APB area, and 277.8), in line with the six nets of
the route's own antenna check.

Checks on the trial's database
------------------------------

``make -f scripts/checks.mk checks-eco`` was run check by check on the
trial's flow results (not yet on a sign-off netlist):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Trial
   * - ``hold_buffers`` (top, whole design)
     - 0.63%, 1.81%
     - 0.63%, 1.81%
   * - ``utilization`` (top)
     - 47.9%
     - 48.0%
   * - ``tm2_spacing``
     - pass
     - pass
   * - ``exceptions``
     - 8,982 of 47,908 endpoints
     - 8,992 of 47,960, none between two ``clk`` registers
   * - ``xcheck_reset`` (synthesized netlist)
     - 448 samples
     - 448 samples, pass
   * - ``scan_shift``
     - 
     - pass once the four gate names were changed: chains of 1,602, 1,605
       and 881 flops (five more)
   * - ``antenna_strict``
     - worst 200.3
     - fail at 292.1 (Metal4, at ``u_request_unit/_239__eco``) and 249.6

Not run or open
---------------

- Antenna ratios of rerouted nets: the route's jumpers mend the global
  route's estimate, but four nets of the first trial and six of the last
  stayed over 200 after the detailed route. Diodes added in the routing
  session are not yet carried into the patched database.
- ``make release`` of release 1.2 from an empty build has not been run.
- The clock comparison against release 1.1 (slice ``clk`` pins and trunk
  arms), flat timing and the IR split need a finished sign-off run of the
  ECO. The last trial's run was still in its equivalence, DRC and LVS
  checks when this record was written, and its results are not recorded.
