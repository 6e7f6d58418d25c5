Top, strip planned from the data flow
=====================================

These runs bring ``epd_engine`` from the 450 um north strip of
:doc:`r7_top_strip` (die 4,444.80 x 2,320.92 um, 10,316,025 um2) to the
die-area goal of at most 9,600,000 um2. They start from commit ``f383798`` with
the routed slice's committed views (``views/epd_slice``), 4 threads, in a
separate build folder, and run through global route. Detailed routing was not
started. The figures of the old outline come from the build of run r10.

Cause
-----

The strip had been raised from 257 um to 450 um because its horizontal
traffic did not fit. The cut table of :doc:`r4_top_backend` showed why: the
400 row mask bits ran from ``u_rect_unit`` to the row mask registers over each
slice, and the rectangle unit and the APB registers were spread over 2.5 mm of
the strip. On the r10 placement ``scripts/cut_table.tcl`` finds the busiest
cut at 816 nets, 51% of the 1,609 tracks of the 450 um strip:

.. code-block:: text

   cut_table:      2804    816      1071      1011      1609    51%  u_rect_unit 473 top 157 u_apb_regs 145
   cut_table: busiest cut at x = 2804 um: 816 nets against 1609 tracks after the reserve, 51% use

Fix
---

``regions.tcl`` now traces each slice's share of the row mask from its row
mask registers back into ``u_rect_unit``: the 100 column flops ``mask[c]``
and the column multiplexers in front of them join the slice's fence. Only the
registered column decode (214 bits) and the shared ``covered`` terms cross
the strip. The sequencer is guided west of the waveform table, and the
rectangle unit and the APB registers share the stretch east of it, the APB
registers on top, so that the 576 descriptor bits between them run up and
down. The guides hold during global placement only. The north strip takes all
the height that the goal leaves, 569 rows, with the south strip cut to three
rows of port buffers. The outline is 4,444.80 x 2,158.38 um (9,593,567 um2,
2.06:1). Run ``make -C flow top-cuts`` for the table of a placement.

``floorplan_targets.json`` now sets the utilization band of
``check_floorplan.py`` to 25% to 60%, which holds the planned 52%. On the r10
placement the check reads 21.3% and fails this band, and on run F it reads
31.5% and passes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Busiest cut (placed)
     - Setup, placed
     - Result
   * - A
     - mask columns fenced, 287 um strip
     - 743 at x = 2,804 um, 72%
     - -0.123 ns
     - placed; sequencer at x = 3,549 um, 3 mm from the ``u_slice0`` columns
   * - B
     - guides for compositor, middle units and APB, side by side
     - 
     - 
     - DPL-0036 on 1,764 cells: the guides covered the overlay buffers and
       the waveform table, and global placement spread their members over
       the macros
   * - C
     - sequencer and APB guides beside the waveform table, 14-row fences
     - 927 at x = 3,304 um, 87%
     - -0.058 ns
     - the rectangle unit settled east of the APB guide; the clock stage
       stopped with DPL-0036 on five compositor flops under the overlay
       buffers after hold repair
   * - D
     - rectangle unit under the APB registers, 11-row fences
     - 802 at x = 3,004 um, 76%
     - -0.055 ns
     - global route overflow 112 (GRT-0116)
   * - E
     - as D, place density 0.50
     - 786 at x = 3,204 um, 74%
     - -0.038 ns
     - global route overflow 106, 3.53 m of wire against 3.30 m, top flop
       spread 0.328 ns; withdrawn
   * - F
     - as D, south strip 19 um (north 298.5 um), Metal5 reserve 5%
     - 809 at x = 3,004 um, 69%
     - -0.163 ns
     - global route without overflow after 13 extra iterations
   * - G
     - as F, rectangle unit and APB registers side by side, each full height
     - 1,060 at x = 3,404 um, 90%
     - +0.019 ns
     - global route overflow 2,256 (GRT-0116): the 576 descriptor bits cross
       the boundary between the two; withdrawn

Run G was built in a folder of its own from a changed copy of
``regions.tcl``, which is not kept. It placed with better setup, since the
rectangle unit was more compact (749 x 255 um), but its busiest cut shows why
the two units are stacked.

After the last edits of the scripts (names and comments) the flow was run
again from the floorplan. The floorplan database came out identical, so
placement was kept, and the clock stage gave the same figures and database.

Global route of run D (15% of Metal5 in reserve) after 30 extra iterations:

