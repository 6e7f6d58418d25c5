Slice boundary
==============

Each slice ``epd_slice`` serves columns 100p to 100p+99 of the panel. The top
drives all four slices with the same signals except ``load_valid`` and
``row_mask``. Every slice port other than ``clk``, ``rst_n``, ``line_start``
and the scan ports is driven from a register on one side and received into a
register on the other.

Cycle numbers below count edges of ``clk``. Edge 0 is the edge at which the
slice's port register samples a line strobe.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Clock, and the registered ``clk`` reset from the top (asserted and
       released on clock edges); in ``scan_mode`` the top passes the
       engine's ``rst_n`` pin instead, which the tester holds at 1 during a
       shift
   * - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Scan; ``scan_out`` is tied low in the RTL and the chains are stitched
       in the flow
   * - ``line_start``
     - in
     - The panel line strobe, buffered from the top port with no register
   * - ``frame_start``
     - in
     - The panel frame strobe, one top register behind the pin, so the slice
       sees it one edge later than the top does
   * - ``row_read``
     - in
     - Descriptor of the next row: read it if its strobe is on time. 0
       outside an update and for row 300 onwards
   * - ``row_arm``
     - in
     - Descriptor: the next row's read is its arming read
   * - ``row_mask[99:0]``
     - in
     - Descriptor: bit c is 1 when column 100p+c of the next row is inside an
       enabled rectangle
   * - ``force_arm``, ``wave_length[3:0]``
     - in
     - Snapshot of ``CTRL.FORCE`` and ``CTRL.LENGTH``, steady during an update
   * - ``wave_valid``, ``wave_index[3:0]``, ``wave_data[31:0]``
     - in
     - Waveform copy: entry ``wave_index`` (phase - 1) of the band, one per
       cycle, 16 writes at each start
   * - ``load_valid``, ``load_bank[1:0]``, ``load_addr[9:0]``, ``load_data[19:0]``
     - in
     - Target load: write targets ``load_data`` (pixel j in bits 2j+1 to 2j)
       with every phase 0 to state bank ``load_bank`` at ``load_addr``
   * - ``fill_start``, ``fill_gray[1:0]``
     - in
     - Frame fill: a one-cycle pulse starts writing every frame-bank word
   * - ``fill_busy``
     - out
     - 1 from the cycle after ``fill_start`` until the last fill write
   * - ``drive[19:0]``, ``drive_valid``
     - out
     - Drive codes of one group; to ``panel_drive`` and ``panel_valid``
       through the top's port buffers only
   * - ``line_taken``
     - out
     - One-cycle pulse, registered at edge 1, when the strobe sampled at edge 0
       is read
   * - ``line_early``
     - out
     - One-cycle pulse, registered at edge 1, when the strobe sampled at edge 0
       came less than P cycles after the previous line or frame strobe
   * - ``frame_early``
     - out
     - One-cycle pulse, registered one edge after the slice samples
       ``frame_start``, when the frame strobe came less than P cycles after
       the previous line strobe
   * - ``active``
     - out
     - 1 together with ``drive_valid`` when at least one pixel of the group is
       driven (an armed pixel, or one at phase 1 or more)

Descriptor timing
-----------------

The slice copies the descriptor (``row_read``, ``row_arm``, ``row_mask``) at
the edge at which it issues the row's first read. The top must therefore
present the descriptor of row r+1 at its output registers no later than 9
edges after the top samples the strobe of row r (the slice's port register
takes it one edge later, and the earliest next strobe is sampled 10 edges
after the last), and must hold it until 2 edges after the strobe of row r+1.
After a frame strobe the top presents the descriptor of row 0 within 9 edges.

The top decides whether the frame that has just ended was clean 7 edges after
it samples the frame strobe, when the last ``active`` pulse of row 299 has
arrived and no ``active`` pulse of the new frame can have, and sets
``row_read`` of row 0 from that decision.

Row pipeline in the slice (10 lanes)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - ``line_start`` sampled; strobe classified (taken, early)
   * - 1
     - first state word read (the bank samples address and enable)
   * - 2
     - read data captured in the register at the bank's pins
   * - 3
     - lane register: phase update and waveform lookup
   * - 4
     - ``drive_out`` launches the codes; write-back data registered
   * - 5
     - the bank samples the write-back; the panel captures the first codes

Word k of the row is read at edge 1+k, and its write-back reaches the bank 4
cycles after the read. The first read of a row is held to edge 2 when the
previous row's last read falls on edge 1 or its bank is written back at edge 1.
A held row is read at edge 2 whatever the write-backs, so the first read of
every on-time row comes by edge 2. A write-back that would meet a read of its
bank, or a deferred write-back to the same bank, is deferred by one cycle to 5
cycles after its read, and is never deferred twice. A run of such deferrals
occurs when row 0 follows a held row, because the jump in the word sequence
puts each read on the bank being written back. With 5 lanes the words are read
every second edge, and a row also waits until two edges after the previous
row's last read. The displayed gray of the row and its mask are in place before
edge 3.
