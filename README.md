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

<img src="runs/top_route_r7.png" width="600" alt="Routed top level: four slices along the south edge, the overlay buffers, waveform table and top logic in the 450 um north strip">

The design is routed to GDS at both levels and has had its first whole
sign-off run, which it does not pass. The table gives each target against the
latest measured figure, with the run and commit that produced it. The layouts
were built from RTL `92ff4e1`, the slice with flow `f6fefc0` and the top with
flow `9d110fc`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | signoff bench, RTL `92ff4e1` |
| Setup at the slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty | 0 | slice -2.451 ns (26 endpoints), top -1.483 ns (787 endpoints); flat -2.558 ns | signoff slack of each level; `scripts/flat_timing.tcl` |
| Hold at the fast corner | 0 | slice -0.010 ns (3 endpoints), top -0.005 ns (4); flat -0.043 ns | same runs |
| Boundary paths between the top and the slices, flat | 0 | setup +0.181 ns in, +0.691 ns out; hold +0.082 ns in, +0.130 ns out (fast) | `scripts/flat_timing.tcl` |
| Flop spread (skew) within a level | 0.4 ns | slice 0.511 ns slow, 0.253 ns fast; top 0.401 ns slow, 0.174 ns fast (missed at the slow corner) | `scripts/clock_report.tcl`, flat, sign-off parasitics |
| Flop spread across both levels | 0.4 ns | 0.696 ns slow, 0.359 ns fast (missed) | same |
| Spread across both levels, SRAM clock pins included | 0.7 ns | 0.892 ns slow, 0.418 ns fast (missed) | same |
| SRAM clock pins against the earliest flop (slice) | 0 to 0.2 ns ahead | 0.196 ns slow, 0.083 ns fast | same |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | 4.311 ns slow | same |
| Hold buffers | under 10% of standard-cell area | top 0.90%, whole design 1.53% | `scripts/hold_buffers.py` on the routed databases |
| Utilization (placed cells over free rows) | 52% starting figure | slice 53.2% (outline derived at 40%), top 29.1% (450 um strip) | `scripts/utilization.py` on the routed databases |
| Static IR drop | 1.0% slice, 1.5% top | slice 0.115%; top not computed (trunk cells without supply) | signoff ir |
| DRC, LVS, routing, antennas | clean | pass at both levels (0 DRC markers, 0 router violations) | signoff of each level |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 | slice 19,732, top 20,734 | signoff size |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20; top 24 and 20 (its proof steps killed for memory) | signoff mutants of each level |
| Lines and branches covered | 90% each | slice 98.9% and 98.1%, top 99.3% and 98.6% | signoff coverage, in CI at both levels |

RTL freeze: the RTL is frozen at `69b658b`, whose only change since
`92ff4e1` is the fix of the count bases (see below). The outlines are
1,063.68 x 1,837.08 um (1,954,065 um2) for `epd_slice` and
4,444.80 x 2,320.92 um (10,316,025 um2) for `epd_engine`.

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
vectors, the RTL of both levels at full size, the testbench, constraints of
both levels and modes, both levels through placement with the floorplan and
early sign-off checks, and a first pass of both levels to routed GDS, clean in
DRC, LVS, routing and antennas at both levels. The project's scan shift,
reset X-check, hold-buffer, utilization and TopMetal2 checks pass on the
routed data. Flat timing and the clock report run and fail on the misses
below, and the IR split fails because the top's drop was not computed.

Open, each with its figure in `signoff/pending`:

- Setup after extraction at both levels. The slice's `cap_data_q` registers in
  `u_state_rmw` drive up to 410 fF to the ten lanes, and the top's paths from
  `u_sequencer` into the `u_rect_unit` mask registers are 27 cells deep. No
  post-route timing repair has run yet; the ECO stage repairs antennas only.
- Capacitance and slew at both levels, small hold misses at SRAM inputs and
  on one synchronizer's scan input, and the top's shift-mode recovery from
  `rst_n` through the scan bypass.
- The top's clock trunk cells were left off the supply net (156 pins), so the
  top's grid check failed and its IR drop was not computed. The clock stage
  now ties them; the top has not been rebuilt since.
- Gate-level runs from random starts found that `COUNTS` kept its power-up
  bases after resets of both domains that end together (review row 20). The
  fix is in the RTL and passed the slice's gate-level runs with the top as
  RTL; the layouts predate it. The top's gate-level runs also stop on the
  slice assertion `a_no_read_write` at the first clock edge, before the
  unreset reset register has taken `rst_n`.
- Crossings at the top (three items), unread `apb_paddr[1:0]` and
  `apb_penable`, and the clock spread: the routed slice's flops spread by
  0.511 ns and all `clk` sinks of both levels by 0.892 ns at the slow corner.
- The slice port budgets have not been rebudgeted from flat timing yet. The
  flat run gives the data: the worst boundary paths leave +0.181 ns into the
  slices and +0.691 ns out of them at the slow corner.

runs/ records each run.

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

The top's mutant check (`make mutants-top`) runs outside CI. The tool's two
equivalence steps on the flat top need more memory together than the
machine's 48 GB, and the kernel kills one of them. When it kills the proof,
the survivors that only touch a RAM's idle pins are still set aside and the
check passes (28 of 30 twice); when it kills the other, they count as
survivors and the check fails (24 of 30 once, at `eb6ba1f`). This is a limit
of the tool on this machine, not of the tests, and it stays open.

The lane count is a parameter of `epd_slice` (`LANES`, 5 or 10). It stays at
10, because 5 lanes would double the pass time past the 3,100-cycle goal,
although 5 lanes comes nearer the planned 16,000 cells (runs/lanes.rst).