.. code-block:: text

   Metal3          331389        130935           39.51%             2 /  0 / 19
   Metal5          437384        133680           30.56%             3 /  0 / 83
   Total          1391941        364230           26.17%             7 /  4 / 112
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report lists 78 cells, 73 of them horizontal and each one to
three tracks over. They lie in four columns: x = 2,600 to 2,690 um at the
east end of the waveform table and x = 650 to 800 um under the overlay
buffers, where Metal3 is lost above the macros and the cut table reads 62%
and 41%, and x = 2,950 and 3,100 um in the middle of the rectangle unit,
where it reads 68% to 76%. A lower place density (run E) spread the logic and
lengthened the wire without removing the overflow, so run F raised the
horizontal capacity instead: 11.3 um more strip from the south strip, which
needs three rows, and 5% instead of 15% of Metal5 in reserve, since Metal5
carries no cell pins and held three quarters of the overflow. Together they
add about 11% of horizontal tracks (1,173 against 1,060 in an open cut).

Global route of run F, after 13 extra iterations (``5_1_grt.log``):

.. code-block:: text

   Metal2          251842         62671           24.89%             0 /  0 /  0
   Metal3          331926        118839           35.80%             0 /  0 /  0
   Metal4          336512         26901            7.99%             0 /  0 /  0
   Metal5          494478        139362           28.18%             0 /  0 /  0
   Total          1449901        347773           23.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3133324 um

The cut table of its placement (``3_6_place_repair_timing.odb``, 100 um
steps, busiest cuts):

.. code-block:: text

   cut_table: x (um)      nets    Metal3    Metal5  capacity    use  largest share by driving unit
   cut_table:       804    304       255       619       767    40%  u_rect_unit 135 u_compositor 110 top 59
   cut_table:      2604    505       428       653       920    55%  u_rect_unit 237 top 153 u_request_unit 33
   cut_table:      3004    809       711       711      1173    69%  u_rect_unit 469 top 162 u_apb_regs 154
   cut_table: busiest cut at x = 3004 um: 809 nets against 1173 tracks after the reserve, 69% use
   cut_table: strip height needed at 70% use: 809 / (0.70 x 3.929) + 0.4 um blocked = 294.6 um, present 298.6 um

The ``u_rect_unit`` share at x = 804 um is its mask columns in the fence over
``u_slice0`` and their decode, which now runs along the strip. At
x = 3,004 um it is the rectangle unit's own slot ring and merge logic.

Setup after the global-route repair misses by 0.064 ns (TNS -0.201 ns) at
``u_rect_unit/current[32]``, in the merge logic fed from the slot ring.
Before the repair the worst path ran from ``head_key`` to ``slot_valid[8]``
(-0.970 ns with the 0.1 ns margin). The rectangle unit lies in a band of
1,245 x 153 um under the APB registers, which stretches these paths. This
miss is open.

Clock trunk, run F (``4_clock.rpt``, placement parasitics, late arrivals at the
slow corner and early ones at the fast corner):

.. code-block:: text

   clk top flops                slow     3207    3.357    3.506    3.620    0.263
   clk top flops                fast     3207    1.368    1.432    1.476    0.108
   clk u_slice0/clk             slow        1    1.029    1.029    1.029    0.000
   clk u_slice1/clk             slow        1    1.042    1.042    1.042    0.000
   clk u_slice2/clk             slow        1    1.053    1.053    1.053    0.000
   clk u_slice3/clk             slow        1    1.054    1.054    1.054    0.000
   clk u_slice0/clk             fast        1    0.444    0.444    0.444    0.000
   clk u_slice1/clk             fast        1    0.454    0.454    0.454    0.000
   clk u_slice2/clk             fast        1    0.462    0.462    0.462    0.000
   clk u_slice3/clk             fast        1    0.462    0.462    0.462    0.000

In r10 the balancing padded the slice leaf whenever a quarter came out late.
Its ``4_cts.odb`` has ``clk_trunk_slice2_buffer`` driven by
``clk_delay_region2_29_buffer``, the one pad put there when quarter 2 ended
57 ps late, and ``u_slice2`` arrived 0.15 ns after the other slices. The
slice leaves are no longer padded. A late quarter loses pads or moves its tap
up the trunk instead, and neither branch was needed in these runs.

