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

<img src="runs/top_route_r20.png" width="600" alt="Routed top level of run r20: four slices along the south edge, the overlay buffers, waveform table and top logic in the 298.5 um north strip">
<img src="runs/slice_route_r20.png" width="200" alt="Routed slice of run r20: four banks in the west column, the lanes and frame port in the channels and the east column">

Both levels have been routed to GDS and judged by whole sign-off runs, on two
versions of the RTL:

- RTL `065da8d` (runs r14 to r17). In run r17 (runs/r17_release.rst) `make
  signoff` ran from an empty `build/` in a fresh clone at `bc715ea`: the
  slice passed its whole sign-off and its release run (SIGNOFF PASS), and the
  top ended SIGNOFF OPEN, with 29 checks passed and its mutant check open,
  since the kernel killed the check's proof step for memory in every whole
  run.
- RTL `9d6be81` (runs r18 to r20). The pixel lane's waveform lookup selects
  within each entry's 32 bits, proven equal to `065da8d` by the project's
  check `rtl_equiv`, and the top's mutant check fits in memory. Release 1.0
  (doc/release.rst) was built on it in runs r18 and r19. In run r20
  (runs/r20_clock_plan.rst) the flow's clock steps changed: the slice's
  routed ECO trims its banks' clock lead, and the top aligns its registers
  to the slices' flops. `make signoff` on that flow gave SIGNOFF PASS at
  both levels (slice 30 checks passed, top 31, with the locked limits
  compared), and every project check passed, the clock report among them.
  Release 1.1 (doc/release.rst) was built from `054edfc` in run r21
  (runs/r21_release.rst) by one `make release` from an empty `build/`:
  both levels' release runs gave SIGNOFF PASS (slice 31 passed, top 32),
  every project check passed, and the layouts and views came out equal to
  r20's.

Release 1.2 adds a stop command (`CMD.STOP`, `STATUS.STOPPED`) as a
functional ECO on release 1.1's routed top (doc/specification.rst, Release
1.2: stop command), mends three crossing defects that release 1.1 carries
(`COUNTS` behind bursts and after a start, an answer lost to `rst_n`,
`IRQ_STATUS.FILL` or `DONE` lost behind a new command), and makes the slice
registers that reach the banks reset synchronously, as an ECO of release
1.1's routed slice. Each ECO's sign-off run ends SIGNOFF PASS in run r26
(runs/r26_eco_closure.rst: `signoff/epd_slice_reset.toml` and
`signoff/epd_engine_stop.toml`, with no cell of the routed start moved).
Release 1.2 is not signed off: `clock_report` and `clock_compare` fail
(`signoff/pending`), and `make signoff` and `make release` have not been run
on it. The RTL and bench patches in `eco/`
pass the bench (12 runs, and the stop runs at 5 lanes), coverage and the
mutant check, and run in CI, as does the four-state reset check of the
patched RTL in every reset order at 10 and 5 lanes (`make xcheck-eco`). The
slice's ECO is routed whole and closed by release 1.1's routed ECO without
its clock steps (`flow/epd_slice/eco_reset_repair.tcl`); the top's ECO ends
with a closure stage (`flow/epd_engine/eco_stop_close.tcl`).
Release 1.1 stays the released block and builds alone with
`make release-1.1`. The slice ECO's held-net route of run r24
(`flow/epd_slice/eco_fastroute.tcl`, `flow/epd_slice/eco_signal_nets.py`)
is no longer used and stays in the tree; it runs at commit `f9930b7`.

| Release 1.2 figure (run r26) | Measured |
|---|---|
| Slice ECO sign-off | SIGNOFF PASS, 31 passed; setup +0.109 ns slow, hold +0.044 ns fast; power 27.0 mW |
| Slice ECO: cells added, resized, moved | 285 added (166 of the patch, 11 of the repair on placement, 38 buffers and 70 delay cells of the routed closure); 2 resized; 0 moved |
| Top ECO sign-off | SIGNOFF PASS, 32 passed (levels among them); setup +0.073 ns slow, hold +0.063 ns fast; power 141.7 mW; IR 0.198% VDD |
| Top ECO: cells added, removed, moved | 612 added (12 registers, 572 gates, 22 fanout buffers, 1 scan-enable leaf buffer, 5 buffers of the closure; antenna diodes not counted); 2 resized; 476 removed; 0 moved |
| Top ECO: nets routed again | 3,716 (the route's 3,457 and the closure's) |
| Flat timing | PASS; setup +0.073 ns slow, hold +0.047 ns fast; the reset path through the clears: setup +0.563 ns slow, hold +1.089 ns fast |
| Clock report (plan) | FAIL: flops of both levels 0.530 ns slow against the plan's 0.4 ns (requirement 0.7 ns met) |

