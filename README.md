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

<img src="runs/top_route_r19.png" width="600" alt="Routed top level of run r19: four slices along the south edge, the overlay buffers, waveform table and top logic in the 298.5 um north strip">

Both levels have been routed to GDS and judged by whole sign-off runs, on two
versions of the RTL:

- RTL `065da8d` (runs r14 to r17). In run r17 (runs/r17_release.rst) `make
  signoff` ran from an empty `build/` in a fresh clone at `bc715ea`: the
  slice passed its whole sign-off and its release run (SIGNOFF PASS), and the
  top ended SIGNOFF OPEN, with 29 checks passed and its mutant check open,
  since the kernel killed the check's proof step for memory in every whole
  run.
- RTL `9d6be81` (runs r18 and r19). The pixel lane's waveform lookup selects
  within each entry's 32 bits, proven equal to `065da8d` by the project's
  check `rtl_equiv`, and the top's mutant check fits in memory. In run r18
  (runs/r18_lane_select.rst) the slice, rebuilt from an empty build, passed
  its whole sign-off and its release run (SIGNOFF PASS, 30 and 31 checks,
  the locked limits compared). In run r19 (runs/r19_antenna_rounds.rst) the
  top was built on that slice, once its antenna repair after detailed
  routing kept every other wire (the flow's own repair had left the router
  in a pass that did not end), and its whole sign-off gave
  SIGNOFF PASS (31 checks passed, with the locked limits compared), as
  did its release run (32 passed).

