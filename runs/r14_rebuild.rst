Run r14: both levels from an empty build, with the clock rebalanced in the routed ECO
======================================================================================

``make signoff NUM_CORES=8 RUN=r14`` ran from an empty ``build/`` in the
repository's checkout, started at ``4c79b8b`` on RTL ``065da8d`` (unchanged).
Three flow commits landed while it ran, each before the stage that reads it
started: ``386572a`` and ``fe28324`` (routed ECO) before the slice's ECO
stage, ``9869f7e`` (flat timing Liberty) before the project's checks. Every
stage therefore ran from the flow of ``fe28324``; the later commits change
documents, views and run records only. The slice and the top ran their flows
at 8 threads, the slice's sign-off at ``-j 2`` beside the top's flow, the top's
at ``-j 8`` after it.

What changed
------------

Clock rebalance in the routed ECO
   ``eco_rebalance_clock`` (``flow/common/timing_eco.tcl``, doc/flow.rst,
   Routed ECO) reads the ``clk`` flops' arrivals from the routed, extracted
   block, keeps the 0.36 ns window that holds the most flops, and gives each
   highest clock cell or flop whose flops all lie outside it a nearby net of
   the same branch, driven by an ``sg13g2_buf_8`` or ``sg13g2_buf_16``, in up
   to three rounds on new extractions. The issue's A4 allows this residue
   repair once the tree has been built on the fitted layer RC.

Capacitance margin in the electrical repair
   The check reads the extraction with 3% more capacitance, against the top's
   one miss of run r13 (``u_compositor/u_overlay0`` ``A_DOUT[25]``, 64.13 fF
   in sign-off, under 64 fF in the ECO's own extraction).

Closing round
   After the antenna rounds the ECO extracts again and repairs setup under
   0.02 ns or hold under 0, in up to two rounds.

Flat timing on the flow's Liberty
   ``scripts/flat_design.tcl`` read the kit's cell Liberty (revision 0.1.4),
   while the flow and sign-off read the platform's (0.1.3). The newer one puts
   1 to 3 fF more on each net's pins (``u_sequencer/net4499``: 31.5 fF against
   28.99 fF in sign-off). On the r13 netlists and parasitics the top's own worst
   path (``u_sequencer/mask_restart`` to ``u_rect_unit/g_decode[1].between[20]``)
   read -0.165 ns in the flat check and +0.034 ns in sign-off. The same top
   alone in ``sta`` with the kit's Liberty also gave -0.165 ns, and the flat
   design in OpenROAD gave -0.165 ns as well, so neither the flattening nor the
   timer made the difference. With the platform's Liberty the flat check on
   the r13 layouts passes in ``func``: setup +0.029 ns (slow), hold +0.008 ns
   (fast), boundary setup +0.968 ns in and +2.088 ns out, boundary hold
   +0.169 ns in and +0.231 ns out. So the r13 misses inside the levels
   (-0.165 ns setup, -0.030 ns hold) came from the check's views, not from the
   layouts.

Content stamps
   ``flow/common/stamp.py`` names each input by its place in the build
   folder or in the repository, so that a checkout laid anew elsewhere, or a
   build folder moved, keeps its stamps. A copy of the slice's build in a
   scratch folder had rerun from the floorplan, because the stamps hashed
   absolute paths.

The slice
---------