The table gives each target against the latest measured figure and the run
that produced it, all on RTL `9d6be81`. Run r21 rebuilt the r20 layouts
from nothing and gave the same figures in its release runs and checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, r20 |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice +0.148 ns; top +0.043 ns; flat +0.043 ns | signoff slack of each level, r20; `scripts/flat_timing.tcl`, r20 |
| Hold, worst corner | 0 | slice +0.047 ns; top +0.064 ns; flat +0.051 ns (fast, inside `u_slice0`) | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +0.987 ns in, +1.749 ns out (slow); hold +0.226 ns in, +0.170 ns out (fast); both modes | `scripts/flat_timing.tcl`, r20 |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.517 ns slow, 0.266 ns fast (r19 0.632, r15 and r17 0.566) | `scripts/clock_report.tcl`, flat, sign-off parasitics, r20 |
| Flops of both levels together (plan) | 0.4 ns | 0.378 ns slow, 0.203 ns fast (r19 0.560, r15 and r17 0.491) | same |
| The four slice clock pins (plan: the slices' earliest flops) | 0.1 ns | 0.078 ns slow, 0.035 ns fast (r19 0.042, r15 and r17 0.132) | same |
| Flop spread within a level (plan) | 0.4 ns | slice 0.300 ns slow, 0.168 ns fast; top 0.206 ns slow, 0.090 ns fast | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.137 to 0.139 ns slow, 0.063 to 0.065 ns fast (r19 0.232 and 0.073) | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 3.461 ns slow | same |
| Hold buffers | under 10% of standard-cell area | slice 2.20%, top 0.63%, whole design 1.81%, after the ECOs | `scripts/hold_buffers.py` on the routed databases, r20 |
| Die area (goal) | slice 1,980,000 um2, top 9,600,000 um2 | slice 1,944,365 um2 (1,058.40 x 1,837.08 um); top 9,547,982 um2 (4,423.68 x 2,158.38 um) | signoff goals, r20 |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.4%, top 47.9% (298.5 um strip) | `scripts/utilization.py` on the routed databases, r20 |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.107% (VSS); top 0.215% (VDD), 0.145% (VSS); with the slice's own drop 0.299% and 0.252% | signoff ir of each level, r20; `scripts/ir_split.py` |
| DRC, LVS, routing | clean | slice: 0 DRC markers, LVS (10 of 10) and routing pass; top: 0 DRC markers, LVS (12 of 12; the slice checked by its own run) and routing pass | signoff of each level, r20 |
| Antennas | clean | slice and top pass; strict deck on the top's merged GDS: no gate over 220, two at 200.3 (r19 six at 200.2 to 200.4) | signoff antenna, r20; `scripts/antenna_strict.py` |
| Slew, capacitance, fanout | Liberty and SDC limits | slice and top pass | signoff electrical, r20 |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,199, top 20,872 | signoff size, r20 |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20; top 29 and 20 | signoff mutants inside each whole run, r20 |
| Lines and branches covered | 90% each | slice 98.9% and 98.1%; top 99.3% and 98.6% | signoff coverage, r20 (also in CI) |

The RTL was frozen at `065da8d` from run r13 to r17. Run r18 changed only the
pixel lane's waveform lookup (`9d6be81`), which `rtl_equiv` proves equal in
function. The slice's outline follows from its synthesized area: 1,063.68 x
1,837.08 um through r17, 1,058.40 x 1,837.08 um from r18's synthesis; the
top's is 4,444.80 x 2,158.38 um through r17 and 4,423.68 x 2,158.38 um from
r19.

## Closed and open

Closed in run r21:

- Release 1.1: `make release NUM_CORES=8 TOP_CORES=8` in a fresh clone of
  `054edfc` with an empty `build/` and the locked limits beside it ran in
  2 h 23 min and ended with exit 0. Both release runs gave SIGNOFF PASS,
  their `record` checks matching the figures of `runs/signoff.csv`, and
  every project check passed. The manifest's checksums, GDS and SPEF
  included, equal those of r20 (runs/r21_release.rst).

Closed in run r20:

- The slices' SRAM clock pins lead their earliest flops by 0.137 to
  0.139 ns at the slow corner and 0.063 to 0.065 ns at the fast one (0.232
  and 0.073 ns in r19). The lead that the clock stage set on placement
  parasitics grew once routed, because each bank's branch ends in a long
  wire that the estimate makes slow and is a chain of unloaded delay
  buffers that scales with the corner unlike the flops' branches. The
  slice's ECO now sizes the last two cells of each bank's branch on the
  extracted wires (runs/r20_clock_plan.rst).
- The flops of both levels spread 0.378 ns against the plan's 0.4 ns (0.560
  in r19). The top had aligned its registers to the middle of the slice
  model's window, which begins at the banks and assumes an ideal clock edge
  at the slice pin. The slice's Liberty views now carry the flop window at
  two input slews, and the top aligns each region of its registers to it in
  the clock stage and again in its ECO, which also sizes the trunk arm's
  delay cell on routed arrivals. The slices' earliest flops are 0.078 ns
  apart.
