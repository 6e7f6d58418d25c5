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

<img src="runs/top_route_r15.png" width="600" alt="Routed top level: four slices along the south edge, the overlay buffers, waveform table and top logic in the 298.5 um north strip">

Both levels have been routed to GDS and judged by whole sign-off runs, on two
versions of the RTL:

- RTL `065da8d` (runs r14 to r17). In run r17 (runs/r17_release.rst) `make
  signoff` ran from an empty `build/` in a fresh clone at `bc715ea`: it
  rebuilt both levels to the same databases as before (byte for byte), the
  slice passed its whole sign-off and its release run (SIGNOFF PASS), and the
  top ended SIGNOFF OPEN, with 29 checks passed (DRC 0, LVS, antennas, setup,
  hold, electrical, IR drop among them) and its mutant check open, since the
  kernel killed the check's proof step for memory in every whole run.
- RTL `9d6be81` (run r18, runs/r18_lane_select.rst). That proof step's memory
  (43.7 GB) came from the pixel lane's waveform lookup: 2,400 shifts of the
  whole 512-bit table, which the check maps to gates without narrowing them.
  The lookup now selects within each entry's 32 bits, proven equal to the
  RTL of `065da8d` by the project's check `rtl_equiv`, and the top's mutant
  check passes in 4 to 6 minutes in little memory (29 of 30, 20 of 20), in
  CI too. The slice, rebuilt from an empty build on this RTL, passed its
  whole sign-off and its release run (SIGNOFF PASS, 30 and 31 checks, with
  the locked limits compared). The top's build stopped twice: in its scan
  stage (mended in `c4a57fd`), then in detailed routing, where the route
  after the antenna repair stayed in one worker of the router's "guides
  tiles" pass, the stall that the top's ECO met in r15 and r16. The top has
  no layout on this RTL yet.

Flat timing across both levels (r15 and r17 layouts) meets setup and hold in
both modes, and the clock spread across both levels with the SRAM pins is
0.566 ns against 0.7 ns; the plan's 0.4 ns for the flops of both levels
together is missed (0.491 ns), and stands as a project row in
`signoff/pending`. The table gives each target against the latest measured
figure, with the run that produced it: the slice's from r18, the top's and
the flat figures from the layouts of r15 and r17 on RTL `065da8d`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r17 (as r16) |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.140 ns (r18; r17 +0.043 ns); top +0.090 ns; flat +0.043 ns | signoff slack, slice r18, top r17 (as r15 and r16); `scripts/flat_timing.tcl`, r15 and r17 |
| Hold, worst corner | 0 | slice +0.028 ns (r18; r17 +0.003 ns); top +0.066 ns; flat +0.008 ns (fast) | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +1.052 ns in, +2.032 ns out (slow); hold +0.134 ns in, +0.251 ns out (fast); both modes | `scripts/flat_timing.tcl`, r15 and r17 |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.566 ns slow, 0.376 ns fast (r14 0.515, r13 0.800, r10 1.062) | `scripts/clock_report.tcl`, flat, sign-off parasitics, r15 and r17 |
| Flops of both levels together (plan) | 0.4 ns | 0.491 ns slow (missed: the slices' earliest flops differ by 0.132 ns, `u_slice0`/`u_slice1` late, and the top's by 0.421 ns; r14 0.440), 0.376 ns fast | same |
| Flop spread within a level (plan) | 0.4 ns | slice 0.331 ns slow, 0.201 ns fast; top 0.421 ns slow (missed), 0.187 ns fast | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.075 ns slow, 0.044 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 3.947 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 2.20% (r18; r17 3.28%), top 0.65%, whole design 2.64% (r17 layouts), after the ECOs | `scripts/hold_buffers.py` on the routed databases, slice r18, top r15 and r17 |
| Die area (goal) | slice 1,980,000 um2, top 9,600,000 um2 | slice 1,944,365 um2 (1,058.40 x 1,837.08 um, r18; r17 1,954,065 um2); top 9,593,567 um2 (4,444.80 x 2,158.38 um, r15 to r17) | signoff goals |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.4% (r18; r17 53.8%), top 47.7% (298.5 um strip, r15 and r17) | `scripts/utilization.py` on the routed databases |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.104% (VSS, r18; r17 0.079%); top 0.211% (VDD), 0.175% (VSS); sums on r15 and r17 0.277% and 0.254% (`scripts/ir_split.py`) | signoff ir, slice r18, top r15 to r17 |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS and routing pass (r18); top: 0 DRC markers (862 rules), LVS (slice checked by its own run) and routing pass (r15 to r17) | signoff of each level |
| Antennas | clean | slice pass (r18); top pass (r15 to r17; r14: 2 nets); strict deck on the top's merged GDS: no gate over 220, two at 200.5 inside `u_slice0` (r15 and r17) | signoff antenna; `scripts/antenna_strict.py` |
| Slew, capacitance, fanout | Liberty and SDC limits | slice pass (r18); top pass (r15 to r17) | signoff electrical |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,199 (r18; r17 19,718), top 20,872 (r15 to r17) | signoff size |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20 (r18, and in its release run); top 29 and 20 on the RTL of `9d6be81` (r18, `--only mutants`, 377 s; in CI 239 s); on RTL `065da8d` inside the whole run 25 and 20, its proof step killed for memory (r15 to r17, and r18's release attempt) | signoff mutants |
| Lines and branches covered | 90% each | slice 98.9% and 98.1% (r18); top 99.3% and 98.6% (r17) | signoff coverage (also in CI) |

The RTL was frozen at `065da8d` from run r13 to r17. Run r18 changed only the
pixel lane's waveform lookup (`9d6be81`), which `rtl_equiv` proves equal in
function. The slice's outline follows from its synthesized area: 1,063.68 x
1,837.08 um through r17, 1,058.40 x 1,837.08 um from r18's synthesis; the
top's was 4,444.80 x 2,158.38 um through r17.

## Closed and open

Closed in run r18:

- The top's mutant check in memory: the proof step's 43.7 GB came from the
  pixel lane's waveform lookup, which now selects within each entry
  (`9d6be81`, proven equal to `065da8d` by `rtl_equiv`); the check passes in
  minutes at both levels and runs in CI, and its `tool:` row is gone.
- The slice rebuilt from an empty build on that RTL: whole sign-off and
  release run both SIGNOFF PASS, with the locked limits compared.
- The top's scan stage keeps each new scan buffer inside its fence (the
  legalizer failed there on the narrower slices, DPL-0017).

