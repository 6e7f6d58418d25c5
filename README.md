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

<img src="runs/top_place_r5.png" width="600" alt="Placed top level: four slices along the south edge, the overlay buffers and waveform table in the north strip">

The design is not signed off. The table gives each target against the latest
measured figure, with the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| One frame of the whole panel (`bench_pass_cycles`) | at most 3,100 cycles | 3,004 | bench `+test=workload`, `fa3447e` |
| Setup at slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty (placed, ideal clocks) | 0 at sign-off; -0.5 ns at placement | slice +0.241 ns, top -0.091 ns | runs/r3_placement, `7e94c6d` |
| Hold at fast corner | 0 | not measured yet | |
| Skew across both levels, SRAM clock pins included | 0.7 ns | not measured yet | |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | not measured yet | |
| Hold buffers | under 10% of standard-cell area | not measured yet | |
| Utilization (placed standard cells over free core area) | 52% starting figure | slice 59.5%, top 46.6% | runs/r3_placement, `7e94c6d` |
| Static IR drop | 1.0% slice, 1.5% top | not measured yet | |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 (1.5 x planned) | slice 19,760, top 19,099 | runs/r3_placement, `7e94c6d` |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20, top 28 and 20 | `signoff --only mutants`, `97e67f8` |
| Lines and branches covered | 90% each | passes at the top | `signoff --only coverage`, `fa3447e` |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
vectors, the RTL of both levels at full size, the testbench, constraints of
both levels and modes, and both levels through placement with the floorplan
and early sign-off checks.

Open: everything after placement, which is being built: scan stitching,
clock trees, routing, GDS and the whole sign-off at both levels.

## Using the repository

The project needs the chip tools of its machine on the path: the `signoff`
command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`, with Python 3.11.

The test command, which CI runs, is

    make ci

It runs the model tests, `signoff run --only lock,design,bench` and
`--only mutants` at both levels, both levels through placement with the
floorplan checks, and `signoff run --early` on both placed levels. `make help`
lists the other targets, `make -C flow help` the flow's, and doc/flow.rst,
doc/verification.rst and doc/checks.rst describe them.

The lane count is a parameter of `epd_slice` (`LANES`, 5 or 10). It stays at
10, because 5 lanes would double the pass time past the 3,100-cycle goal,
although 5 lanes comes nearer the planned 16,000 cells (runs/lanes.rst).
