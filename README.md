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

<img src="runs/top_route_r14.png" width="600" alt="Routed top level: four slices along the south edge, the overlay buffers, waveform table and top logic in the 298.5 um north strip">

Both levels are routed to GDS and signed off in whole runs. In run r14
`make signoff` rebuilt both from an empty `build/` (runs/r14_rebuild.rst).
The slice passed sign-off (SIGNOFF PASS) on the layout of its first ECO
pass; its ECO stage then ran twice more when the ECO's code changed, and the
final slice GDS differs from the signed-off one (its LEF and Liberty are the
same), so it has no sign-off of its own. The top's whole run had no verdict
when this was committed: DRC was still running, `lvs` stopped on the slice
(`nothing shows that this macro is clean`), every other check had passed,
and two items stand open in `signoff/pending`: two antenna nets at
delay cells near the west edge (Metal2 ratios of 209 and 243 against 200),
and the mutant check, whose proof steps the kernel kills for memory inside
the whole run, although the check passes when run alone (29 of 30). Flat
timing across both levels meets setup and hold in both modes, and the clock
spread across both levels with the SRAM pins is 0.515 ns against 0.7 ns.
The table gives each target against the latest measured figure, with the
run that produced it. Run r14 was built from RTL `065da8d` with the flow of
`fe28324`, except the top's final stage, which ran again with the ECO of
`7bb8349` (runs/r14_rebuild.rst says which stage ran with what).

| Target | Limit | Measured | Run |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r14 |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.043 ns; top +0.069 ns; flat +0.043 ns | signoff slack of each level, r14; `scripts/flat_timing.tcl`, r14 |
| Hold, worst corner | 0 | slice +0.003 ns; top +0.068 ns (fast); flat +0.007 ns (fast) | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +1.040 ns in, +2.049 ns out (slow); hold +0.160 ns in, +0.240 ns out (fast); both modes | `scripts/flat_timing.tcl`, r14 |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.515 ns slow, 0.386 ns fast (r13 0.800, r10 1.062) | `scripts/clock_report.tcl`, flat, sign-off parasitics, r14 |
| Flops of both levels together (plan) | 0.4 ns | 0.440 ns slow (missed: `u_slice2`/`u_slice3` arrive 0.109 ns after `u_slice0` once routed), 0.386 ns fast | same |
| Flop spread within a level (plan) | 0.4 ns | slice 0.331 ns slow, 0.201 ns fast; top 0.287 ns slow, 0.150 ns fast | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.075 ns slow, 0.044 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 3.749 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 3.28%, top 0.66%, whole design 2.64%, after the ECOs | `scripts/hold_buffers.py` on the routed databases, r14 |
| Die area (goal) | slice 1,980,000 um2, top 9,600,000 um2 | slice 1,954,065 um2; top 9,593,567 um2 (4,444.80 x 2,158.38 um, outline unchanged) | signoff goals, r14 |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.8%, top 47.7% (298.5 um strip) | `scripts/utilization.py` on the routed databases, r14 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.079%; top 0.19% (VDD), 0.15% (VSS) | signoff ir, r14 |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS and routing pass (first ECO pass's layout); top: routing passes, LVS stopped on the slice's unsigned final GDS, DRC still running at landing | signoff of each level, r14 |
| Antennas | clean | slice pass; top 2 nets (`host_data[5]` 209, `host_data[11]` 243, against 200; pending) | signoff antenna, r14 |
| Slew, capacitance, fanout | Liberty and SDC limits | slice pass; top pass (the r13 miss is gone) | signoff electrical, r14 |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,718, top 20,872 | signoff size, r14 |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20 (r14); top 29 and 20 run alone (`--only mutants -j 1`, before r14 on the same RTL); killed for memory inside the whole run | signoff mutants |
| Lines and branches covered | 90% each | slice 98.9% and 98.1%, top see the sign-off report (coverage passed) | signoff coverage, r14 (also in CI) |

The RTL is frozen at `065da8d` and did not change in this run. The slice's
outline is unchanged (1,063.68 x 1,837.08 um), and so is the top's
(4,444.80 x 2,158.38 um).

## Closed and open

Closed in run r14:

- The slice's clock: a step of the routed ECO rebalances the flops from
  their routed arrivals (`eco_rebalance_clock`, doc/flow.rst, Routed ECO).
  The south-strip leaf that r13 fed across the banks now hangs on a repeater
  in the south strip; the slice's flops spread 0.331 ns (r13 0.617 ns).
  The slice passed sign-off again (30 checks, `rtl` inside the whole run)
  on its first ECO pass's layout; its final GDS, from a later pass, has not
  been signed off (runs/r14_rebuild.rst).
- The clock across both levels: 0.515 ns with the SRAM pins at the slow
  corner (limit 0.7 ns), insertion 3.749 ns; the top's trunk aligns to the
  new slice Liberty, and the top's flops spread 0.287 ns.
- Flat timing: setup +0.043 ns and hold +0.007 ns in both modes. The r13
  misses inside the levels came from the check reading the kit's newer cell
  Liberty instead of the flow's, which sign-off reads
  (runs/r14_rebuild.rst).
- The top's capacitance miss of r13: the ECO's electrical check now adds 3%
  to the extracted capacitance, and the top has no slew or capacitance miss.
- The content stamps now name inputs relative to the build folder and the
  repository, so a moved build or a new checkout keeps them.
- The top's mutant check passes when run alone (29 of 30, 20 of 20).

Open, each in `signoff/pending` or below:

- The top's antennas: `host_data[5]` and `host_data[11]` break the Metal2
  ratio (209 and 243 against 200) at delay cells 114 to 136 um from their
  ports; three fixes in the ECO (more diodes, moving the gates to their
  ports, freeing cells beside the diodes) did not place a diode beside the
  gate (runs/r14_rebuild.rst).
- The top's mutant check inside the whole run (`tool:` row): the proof steps
  are killed for memory at `-j 8`.
- The plan's 0.4 ns for the flops of both levels together: 0.440 ns at the
  slow corner, because the routed trunk delivers `u_slice2` and `u_slice3`
  0.109 ns after `u_slice0` (the issue asks for the four slice pins within
  0.1 ns).
- `make signoff` from an empty `build/` (run r14) did not end signed off:
  the slice's final layout (a later ECO pass) has no sign-off run of its
  own, the top's LVS stops on it, and the top's DRC had not ended at
  landing. Next: the slice's whole sign-off on its final layout, then the
  top's.
- Release 1.0 (`signoff run --release`) was not run: the release bars allow
  no open item.

runs/ records each run; runs/r14_rebuild.rst this one.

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
