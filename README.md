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
| Setup at slow corner, 10 ns, 5% OCV, 0.3 ns uncertainty (placed, ideal clocks) | 0 at sign-off; -0.5 ns at placement | slice +0.130 ns, top -0.049 ns | CI's flow in a clean clone, `98480f2` |
| Setup at slow corner after global route (slice) | 0 at sign-off | -2.064 ns, 0 overflow | runs/r6_slice_channel, `98480f2` |
| Hold after the clock tree and repair (slice) | 0 at slow and fast | +0.050 ns slow, +0.012 ns fast | runs/r5_slice_backend, `6e963b8` |
| Flop spread (skew) | 0.4 ns for flops, 0.7 ns with SRAM pins | slice 0.727 ns, top's own flops 0.56 ns (missed) | runs/r6_slice_channel; runs/r4_top_backend |
| SRAM clock pins against the earliest flop (slice) | at most 0.2 ns ahead | 0.01 to 0.12 ns ahead | runs/r6_slice_channel |
| Insertion delay to any flop or SRAM clock pin | 5.1 ns | slice 3.10 ns, top 3.09 to 3.65 ns on the placed slice abstract | runs/r6_slice_channel; runs/r4_top_backend |
| Hold buffers | under 10% of standard-cell area | top 0.99%, whole design 2.11% (clock-tree databases) | runs/r4_top_backend |
| Utilization (placed standard cells over free core area) | 52% starting figure | slice 57.0% (outline now derived at 49%), top 46.7% | CI's flow, `98480f2` |
| Static IR drop | 1.0% slice, 1.5% top | not measured yet | |
| Cells at synthesis, buffers excluded | slice 48,000, top 42,000 (1.5 x planned) | slice 19,760, top 19,099 | runs/r3_placement, `7e94c6d` |
| Mutants caught | 26 of 30, and 14 of 20 in control | slice 29 and 20; top 28 and 20 in two runs, 24 and 20 in a third (see below) | `signoff --only mutants`, `97e67f8` and `eb6ba1f` |
| Lines and branches covered | 90% each | passes at the top | `signoff --only coverage`, `fa3447e` |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
vectors, the RTL of both levels at full size, the testbench, constraints of
both levels and modes, and both levels through placement with the floorplan
and early sign-off checks.

Open: the back end. Scan chains are stitched and clock trees built at both
levels, and the slice routes globally with no overflow, but neither level is
routed in detail, so there is no GDS and no whole sign-off run yet. The clock
trees miss the 0.4 ns flop spread, the top's north strip has fewer horizontal
tracks than the nets that cross it, and the rectangle unit's merge and the
compositor's blend are still about 26 cells deep. The RTL is not frozen, so
the outlines are not fixed yet. runs/ records each run.

## Using the repository

The project needs the chip tools of its machine on the path: the `signoff`
command (the project's sign-off), OpenROAD with ORFS in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 PDK
in `$PDK_ROOT`, with Python 3.11.

The test command, which CI runs, is

    make ci

It runs the model tests, the bench with the RTL's assertions on,
`signoff run --only lock,design,bench` at both levels, `--only mutants` at the
slice, both levels through placement with the
floorplan checks, and `signoff run --early` on both placed levels. `make help`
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
