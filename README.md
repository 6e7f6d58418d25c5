# Partial-update engine

`epd_engine` is the partial-update engine of an e-paper display controller for
a 400 x 300 four-gray panel, in IHP SG13G2 at 100 MHz. The host streams a
background and an overlay layer, which the engine blends into the target gray
of every pixel. An update then drives, on each line strobe of the panel, the
waveform codes of every pixel inside up to 16 dirty rectangles until each has
reached its target. The top level holds the APB registers, the compositor with
two 512x32 overlay buffers, the rectangle unit, the 256x32 waveform table and
the sequencer. It places the hardened slice `epd_slice` four times, one per
quarter of the panel's columns. Each slice holds a 1024x64 frame bank, three
1024x64 state banks, a copy of the current waveform and ten pixel lanes. That
makes 19 SRAM macros in all.

<img src="runs/top_route_r10.png" width="600" alt="Routed top level: four slices along the south edge, the overlay buffers, waveform table and top logic in the 450 um north strip">

Both levels are routed to GDS and signed off in whole runs, which they do not
pass yet. The table gives each target against the latest measured figure,
with the run and commit that produced it. The layouts of run r10 were built
from RTL `065da8d` with the flow at `cc6e633`: 8 threads
for the slice's route and 10 for its final stage, 6 for the top's route and
4 for its final stage.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r10 |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.039 ns; top +0.273 ns; flat -0.101 ns (4 endpoints, inside the levels) | signoff slack of each level, r10; `scripts/flat_timing.tcl` |
| Hold at the fast corner | 0 | slice -0.058 ns (3 endpoints into SRAM address pins); top +0.014 ns; flat -0.090 ns | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +0.885 ns in, +1.881 ns out (slow); hold -0.087 ns in (`slice_row_mask[120]` into `u_slice2`), +0.289 ns out (fast) | `scripts/flat_timing.tcl`, r10 |
| Flop spread (skew) within a level | 0.4 ns | slice 0.598 ns slow, 0.372 ns fast (missed at the slow corner); top 0.362 ns slow, 0.154 ns fast | `scripts/clock_report.tcl`, flat, sign-off parasitics, r10 |
| Flop spread across both levels | 0.4 ns | 1.062 ns slow, 0.721 ns fast (missed) | same |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 1.062 ns slow, 0.721 ns fast (missed) | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.074 ns slow, 0.045 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 4.152 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 3.26%, top 0.62%, whole design 2.61% | `scripts/hold_buffers.py` on the routed databases, r10 |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.7% (outline derived at 40%), top 29.5% (450 um strip) | `scripts/utilization.py` on the routed databases, r10 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.079%; top 0.166% (IR split 0.232% VDD, 0.198% VSS of 2.5%) | signoff ir, r10 |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS and routing pass; top: 0 DRC markers, LVS and routing pass | signoff of each level, r10 |
| Antennas | clean | slice: 1 net (ratio 267 against 200); top: pass | signoff antenna, r10 |
| Slew, capacitance, fanout | Liberty and SDC limits | slice: 4 slew and 7 capacitance misses; top: 29 capacitance misses (worst `slice_row_mask[108]`, 392.5 fF against 300 fF) | signoff electrical, r10 |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,718, top 20,872 | signoff size, r10 |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20; top 24 and 20 (the tool's proof steps killed for memory) | signoff mutants, r10 |
| Lines and branches covered | 90% each | slice 98.9% and 98.1%, top 99.3% and 98.6% | signoff coverage, r10 (also in CI) |

RTL freeze: the RTL was frozen at `69b658b`. Three changes came after it,
each found by sign-off: the slice's assertions start after its first reset
(`7a7e1e2`, no netlist change), `update_busy` crosses into `pclk` from a
register of its own, and the waveform SRAM's data register loads only on an
access (`6d0e8df` and `065da8d`, review rows 21 and 22). The RTL is frozen
again at `065da8d`. The outlines are unchanged: 1,063.68 x 1,837.08 um
(1,954,065 um2) for `epd_slice` and 4,444.80 x 2,320.92 um (10,316,025 um2)
for `epd_engine`.

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
vectors, the RTL of both levels at full size, the testbench, constraints of
both levels and modes, and both levels through routing, GDS and whole
sign-off runs. In run r10 the slice passes 24 checks and the top 27 with no check failed (open: mutants, electrical, levels),
among them setup at both levels, which missed by 2.45 ns and 1.48 ns in r9:
the flow now estimates wires with layer RC fitted to the sign-off extraction
(`flow/common/layer_rc.tcl`, doc/flow.rst, Layer RC). The slice ports were
rebudgeted once from flat timing (doc/flow.rst, Port budgets). The top's
crossings, gate-level runs from random starts, unread APB inputs, grid and
shift-mode reset recovery, all open after r9, pass.

Open, each with its figure in `signoff/pending`:

- Slice hold at the fast corner, -0.058 ns on 3 paths from
  `u_state_rmw/addr_q[2]` into SRAM address pins, and in the slice 4 slew
  misses (the `u_state2` SRAM's read and write enables, 0.98 ns against
  0.595 ns) and 7 capacitance misses; at the top 29 capacitance misses on the `slice_row_mask` nets into the slices (worst 392.5 fF against 300 fF; the slices' routed views give their pins more capacitance than the clock-tree views that the top was built on). The flow
  repairs them before detailed routing, and the routing leaves these. The
  routed ECO's timing repair (`EPD_ECO_TIMING=1`) routes the whole block
  again and ended worse than the flow's own route in r10, so it is off; a
  repair that keeps the routed wires was not tried on intact wires (see
  runs/r10_closure.rst).
- One antenna fault in the slice, left by the flow's antenna round; the
  ECO's antenna repair is off in the slice for the same reason.
- The slice's `rtl` check was killed for memory inside the whole run; run
  alone on the same data (`--only rtl`) it passes (797 s).
- The top's mutant check: the tool's Yosys step is killed for memory at
  about 42 GB, also with `-j 1`, so six survivors are not tried for
  equivalence (24 of 30; `tool:` row).
- The clock spread across both levels: 1.062 ns at the slow corner against
  0.4 ns. The top balances its trunk to the slice's clock-tree views
  (latency 2.11 ns), and the routed slices' registers arrive 0.3 to 0.45 ns
  later than that, with a spread of 0.598 ns inside each slice; `u_slice2`
  sits 0.15 ns behind the other three. The same offset gives the one
  boundary hold miss in flat timing (-0.087 ns from the top's
  `slice_row_mask` registers into `u_slice2`), which the top's own sign-off,
  timed on the slice's abstract, does not see. Flat setup misses by
  -0.101 ns inside the levels.
- The top's `levels` check, which needs the slice's own passing run.
- The slice's routed LEF obstructs its 9.6 um west margin while its wires
  reach into it; the top is built and signed off on the clock-tree LEF, and
  DRC of the merged GDS passes.


runs/ records each run; runs/r10_closure.rst this one.

## Using the repository

The project needs the chip tools of its machine on the path: the `signoff`
command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`, with Python 3.11.

The test command, which CI runs, is

    make ci

It runs the model tests, the bench with the RTL's assertions on,
`signoff run --only lock,design,bench` and `--only coverage` at both levels,
`--only mutants` at the slice, both levels through placement with the
floorplan checks (the slice through its clock tree, whose views the top is
built on), and `signoff run --early` on both placed levels. `make signoff`
builds both levels to GDS and runs the whole sign-off and the project's
checks; it takes about three hours and is not part of CI. `make help`
lists the other targets, `make -C flow help` the flow's, and doc/flow.rst,
doc/verification.rst and doc/checks.rst describe them.

The top's mutant check (`make mutants-top`) runs outside CI. The tool's
equivalence steps on the flat top need more memory than the machine's 48 GB,
and the kernel kills them: its Yosys step reached 42 GB and was killed even
with `-j 1` and nothing else of its own running (at `4bf7e81`). The six
survivors are then not tried for equivalence, and the check stays at 24 of
30. This is a limit of the tool on this machine, not of the tests; it stays
open as a `tool:` row in `signoff/pending`.

The lane count is a parameter of `epd_slice` (`LANES`, 5 or 10). It stays at
10, because 5 lanes would double the pass time past the 3,100-cycle goal,
although 5 lanes comes nearer the planned 16,000 cells (runs/lanes.rst).