The trunk is balanced to the middle of the slice's Liberty latency, 2.368 ns
at the slow corner and 1.127 ns at the fast corner. The top flops arrive on
average 0.093 ns after the slices' middle at the slow corner and 0.150 ns
before it at the fast corner. One pad count cannot close both, because a
``sg13g2_buf_4`` pad delays the slow corner about 2.8 times as much as the
fast one while the slice's latency differs by a factor of 2.1, and the
alignment takes the count that leaves the smaller of the two offsets.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (450 um strip)
     - r11 F (298.5 um strip)
   * - Die
     - 4,444.80 x 2,320.92 um, 10,316,025 um2, 1.92:1
     - 4,444.80 x 2,158.38 um, 9,593,567 um2, 2.06:1
   * - Utilization, ``3_utilization.rpt``
     - 25.7%
     - 42.1%
   * - Utilization, ``check_floorplan.py``
     - 21.3%
     - 31.5%
   * - Busiest cut, placed
     - 816 nets of 1,609 tracks (51%)
     - 809 nets of 1,173 tracks (69%)
   * - Setup WNS, placed
     - -0.011 ns
     - -0.163 ns
   * - Slice ``clk`` pins, slow
     - 1.048 to 1.204 ns (0.156 ns)
     - 1.029 to 1.054 ns (0.025 ns)
   * - Slice ``clk`` pins, fast
     - not reported
     - 0.444 to 0.462 ns (0.018 ns)
   * - Top ``clk`` flops, slow
     - 3.012 to 3.235 ns (0.223 ns)
     - 3.357 to 3.620 ns (0.263 ns)
   * - Top ``clk`` flops, fast
     - not reported
     - 1.368 to 1.476 ns (0.108 ns)
   * - Setup and hold WNS after the clock stage
     - 
     - +0.089 ns, +0.080 ns
   * - Global route overflow
     - 0
     - 0
   * - Global-route wire
     - 2.94 m
     - 3.13 m
   * - Setup and hold WNS after global-route repair
     - +0.072 ns, +0.081 ns (repair's own figures)
     - -0.064 ns (TNS -0.201 ns), +0.082 ns
   * - ``slice_row_mask`` drivers over their limit
     - 28 placed, 29 at sign-off (worst 392.5 fF against 300 fF)
     - 0 of 400 at global route (worst 0.475 pF against 0.6 pF)

The r10 figures come from the r10 build of the main checkout
(``3_6_place_repair_timing.odb``, ``4_clock.rpt``, ``5_1_grt.log``) and its
sign-off. Run F's come from ``build/flow/epd_engine`` of this work
(``3_6_place_repair_timing.odb``, ``4_cts.odb`` with ``4_clock.rpt``,
``5_1_grt.odb`` with ``5_grt_report.rpt``).

The picture is drawn by ``scripts/layout_picture.py`` from run F's
``5_1_grt.odb``, 1,200 pixels wide.

.. image:: top_place_r11.png
   :width: 600
   :alt: Top of run F after global-route repair: four slices along the south edge and the planned strip above them


Slice row mask nets
-------------------

The capacitance misses of r10 on the ``slice_row_mask`` drivers are not a
matter of wire. The slice's Liberty view lumps its own routed input wire into
the pin capacitance, and 15 of its input pins are over 0.2 pF at the slow
corner, up to 0.3615 pF on ``row_mask[8]``. The r10 placement already had 28
``slice_row_mask`` drivers over their 0.3 pF limit with about 10 fF of top
wire each (``slice_row_mask[108]``: 0.3641 pF of pins, 0.0099 pF of wire).
``scan_replace.tcl`` now gives the 57 registers on those 15 pins of the four
slices the ``sg13g2_sdfrbp_2`` flop, whose limit is 0.6 pF.

``5_grt_report.rpt`` of run F lists every ``slice_row_mask`` net with its
driver and its load at both corners, and ``5_row_mask_length.rpt`` the length
of its global route:

.. code-block:: text

   slice_row_mask: 0 nets over their driver's limit at the slow corner, largest 0.4749 pF on slice_row_mask[227]

.. list-table::
   :header-rows: 1

   * - ``slice_row_mask`` nets (400)
     - Least
     - Median
     - 90%
     - Most
   * - Global-route length
     - 43 um
     - 180 um
     - 475 um
     - 1,073 um (``slice_row_mask[294]``)
   * - Load at the slow corner
     - 0.023 pF
     - 0.055 pF
     - 
     - 0.475 pF (``slice_row_mask[227]``)

44 of the nets have the stronger flop, and 41 of those carry more than 0.3 pF,
all on the heavy pins. Besides its driver each net has four pins: the slice
pin, the register's own hold multiplexer, the scan input of the next register
in its chain and an antenna diode. The longest routes run to a register placed far along its
slice's fence from its pin, and were not shortened in these runs.

Not run
-------

Detailed routing, the routed ECO, the GDS and the sign-off of this outline
were not run. Every timing figure above is on parasitics estimated from
placement or from the global routes, with the fitted layer RC.
