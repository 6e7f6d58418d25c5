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
from RTL `065da8d` with the flow at `SLICE_FLOW` (slice) and `TOP_FLOW` (top),
10 threads for the slice and 6 for the top's route.

TABLE

RTL freeze: the RTL was frozen at `69b658b`. Three changes came after it,
each found by sign-off: the slice's assertions start after its first reset
(`7a7e1e2`, no netlist change), `update_busy` crosses into `pclk` from a
register of its own, and the waveform SRAM's data register loads only on an
access (`6d0e8df` and `065da8d`, review rows 21 and 22). The RTL is frozen
again at `065da8d`. The outlines are unchanged: 1,063.68 x 1,837.08 um
(1,954,065 um2) for `epd_slice` and 4,444.80 x 2,320.92 um (10,316,025 um2)
for `epd_engine`.

## Closed and open

CLOSED_OPEN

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
