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

<img src="runs/top_route_r13.png" width="600" alt="Routed top level: four slices along the south edge, the overlay buffers, waveform table and top logic in the 298.5 um north strip">

Both levels are routed to GDS and signed off in whole runs. The slice passes
sign-off (SIGNOFF PASS, run r13). The top passes 29 checks, with one
capacitance miss of 0.13 fF and the mutant check that the tool cannot finish
on this machine left (see Closed and open). The table
gives each target against the latest measured figure, with the run that
produced it. Run r13 was built from RTL `065da8d`: the slice with the flow at
`3de1999` (8 threads; its layout before the routed ECO is run r10's, which it
reproduces exactly; the ECO's later changes, setup rounds and cells fixed
after each route, were not rerun on it), the top with the flow at `5b5a2db` (6 threads up to routing, 6 for the
routed ECO of its final stage, which ran in a scratch work folder and was
copied into the build, runs/r13_top.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r13 |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.040 ns; top +0.029 ns; flat -0.165 ns (inside the levels) | signoff slack of each level, r13; `scripts/flat_timing.tcl` |
| Hold, worst corner | 0 | slice +0.004 ns; top +0.070 ns; flat -0.030 ns fast (inside the levels) | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +0.896 ns in, +2.087 ns out (slow); hold +0.103 ns in, +0.229 ns out (fast), in both modes; the r10 hold miss into `u_slice2` is gone | `scripts/flat_timing.tcl`, r13 |
| Flop spread (skew) within a level | 0.4 ns | slice 0.617 ns slow, 0.388 ns fast (missed at the slow corner); top 0.406 ns slow, 0.197 ns fast (missed at the slow corner by 0.006 ns) | `scripts/clock_report.tcl`, flat, sign-off parasitics, r13 |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.800 ns slow, 0.538 ns fast (missed at the slow corner; r10 1.062 ns) | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.072 ns slow, 0.045 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 4.064 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 3.27%, top 0.68%, whole design 2.64%, counted after the ECOs | `scripts/hold_buffers.py` on the routed databases, r13 |
| Die area (goal) | slice 1,980,000 um2, top 9,600,000 um2 | slice 1,954,065 um2; top 9,593,567 um2 (4,444.80 x 2,158.38 um) | signoff goals, r13 |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.8%, top 47.7% (298.5 um strip) | `scripts/utilization.py` on the routed databases, r13 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.079%; top 0.202% (VDD), 0.154% (VSS) | signoff ir, r13 |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS and routing pass; top: 0 DRC markers, LVS and routing pass | signoff of each level, r13 |
| Antennas | clean | slice pass; top pass | signoff antenna, r13 |
| Slew, capacitance, fanout | Liberty and SDC limits | slice pass; top 1 capacitance miss (`u_compositor/u_overlay0` `A_DOUT[25]`, 64.13 fF against 64 fF) | signoff electrical, r13 |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,718, top 20,872 | signoff size, r13 |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20; top 25 of 30 (the tool's proof killed for memory) and 20 of 20 | signoff mutants, r13 |
| Lines and branches covered | 90% each | slice 98.9% and 98.1%, top 99.3% and 98.6% | signoff coverage, r13 (also in CI) |

The RTL is frozen at `065da8d` and did not change in this run. The slice's
outline is unchanged (1,063.68 x 1,837.08 um). The top's north strip went
from 450 um to 298.5 um (runs/r11_top_strip.rst).

## Closed and open

Closed in run r13:

- The slice passes sign-off. Its flow up to routing is r10's; a routed ECO
  (`flow/common/routed_eco.tcl`, doc/flow.rst, Routed ECO) inserts cells on
  the routed database and routes only the nets it edits, which closed the
  slice's 3 hold misses into SRAM address pins, 4 slew and 7 capacitance
  misses and its antenna fault (runs/r13_slice_closure.rst). The `rtl` check
  passes in the whole run at `-j 2`; at `-j 8` its Yosys step was killed for
  memory beside the run's other steps.
- The top is planned from the data flow on a 298.5 um strip, which meets the
  die-area goal: each slice's share of the rectangle mask sits in a fence
  over that slice, and a cut table (`scripts/cut_table.tcl`) sets the strip's
  height (runs/r11_top_strip.rst, doc/floorplan_top.rst).
- The top is built and signed off on the routed slice's committed views
  (`views/epd_slice`, compared by sign-off's `rebuilt` check), and its trunk
  is aligned to the slice's Liberty latency at both corners: the four slice
  clock pins lie within 0.027 ns.
- The hand-off views of both levels (`make views`, `views/manifest.tsv`),
  the exceptions check (`scripts/exceptions.tcl`), hold buffers per macro
  boundary, the clock report per macro group, the specification as built,
  the integration notes and the interface's reset-release timing and
  colliding requests (doc/).
- The bench runs the engine at `LANES` = 5 in CI (pass_cycles 6,003).

Open, each in `signoff/pending` or below:

- The top's sign-off (run r13): SIGNOFF FAIL, 29 checks passed, with `mutants` open (`tool:` row) and `electrical` failed on one capacitance miss (`u_compositor/u_overlay0` `A_DOUT[25]`, 64.13 fF against the SRAM output's 64 fF). Its row was added to `signoff/pending` while the run was going, after it had read the file, so the run counts it as a failure; the routed ECO's own extraction puts the pin under the limit. Setup +0.029 ns, hold +0.070 ns, DRC 0, LVS, antennas, IR, levels and the die-area goal pass.
- The top's mutant check: the tool's proof steps are killed for memory
  (`tool:` row); tests reach at most 25 of 30 (see below).
- The clock spread across both levels (0.800 ns at the slow corner with the SRAM clock pins, against 0.7 ns; 0.538 ns at the fast corner. The routed `u_slice2` arrives 0.11 ns after `u_slice0`, where the trunk left them within 0.027 ns, and the waveform table's clock pin 0.23 ns after the overlay buffers'). Inside each slice the flops
  spread 0.617 ns at the slow corner in the flat design, because one leaf in
  the south strip sits behind a 487 fF branch across the banks
  (runs/r13_slice_closure.rst, runs/r13_flat.rst).
- Flat timing: setup -0.165 ns at the slow corner and hold -0.030 ns at the fast corner, inside the levels; every boundary path in and out meets (`scripts/flat_timing.tcl`, r13).
- Release 1.0 (`signoff run --release`) was not run: the release bars allow
  no open item.

runs/ records each run; runs/r13_slice_closure.rst, runs/r13_top.rst and
runs/r13_flat.rst this one.

## Using the repository

The project needs the chip tools of its machine on the path: the `signoff`
command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`, with Python 3.11.

The test command, which CI runs, is

    make ci

It runs the model tests, the bench with the RTL's assertions on, the bench
at 5 lanes, `signoff run --only lock,design,bench` and `--only coverage` at
both levels, `--only mutants` at the slice, both levels through placement
with the floorplan checks (the top on the slice's committed views), and
`signoff run --early` on both placed levels. `make signoff`
builds both levels to GDS and runs the whole sign-off and the project's
checks (the slice's sign-off beside the top's flow); from an empty `build/`
it took about four hours in run r14 and is not part of CI. `make help`
lists the other targets, `make -C flow help` the flow's, and doc/flow.rst,
doc/verification.rst and doc/checks.rst describe them.

The top's mutant check (`make mutants-top`) runs outside CI. Run alone
(`signoff run signoff/epd_engine.toml --only mutants -j 1`, 2,557 s, with
nothing else heavy on the machine) it passes: 29 of 30 and 20 of 20, its
proof having found two mutants equivalent and set two aside
(doc/verification.rst). Its proof and spread steps are Yosys processes of
about 42 GB each. In the whole top sign-off at `-j 8` they run beside each
other and the other checks on the machine's 48 GB and the kernel kills them,
so the whole run keeps `mutants` open as a `tool:` row in `signoff/pending`;
a whole run at `-j 1` would take about 4.8 hours of check time.

The lane count is a parameter of `epd_slice` (`LANES`, 5 or 10). It stays at
10, because 5 lanes doubles the pass time past the 3,100-cycle goal (6,003
cycles in the bench at 5 lanes), although 5 lanes comes nearer the planned
16,000 cells (15,317 cells at synthesis, runs/lanes.rst).
