Lane count
==========

The slice parameter ``LANES`` sets the number of ``pixel_lane`` units in
``epd_slice``. With 10 lanes a slice retires one state word per cycle. With 5
lanes each word takes two cycles, so the minimum line period is 20 cycles and a
frame takes twice as long. The RTL accepts 5 and 10, and only 10 is built and
signed off. This record holds the synthesis of the slice at both counts and the
testbench runs of the whole engine at 5 lanes, all at RTL ``065da8d``.

Synthesis
---------

Both counts were synthesized with the flow's own synthesis steps and settings
(``flow/epd_slice/config.mk``: ``read_slang``, hierarchical synthesis,
``ABC_AREA``, the same cells kept out). Only the parameter and the output
folder change between the two commands::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/epd_slice/config.mk \
     WORK_HOME=$PWD/build/h3/synth_lanes5 NUM_CORES=1 VERILOG_TOP_PARAMS="LANES 5" \
     do-yosys-canonicalize do-yosys do-1_synth

The figures come from ``synth_stat.txt`` of each run. Cells and area are
standard cells only, without the four 1024x64 macros (263,946 um2 each). The
report of the 10-lane run is identical to that of the flow's own synthesis of
the same RTL in ``build/flow/epd_slice``.

.. code-block:: text

   LANES 5:   15321  1.3E+06 cells
              Chip area for top module '\epd_slice': 1295955.935200
   LANES 10:  21344  1.35E+06 cells
              Chip area for top module '\epd_slice': 1348657.413400

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Cell area (um2)
     - ``pixel_lane`` cells
     - ``frame_port`` cells
     - ``pass_cycles``
   * - 5
     - 15,317
     - 240,171
     - 5,022
     - 6,518
     - 6,003
   * - 10
     - 21,340
     - 292,873
     - 10,461
     - 7,136
     - 3,004

Five lanes save 6,023 cells (28%) and 52,702 um2 (18%) of cell area. An
earlier comparison at RTL ``ac00119`` used a flat synthesis script that is no
longer kept and counted 10,490 and 14,139 cells (199,903 and 237,501 um2). The
figures above replace it, since they come from the flow that builds the slice.

``LANES`` stays at 10. The specification's goal for one frame of the whole
panel is at most 3,100 cycles (``bench_pass_cycles``), and the workload run at
5 lanes measures 6,003 cycles (299 rows of 20 cycles plus 23 cycles for the
last row). The cell count of 5 lanes would sit under the planned 16,000 cells
per slice, but no lane count between 5 and 10 divides the 10-pixel word.

Testbench at 5 lanes
--------------------

You run the engine's testbench at 5 lanes with::

   make -f tb/lanes.mk lanes

The make file writes the vector files for 5 lanes with
``python3 model/gen_vectors.py --lanes 5``, builds the Verilator bench of
``tb/bench.mk`` with ``-GLANES=5`` on ``epd_tb`` and runs the same 12 runs as
the default bench. Set ``LANES`` and ``LANES_DIR`` on the command line for
another count or folder. The build takes about one minute with 2 jobs and the
runs about 13 seconds together.

``epd_engine`` has no ``LANES`` parameter, because the hardened slice is
instantiated without an override. The 5-lane build therefore compiles a copy
of ``rtl/epd_engine.sv`` in its build folder in which the four slice instances
carry ``#(.LANES(5))``. The copy says so in its first line, and the build stops
unless exactly four instances were changed. Nothing else of the RTL is copied.

The bench and the model follow the lane count as follows:

- ``epd_tb`` takes ``LANES`` as a parameter (default 10) and derives the
  minimum line period 100 / ``LANES`` for its own strobes and its reference.
  A row owns the groups that come up to 7 + 2 x 10 edges after its strobe at
  5 lanes, against 7 + 10 at 10 lanes.
- Directed strobe periods that were written as 10 plus an offset are now the
  minimum period plus that offset, so the held-row and deferred write-back
  cases keep their meaning at 5 lanes.
- ``+vectors=DIR`` selects the folder of vector files (default
  ``tb/vectors``), and ``tb/bench.mk`` passes ``BENCH_FLAGS`` to Verilator and
  ``BENCH_PLUSARGS`` to every run. Both are empty by default.
- ``model/epd_model.py`` has ``set_lanes()``, which sets the line period and
  the row drain time (two line periods). The ``strobes`` scenario writes its
  periods from the line period.

At 10 lanes the generator writes the committed vector files byte for byte, and
the default bench gives the same verdicts, group counts and
``FIGURE pass_cycles 3004`` as before the change.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES 5
     - LANES 10
     - Groups checked
   * - ``workload``
     - pass, 6,003 cycles
     - pass, 3,004 cycles
     - 48,000
   * - ``strobes``
     - pass
     - pass
     - 53,160
   * - ``rects``
     - pass
     - pass
     - 60,000
   * - ``apb``
     - pass
     - pass
     - 60,000
   * - ``resets``
     - pass
     - pass
     - 107,200
   * - ``registers``
     - pass
     - pass
     - 24,000
   * - ``update``
     - pass
     - pass
     - 666,640
   * - ``reset_traffic``
     - pass
     - pass
     - 112,200
   * - ``cdc_reset``, seeds 1 to 4
     - pass
     - pass
     - 37,080 each

The model tests (``python3 -m pytest -q tests``) pass, 42 of 42.

Failing inputs
--------------

Each vector run was seen to fail on a bad input. One expected group of
``workload.vec`` was changed from ``100c7`` to ``100c6`` in a copy of the 5-lane
vectors, and the 5-lane engine was run against that copy and against a copy of
the committed 10-lane vectors::

   make -f tb/lanes.mk lanes LANES_DIR=build/h3/lanes5 LANES_VECTORS=build/h3/bad_vectors
   make -f tb/lanes.mk lanes LANES_DIR=build/h3/lanes5 LANES_VECTORS=build/h3/vec10_copy

The make file refuses ``LANES_VECTORS=tb/vectors``, so that the committed files
are never written over.

.. code-block:: text

   test=workload,pclk_ns=40   FAIL  1.2 s  BENCH FAIL at 925445.0 ns: slice 0:
     group 100c7, expected 100c6
   bench: 1 failing runs

With the 10-lane vectors, every strobe at a period of 10 cycles is an overrun
for the 5-lane engine, and all five vector runs fail::

   test=workload,pclk_ns=40   FAIL  1.1 s  BENCH FAIL at 1046085.0 ns: slice 0:
     12000 expected groups never came, next 100c7
   bench: 5 failing runs

The first version of ``tb/lanes.mk`` put the vector folder into the run names,
and the log file names then held a path that did not exist. Both vector runs
failed instead of passing silently, which led to ``BENCH_PLUSARGS``.

Not run
-------

- Gate-level simulation, equivalence, timing, placement and ``signoff`` at 5
  lanes. Only synthesis was run.
- The lint, scheduling check and unit test that already cover 5 lanes were
  not rerun.
- Lane counts 6 to 9. The RTL has no elaboration check that rejects them, and
  ``drive_out`` takes every count other than 10 as 5.