The flat checks on the r19 layouts pass, apart from the project's clock
report, which misses two of the plan's figures (below and in
`signoff/pending`): the flops of both levels spread 0.560 ns against 0.4 ns,
and each slice's SRAM clock pins lead its earliest flop by 0.232 ns against
0.2 ns at the slow corner. The requirements' 0.7 ns across both levels with
the SRAM pins is met (0.632 ns). The table gives each target against the
latest measured figure and the run that produced it: the slice's from r18,
the top's and the flat figures from r19, all on RTL `9d6be81`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r19 |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.140 ns; top +0.024 ns; flat +0.024 ns | signoff slack, slice r18, top r19; `scripts/flat_timing.tcl`, r19 |
| Hold, worst corner | 0 | slice +0.028 ns; top +0.059 ns; flat +0.031 ns (fast, inside `u_slice1`) | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +1.056 ns in, +1.724 ns out (slow); hold +0.192 ns in, +0.254 ns out (fast); both modes | `scripts/flat_timing.tcl`, r19 |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.632 ns slow, 0.306 ns fast (r15 and r17 0.566, r14 0.515, r13 0.800) | `scripts/clock_report.tcl`, flat, sign-off parasitics, r19 |
| Flops of both levels together (plan) | 0.4 ns | 0.560 ns slow (missed: the top's earliest flops 0.161 ns ahead of the slices' earliest; r15 and r17 0.491), 0.302 ns fast | same |
| The four slice clock pins (plan: the slices' earliest flops) | 0.1 ns | 0.042 ns slow (r15 and r17 0.132) | same |
| Flop spread within a level (plan) | 0.4 ns | slice 0.357 ns slow, 0.190 ns fast; top 0.296 ns slow, 0.124 ns fast | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.232 to 0.233 ns slow (missed; r14's slice 0.075), 0.073 to 0.076 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 3.483 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 2.20%, top 0.61%, whole design 1.80%, after the ECOs | `scripts/hold_buffers.py` on the routed databases, r19 (slice of r18) |
| Die area (goal) | slice 1,980,000 um2, top 9,600,000 um2 | slice 1,944,365 um2 (1,058.40 x 1,837.08 um, r18); top 9,547,982 um2 (4,423.68 x 2,158.38 um, r19) | signoff goals |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.4%, top 47.9% (298.5 um strip) | `scripts/utilization.py` on the routed databases, r19 (slice of r18) |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.104% (VSS, r18); top 0.178% (VDD), 0.150% (VSS); with the slice's own drop 0.263% and 0.255% | signoff ir, slice r18, top r19; `scripts/ir_split.py` |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS and routing pass (r18); top: 0 DRC markers, LVS (12 of 12; the slice checked by its own run) and routing pass (r19) | signoff of each level |
| Antennas | clean | slice pass (r18); top pass (r19); strict deck on the top's merged GDS: no gate over 220, six at 200.2 to 200.4 (r19) | signoff antenna; `scripts/antenna_strict.py` |
| Slew, capacitance, fanout | Liberty and SDC limits | slice pass (r18); top pass (r19) | signoff electrical |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,199 (r18), top 20,872 (r19) | signoff size |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20 (r18, and in its release run); top 29 and 20 inside the whole run (r19) | signoff mutants |
| Lines and branches covered | 90% each | slice 98.9% and 98.1% (r18); top 99.3% and 98.6% (r19) | signoff coverage (also in CI) |

The RTL was frozen at `065da8d` from run r13 to r17. Run r18 changed only the
pixel lane's waveform lookup (`9d6be81`), which `rtl_equiv` proves equal in
function. The slice's outline follows from its synthesized area: 1,063.68 x
1,837.08 um through r17, 1,058.40 x 1,837.08 um from r18's synthesis; the
top's is 4,444.80 x 2,158.38 um through r17 and 4,423.68 x 2,158.38 um from
r19.

## Closed and open

Closed in run r19:

- The top's antenna repair after detailed routing: one round puts a diode
  beside every gate of each net over the ratio, with every placed cell
  fixed, and routes those nets alone (`flow/epd_engine/drt_antennas.tcl`);
  the routed ECO's rounds take the rest (7, 4, 2, 0 nets). The top is built
  to GDS on RTL `9d6be81`, its views are committed, and its whole sign-off
  gave SIGNOFF PASS (31 passed).
- The four slice clock pins within 0.1 ns, on r19's layout: the slices'
  earliest flops are 0.042 ns apart (0.132 ns on the r15 to r17 layouts).
  The ECO aligned the trunk's arms (0.076 ns apart at the slow corner
  before, -0.016 ns once routed), and its closing round read them after the
  antenna rounds at -0.012 ns slow, 0.014 ns fast. This time no antenna
  diode went on an arm's wire, as one did in r15.
- The flat checks on both levels of the new RTL (flat timing, hold buffers,
  utilization, strict antennas, scan shift, reset X-check, exceptions),
  apart from the clock report below.
- Release 1.0 on RTL `9d6be81` (doc/release.rst): the release runs of both
  levels gave SIGNOFF PASS, the slice's in r18 (31 passed) and the top's in
  r19 (32 passed, its record compared), with the locked limits compared.
  It was built from a clean clone whose `build/` was empty at the start of
  r18, in two runs (r18 built the slice, r19 the top), and the open items
  below stand in its notes.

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

- The plan's 0.4 ns for the flops of both levels together (project row
  `flat:clock_report:flop_spread`): 0.560 ns on r19's layouts. Each level is
  inside it (slice 0.357 ns, top 0.296 ns), but the top's earliest flops
  run 0.161 ns ahead of the slices' earliest. The requirements' 0.7 ns with
  the SRAM pins is met (0.632 ns).
- The slices' SRAM clock pins lead their earliest flops by 0.232 ns at the
  slow corner against the plan's 0 to 0.2 ns (project row
  `flat:clock_report:sram_lead`), on the slice rebuilt in r18; the slice of
  r14 had 0.075 ns. The slice's own sign-off does not judge this plan
  figure, and it was first measured on the new slice in r19.
- `make release` from one empty build has not been run whole (about six
  hours); release 1.0 was built in two runs in one clone (doc/release.rst).
- The route of a second antenna round at the detailed-route stage stalled
  in the router (runs/r19_antenna_rounds.rst); the flow runs one round
  there, and the cause inside the router was not found.

runs/ records each run; runs/r19_antenna_rounds.rst the latest.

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