- The project's clock report now also fails a lead under 0 and slices'
  earliest flops more than 0.1 ns apart. `signoff/pending` holds no row.
- The bench's vectors are in `tests/cases`, the manifest's GDS and SPEF
  checksums leave out the files' write dates, the top's routing steps stop
  after 20 minutes without output, and the picture of the slice signed off
  in r20 is committed beside the top's.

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

Open:

- Release 1.2 (runs/r26_eco_closure.rst): `clock_report` (flops of both
  levels 0.530 ns apart at the slow corner against the plan's 0.4 ns) and
  `clock_compare` (the slices' clock pins +0.082 to +0.090 ns against release
  1.1). The slice's ECO keeps release 1.1's clock cells but routes their
  wires again, and its root net and three branches lost their TopMetal1
  (runs/r27_clock_wires.rst); copying release 1.1's clock wires
  (`flow/epd_slice/eco_clock_wires.py`, not in the flow) restored the slice's
  clock until the repair stage's later routes moved them. `signoff`'s own timing
  of clear arcs stays off in the sign-off configurations (the reset path
  through the clears meets flat: setup +0.563 ns, run r26).
- At the fast corner two banks of the slice alone lead by 0.042 and
  0.045 ns, under the aim of 0.05 to 0.15 ns at both corners, while the
  requirement's 0 to 0.2 ns is met. No size of the branch's last cells
  meets both ends of the aim, since any delay there takes about 2.5 times
  more off the slow lead.
- The router's stall in a "guides tiles" pass did not appear in r20, and
  its cause was not found. The flow now stops such a step after 20
  minutes without output.

runs/ records each run; runs/r27_clock_wires.rst the latest.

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
`make signoff` also builds release 1.2's ECOs on the slice and the top
(`make eco`) and signs them off with `signoff/epd_slice_reset.toml` and
`signoff/epd_engine_stop.toml` and the project's checks
on its database (`make -f scripts/checks.mk checks-eco`); every run and
check goes to its end, each verdict is printed, and make fails if a run
ends SIGNOFF FAIL or ERROR or a check fails (`scripts/verdicts.py`).
`make release` runs the same build and checks with release runs
(`--release`) in place of the recorded ones, which compare their figures
with `runs/signoff.csv`, and checks that the rebuilt release 1.1 views
equal `views/manifest_1.1.tsv`.
`make release-1.1` builds and releases release 1.1 alone, as run r21 did
in 2 h 23 min from an empty `build/` at 8 threads. CI also runs the ECO
configuration's bench, coverage and mutant checks, the stop runs at 5
lanes and the four-state reset check of the patched RTL at 10 and 5 lanes
(`make xcheck-eco`), after `make eco-rtl` has applied the patches. The top's detailed route
and ECO stop with exit 124 after 20 minutes without output
(`flow/common/watchdog.py`). `make help`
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
