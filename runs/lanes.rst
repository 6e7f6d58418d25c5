Lane count
==========

The slice's lane count was chosen from a synthesis of ``epd_slice`` at both
accepted values, with one script for both (``read_slang -G LANES=N``, flat
``synth``, ``dfflibmap`` and ``abc`` on the typical Liberty, ``stat``), at RTL
``ac00119``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Kit cells
     - Cell area (um2)
     - Pass time per frame
   * - 5
     - 10,490
     - 199,903
     - about 6,000 cycles
   * - 10
     - 14,139
     - 237,501
     - about 3,000 cycles

The flow's own hierarchical synthesis of the same RTL (``bbf9e32``) gave
19,758 cells without buffers and 21,648 with them at 10 lanes, so this script
counts about 30% fewer cells than the flow does.

By cell count alone, 5 lanes comes nearer the planned 16,000 cells per slice.
It would double the pass time, though, and the specification's goal for one
frame of the whole panel is at most 3,100 cycles (``bench_pass_cycles``). With
5 lanes a frame takes at least 300 rows of 20 cycles, so ``LANES`` stays at
10. The workload run measures 3,004 cycles at 10 lanes.