Closed in run r17:

- `make signoff` from an empty `build/` with the current flow: both levels
  rebuilt to the same databases as r14's slice and r15's top, both levels'
  whole sign-off with `--record`, and the project's checks
  (runs/r17_release.rst).
- Release 1.0 of the slice: `signoff run --release` passed on that build
  (doc/release.rst).

Closed in run r16:

- Waveforms of 4 to 15 phases are simulated: the bench's `rects` run ends
  with two forced updates of length 15 over every slice, each entry's code
  depending on every bit of its index (doc/verification.rst). Both levels'
  sign-off passed its bench, gate-level and coverage checks on it.
- The committed flow rebuilds the top's final stage of r15 from its routed
  database, to the same final database byte for byte
  (runs/r16_trunk_head.rst).

Closed in run r15:

- The slice's final layout is signed off (SIGNOFF PASS, again in r16 on the
  new bench), and the top's `lvs` no longer stops on it.
- The top's antennas: the host ports now sit beside the strip's rows, so the
  hold repair's delay cells on the host inputs stand 4 to 8 um from their
  ports (115 um in r14). The top's ECO ends with no antenna fault.
- Antennas across the slice edge: the project's check `antenna_strict`
  runs the kit's deck in the stricter form that the sign-off command's notes
  give on the top's merged GDS; it failed on r14 (247.1 at `host_data[11]`)
  and passes on r15 (doc/checks.rst).

Open, each in `signoff/pending` or below:

- The top on the RTL of `9d6be81` (run r18, runs/r18_lane_select.rst): its
  detailed route stalls in the router's "guides tiles" pass after the repair
  of nets that break the antenna ratio only once detailed-routed (16 nets,
  up to 440 against 200, most in `u_rect_unit`). Their routes follow their
  guides layer by layer, but the global route's check, under 160 on every
  gate, assumes another order in which the long Metal3 pieces meet the
  gates. A 20% margin at global route and a diode-only repair there did not
  remove them (the first was reverted); left to the routed ECO's antenna
  rounds, they led to the same stall in its second round.
  Its layout, whole sign-off, views, the flat checks on both new levels and
  the release wait for it.
- The four slice clock pins within 0.1 ns (project row `flat:clock_report`
  in `signoff/pending`): the top's ECO aligns the trunk's
  two arms from their routed arrivals (0.139 ns apart before it, 0.052 ns
  after it at the slow corner), but the antenna rounds then put a diode on
  the arm's wire, and the slices' earliest flops ended 0.132 ns apart
  (r14 0.109 ns). With it, the flops of both levels spread 0.491 ns (plan
  0.4 ns) and the top's own flops 0.421 ns (plan 0.4 ns); the requirements'
  0.7 ns with the SRAM pins is met (0.566 ns). A third way, in r16, a
  buffer at the head of the arm (`EPD_TRUNK_AT_HEAD=1`), brought the arms to
  0.051 ns and the top's flops to 0.277 ns part way through the ECO, but a
  later detailed route of that ECO stayed in one worker's start-up, as two
  runs of r15 had (runs/r16_trunk_head.rst); its cause inside the router
  was not found.
- Release 1.0: the slice's release runs passed on both RTL versions; the
  top's release run on r17's build was stopped in r18 once the mutant proof
  was killed again, and the top has no layout on the new RTL yet
  (doc/release.rst).

runs/ records each run; runs/r18_lane_select.rst the latest.

## Using the repository

The project needs the chip tools of its machine on the path: the `signoff`
command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`, with Python 3.11.

The test command, which CI runs, is

    make ci

It runs the model tests, the bench with the RTL's assertions on, the bench
at 5 lanes, `signoff run --only lock,design,bench`, `--only coverage` and
`--only mutants` at both levels, both levels through placement
with the floorplan checks (the top on the slice's committed views), and
`signoff run --early` on both placed levels. `make signoff`
builds both levels to GDS and runs the whole sign-off and the project's
checks (the slice's sign-off beside the top's flow); from an empty `build/`
it took 5 h 38 min (03:34 to 09:11) in run r17 at 8 threads and is not part of CI.
`make release` runs `make signoff`, then a release run (`--release`) of
each level, then `make views`; it has not been run whole yet. `make help`
lists the other targets, `make -C flow help` the flow's, and doc/flow.rst,
doc/verification.rst and doc/checks.rst describe them.

`make mutants` runs the mutant check at both levels, the top's included
(`make mutants-top` alone). Until run r18 the top's proof and spread steps
were Yosys processes of 42 to 44 GB, and the kernel killed them inside
every whole run; the cause and its fix are in doc/verification.rst (Proof
memory at the top).

The lane count is a parameter of `epd_slice` (`LANES`, 5 or 10). It stays at
10, because 5 lanes doubles the pass time past the 3,100-cycle goal (6,003
cycles in the bench at 5 lanes), although 5 lanes comes nearer the planned
16,000 cells (15,317 cells at synthesis, runs/lanes.rst).