The flow up to routing reproduced r10 and r13 exactly (setup +0.039 ns, hold
-0.058 ns at the fast corner, 4 slew and 7 capacitance misses, flops spread
0.597 ns on the ECO's extraction). The ECO's report
(``6_1_eco_timing.rpt``, 48 edits in ``6_1_eco_edits.rpt``):

.. code-block:: text

   Routed, extracted: setup slow 0.039 ns (TNS 0.000), hold fast -0.058 ns (TNS -0.073), hold slow 0.059 ns
   clk flops: 2472, arrivals 2.492 to 3.089 ns, spread 0.597 ns, median 2.674 ns at the slow corner
   After clock round 1: setup slow 0.055 ns (TNS 0.000), hold fast -0.065 ns (TNS -0.106), hold slow 0.051 ns
   clk flops: 2472, arrivals 2.493 to 2.881 ns, spread 0.388 ns, median 2.675 ns at the slow corner
   After clock round 2: setup slow 0.055 ns (TNS 0.000), hold fast -0.065 ns (TNS -0.086), hold slow 0.051 ns
   clk flops: 2472, arrivals 2.513 to 2.842 ns, spread 0.329 ns, median 2.675 ns at the slow corner
   After the electrical repair: setup slow 0.043 ns (TNS 0.000), hold fast -0.205 ns (TNS -0.693), hold slow -0.432 ns
   After the hold repair: setup slow 0.043 ns (TNS 0.000), hold fast 0.003 ns (TNS 0.000), hold slow 0.177 ns
   After the ECO: setup slow 0.043 ns (TNS 0.000), hold fast 0.003 ns (TNS 0.000), hold slow 0.177 ns
   clk flops: 2472, arrivals 2.500 to 2.831 ns, spread 0.331 ns, median 2.661 ns at the slow corner

The clock moves:

.. code-block:: text

   clkbuf_leaf_293_clk_regs: clock from clknet_6_24_0_clk_regs to clock_repeater_net13464, flops from 3.089 to about 2.736 ns
   u_wave_copy/clock_repeater13449: clock from clknet_3_2_0_u_wave_copy/entry_clk[0] to clknet_1_0_1_u_wave_copy/entry_clk[0], flops from 2.977 to about 2.682 ns
   clkbuf_leaf_64_clk_regs: clock from clknet_6_3_0_clk_regs to clknet_leaf_23_clk_regs, flops from 2.493 to about 2.672 ns
   clock_pad13491: clock from clknet_2_1_0_u_wave_copy/entry_clk[0] to clknet_1_0_0_u_wave_copy/entry_clk[0], flops from 2.881 to about 2.595 ns

The first moves the south-strip leaf that r13 fed across the banks onto a
repeater in the south strip; the second takes one wave-copy flop's chain of
three repeaters from a net two levels higher. In the second round the window
moved up by 0.02 ns, and the seven flops of ``clkbuf_leaf_64`` fell below it.
Estimates missed by up to 0.15 ns (the first move came in at 2.88 ns), which
the rounds absorb.

Two trials on r13's routed slice in a scratch folder came first. The first,
with one round and the hold repair last, ended at -0.009 ns of setup; the
second moved a wave-copy branch onto a net driven by a delay pad
(``sg13g2_dlygate4sd1_1``), whose flops then arrived at 3.46 ns. Hence the
driver rule and the closing round.

The slice's Liberty (``views/epd_slice``, LEF unchanged) now gives a
max clock-tree path of 2.427 ns at the slow corner, 0.298 ns shorter, and a
min of 2.035 ns.

Sign-off (whole run, ``-j 2``, recorded, beside the top's flow): **SIGNOFF
PASS**, 30 checks passed (frozen, levels, faults and record not applicable).

.. code-block:: text

   setup +0.043 ns (func, slow), hold +0.003 ns (func, fast), +0.177 ns (slow)
   clock skew 0.315 ns, clock latency 2.533 ns (slow), clock slew 128 ps
   electrical 19 of 19, antenna, routing, DRC 0, LVS, IR drop 0.079% (0.948 mV)
   die 1,954,065 um2 (1,063.68 x 1,837.08 um, goal 1,980,000), cell area 420,634 um2
   power 21.76 mW, coverage 98.9% lines and 98.1% branches, mutants 29 of 30 and 20 of 20
   rtl passed inside the whole run (1,294 s)

The top
-------

The top was rebuilt on the r14 slice views from placement (its placement
stamp follows the slice's Liberty). The trunk aligned each region's flops to
2.231 ns after the slice clock pin at the slow corner (the middle of the new
slice Liberty's clock-tree window; 2.379 ns in r13) and 1.049 ns at the fast
one, with the four slice pins within 0.026 ns on placement parasitics.

The routed top read -0.244 ns of setup (TNS -2.103 ns) on the ECO's
extraction, where r13's had stayed near zero: the top's flops now come
0.15 ns earlier against the slice pins. One resizing round of the ECO
closed it. Its report:

.. code-block:: text

   Routed, extracted: setup slow -0.244 ns (TNS -2.103), hold fast 0.059 ns (TNS 0.000), hold slow 0.242 ns
   clk flops: 3204, arrivals 3.293 to 3.685 ns, spread 0.392 ns, median 3.616 ns at the slow corner
   After clock round 1: setup slow -0.244 ns (TNS -2.109), hold fast -0.062 ns (TNS -0.071), hold slow -0.012 ns
   clk flops: 3204, arrivals 3.398 to 3.685 ns, spread 0.287 ns, median 3.616 ns at the slow corner
   After setup round 1: setup slow 0.112 ns (TNS 0.000), hold fast -0.062 ns (TNS -0.070), hold slow -0.011 ns
   After the hold repair: setup slow 0.112 ns (TNS 0.000), hold fast 0.059 ns (TNS 0.000), hold slow 0.242 ns
   Before closing round 1: setup slow 0.069 ns (TNS 0.000), hold fast 0.045 ns (TNS 0.000), hold slow 0.241 ns
   After the ECO: setup slow 0.069 ns (TNS 0.000), hold fast 0.045 ns (TNS 0.000), hold slow 0.241 ns
   clk flops: 3204, arrivals 3.398 to 3.685 ns, spread 0.287 ns, median 3.617 ns at the slow corner

The clock moves took two flops that hung on upper branch nets of region 1
(``slice_row_mask[236]`` and ``frame_early_received[1]``, 0.1 ns before the
others) onto a leaf net of region 2. No capacitance or slew miss was left,
also with the 3% margin, so the overlay buffer's data output of r13 is no
longer one.

Antennas
   Two nets break the Metal2 ratio after the ECO: ``host_data[5]`` (209
   against 200) and ``host_data[11]`` (243), each at the input of a delay cell
   (``hold5372``, ``hold5371``) that the flow's hold repair put 114 to 136 um
   from its port at the west edge. Three fixes were tried on this layout.
   (1) Diodes: six rounds put them 50 to 70 um from the gates, because the
   rows beside the gates are full and every routed cell is fixed, so Metal2
   at the gate stays unprotected. (2) Moving the gates beside their ports
   (``417c861`` and ``c4ed3a9``, in a scratch copy of the top): no rows lie
   beside those ports, and the legalizer put the cells back 116 um away. (3)
   Freeing the cells within 10 um of each new diode (``7bb8349``, the final
   stage of this record): the legalizer moved none of them and again placed
   the diodes away. The item is in ``signoff/pending``. A diode fixed beside
   the gate, with the legalizer made to move its neighbours instead, or a
   hold repair that keeps delay cells beside input ports, is the next step.

The top's final stage ran twice in this run: first with ``fe28324``'s ECO, which
left the same two antenna nets, then again after ``7bb8349`` by ``make -C flow top-final top-views
top-views-commit`` (6 threads, 34:43 for the ECO). Between them the slice's
ECO stage ran twice more, because each ECO commit changed the shared
``routed_eco.tcl``. Both later passes wrote the same slice GDS as each other
(MD5 ``6cddca7b``) and the same LEF and Liberty as the first pass, but not
the first pass's GDS (SHA-256 ``154c5ffa`` in the slice's sign-off report,
``f89c3245`` now). So the slice's SIGNOFF PASS belongs to the first pass's
layout, the final slice layout has no sign-off run of its own, and the top's
``lvs`` check stops on it: ``error inside/epd_slice: nothing shows that this
macro is clean``. Where the two GDS files differ was not found in this
session.

Sign-off (whole run, ``-j 8``, recorded, after the final stage of
``7bb8349``): **without a verdict when this was committed: DRC and LVS were still running, every other check had passed**. The items in ``signoff/pending`` are the two
antenna nets and the mutant check (``tool:``), whose proof steps the kernel
killed for memory again. A first whole run, started before the top's
electrical row had been taken out of ``signoff/pending``, showed every
electrical item passing and the stale row failing, and was stopped.

.. code-block:: text

   setup +0.069 ns (slow), hold +0.068 ns (fast) (worst corner)
   DRC and LVS: DRC and LVS still running at landing; routing passes
   IR drop 0.19% (VDD), 0.15% (VSS), die 9,593,567 um2 (4,444.80 x 2,158.38 um, outline unchanged)
   electrical pass (the r13 miss is gone), coverage see the sign-off report (coverage passed), cells at synthesis 20,872

Flat timing and the clock across both levels
--------------------------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` on the r14
sign-off netlists and parasitics of both levels (the slice's from its
recorded sign-off, the top's from its sign-off run of this record), one
session per mode and corner, now on the platform's Liberty.

.. code-block:: text

   flat_timing: func   slow  setup       0.043        0.000
   flat_timing: func   slow  setup  worst path    0.043 ns, u_slice1/u_state_rmw/cap_bank_q[0]$_DFF_P_/Q -> u_slice1/g_lane[0].u_lane/code_q[1]$_DFF_P_/D
   flat_timing: func   slow  setup  boundary in   worst    1.040 ns, clk_rst_held_n$_DFF_P_/Q -> u_slice2/u_drive_out/drive[4]$_DFF_PN0_/RESET_B
   flat_timing: func   slow  setup  boundary out  worst    2.049 ns, u_slice3/u_drive_out/drive[17]$_DFF_PN0_/Q -> panel_drive[77]
   flat_timing: func   slow  hold        0.198        0.000
   flat_timing: func   fast  hold        0.007        0.000
   flat_timing: func   fast  hold   worst path    0.007 ns, u_slice1/u_frame_port/bm_q[6]$_SDFF_PP1_/Q -> u_slice1/u_frame/u_macro/A_BM[13]
   flat_timing: func   fast  hold   boundary in   worst    0.160 ns, slice_row_mask[192]$_DFFE_PN0P_/Q -> u_slice2/u_state_rmw/mask_q[82]$_DFFE_PP_/D
   flat_timing: func   fast  hold   boundary out  worst    0.240 ns, u_slice0/u_drive_out/drive[10]$_DFF_PN0_/Q -> panel_drive[10]
   flat_timing: shift  slow  setup       1.321        0.000
   flat_timing: shift  fast  hold        0.007        0.000
   PASS flat_timing

Flat timing meets setup and hold in both modes at both corners, inside the
levels and across their boundary. The project's other checks on the r14
layouts: ``hold_buffers`` (slice 3.28%, top 0.66%, whole design 2.64%),
``utilization`` (slice 53.8%, top 47.7%), ``tm2_spacing``, ``xcheck_reset``,
``scan_shift`` and ``exceptions`` pass; ``ir_split`` reads the top's sign-off
report and waits for its run.

.. list-table:: Clock arrivals, ``func`` (``shift`` gives the same)
   :header-rows: 1

   * - Group
     - Slow min (ns)
     - Slow max (ns)
     - Slow spread (ns)
     - Fast spread (ns)
   * - All ``clk`` sinks with SRAM pins
     - 3.234
     - 3.749
     - 0.515
     - 0.386
   * - All ``clk`` flops, both levels
     - 3.309
     - 3.749
     - 0.440
     - 0.386
   * - Top flops
     - 3.398
     - 3.685
     - 0.287
     - 0.150
   * - Top overlay buffers, waveform table
     - 3.549
     - 3.649
     - 0.101
     - 0.048
   * - ``u_slice0`` flops
     - 3.309
     - 3.640
     - 0.331
     - 0.201
   * - ``u_slice2`` flops
     - 3.418
     - 3.749
     - 0.331
     - 0.201
   * - A slice's state banks
     -
     -
     - 0.034
     - 0.023
   * - A slice's SRAM pins against its earliest flop
     -
     -
     - 0.075 ahead
     - 0.044 ahead

The spread across both levels with the SRAM pins, which the requirements
hold to 0.7 ns, is 0.515 ns at the slow corner and 0.386 ns at the fast one
(r13: 0.800 and 0.538). Insertion is 3.749 ns at most (limit 5.1 ns). Each
slice's flops spread 0.331 ns (r13: 0.617), the top's 0.287 ns (r13: 0.406).
The check still fails on the plan's 0.4 ns for the flops of both levels
together: 0.440 ns at the slow corner. Its cause is the trunk: ``u_slice2`` and
``u_slice3`` arrive 0.109 ns after ``u_slice0`` once routed (0.072 ns at the
fast corner), where the trunk left the four slice pins within 0.026 ns on placement
parasitics (``4_clock.rpt``). With the pins together the flops of both levels would spread about
0.33 ns.

The top's mutant check
----------------------

Run alone (``signoff run signoff/epd_engine.toml --only mutants -j 1``, on RTL
``065da8d`` before this run, nothing else heavy on the machine) the check
passed: 29 of 30 and 20 of 20 in 2,557 s. Its proof and spread steps, each a
Yosys process of about 42 GB, ran one after the other and finished. The proof
found mutants 23 and 25 equivalent and set 12 and 21 aside (RAM idle pins
and word order); survivor 11 was not decided. Inside a whole run at ``-j 8``
the two steps run beside each other and the other checks, and the kernel
kills them, so the whole run keeps the ``tool:`` row.
