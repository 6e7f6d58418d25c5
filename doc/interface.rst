Interface of the partial-update engine
======================================

The engine ``epd_engine`` drives a 400 x 300 four-gray panel. You load a new
image over the host stream, program up to 16 dirty rectangles, the waveform
table and the update settings over APB, and start an update. The engine then
drives the panel on every line strobe until every armed pixel has run through
its waveform. This document gives every port and register, and the outcome
wherever two requests meet on one address or resource. All times are in cycles
of ``clk`` unless a ``pclk`` cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - 
     - Main clock, 100 MHz in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low
   * - ``apb_pclk``
     - in
     - 
     - APB clock (``pclk``), 25 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - Read data, valid in the cycle in which ``apb_pready`` is 1
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - Transfer end and error
   * - ``irq``
     - out
     - ``pclk``
     - Interrupt, active high, level
   * - ``host_data[31:0]``
     - in
     - ``clk``
     - Host pixel word
   * - ``host_valid``, ``host_ready``
     - in, out
     - ``clk``
     - Handshake; a word moves in a cycle in which both are 1
   * - ``host_last``
     - in
     - ``clk``
     - Last word of a row of the layer given by ``host_layer``
   * - ``host_layer``
     - in
     - ``clk``
     - 0 for a background word, 1 for an overlay word
   * - ``panel_line_start``
     - in
     - ``clk``
     - Line strobe, one cycle high for each row. Each ``clk`` cycle in which
       the pin is 1 is one strobe
   * - ``panel_frame_start``
     - in
     - ``clk``
     - Frame strobe, one cycle high for each frame. Each ``clk`` cycle in
       which the pin is 1 is one strobe
   * - ``panel_drive[79:0]``
     - out
     - ``clk``
     - Drive codes; bits 20p+19 to 20p belong to slice p (columns 100p to 100p+99)
   * - ``panel_valid[3:0]``
     - out
     - ``clk``
     - Bit p is 1 in each cycle in which slice p's codes are valid
   * - ``scan_mode``
     - in
     - static
     - 1 in ``shift`` mode and scan capture; 0 in ``func``
   * - ``scan_en``
     - in
     - ``clk``, ``pclk``
     - Scan shift enable
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - ``clk``, ``pclk``
     - Scan chains: bits 2p+1 and 2p for slice p, bits 9 and 8 for the top's
       ``clk`` registers, bit 10 for its ``pclk`` registers

Every input is sampled on the rising edge of its clock, and every output is
driven from a register. ``scan_mode`` must be 0 in functional operation. In ``scan_mode`` both
reset pins reach the registers directly, so hold ``rst_n`` and
``apb_presetn`` at 1 during a shift.

Data formats
------------

A pixel has one of four grays, 0 (black) to 3 (white). The panel is split
into four slices of 100 columns. Within a slice, a group is 10 pixels of one
row, columns 10k to 10k+9 of the slice for k = 0 to 9.

Host words carry 8-bit gray levels:

.. list-table::
   :header-rows: 1

   * - Layer
     - Words per row
     - Word n holds
   * - background (``host_layer`` = 0)
     - 100
     - pixel 4n+m in bits 8m+7 to 8m, m = 0 to 3
   * - overlay (``host_layer`` = 1)
     - 200
     - pixel 2n+m in bits 16m+15 to 16m, as alpha (upper byte) and gray
       (lower byte), m = 0 and 1

Each output pixel is blended as (a o + (255 - a) b + 127) / 255 with integer
division, where b is the background gray, o the overlay gray and a the alpha.
With the overlay disabled, a is taken as 0. The upper 2 bits of the result are
the pixel's target gray.

A waveform entry is 32 bits. The 2-bit drive code for a pixel that goes from
gray f to gray t is in bits 2(4f+t)+1 to 2(4f+t). Code 00 means no drive.
Entry {band, phase - 1} of the table holds phase ``phase`` of temperature band
``band``. Active phases run from 1 to the programmed length L (1 to 15).

On ``panel_drive``, the 20 bits of slice p in one valid cycle are the codes of
one group, pixel j of the group in bits 20p+2j+1 to 20p+2j.

Host stream
-----------

The host stream is accepted only while a load is open (``CMD.LOAD``) and no
update or frame fill runs. ``host_ready`` is 0 otherwise, and also while the
``clk`` domain is in reset. A load covers rows ``LOAD.FIRST`` to
``LOAD.LAST``, in order. ``LOAD`` and ``CTRL.OVERLAY`` are taken when the
``CMD.LOAD`` request is accepted.

For each row, the overlay row comes first when ``CTRL.OVERLAY`` is 1, then the
background row. The engine counts words of each layer: a background row ends
with its 100th word and an overlay row with its 200th, and ``host_last`` must
be 1 on exactly those words. A ``host_last`` on any other word, or missing on
the last word, sets ``IRQ_STATUS.STREAM`` and changes nothing else. Overlay
words are stored whether or not the overlay is enabled. With the overlay
enabled, a background row blends with the overlay row last stored for a row of
the same parity, so every background row must follow its own overlay row.

After the background row of ``LOAD.LAST`` the load closes (after one row when
``LOAD.FIRST`` is above ``LOAD.LAST``), and ``STATUS.LOAD`` returns to 0 once
its last targets are written. Rows above 299 are taken from the stream and not
written. Each target written by a load gets phase 0.

Panel strobes
-------------

A frame is a frame strobe followed by 300 line strobes for rows 0 to 299. The
engine counts rows itself: a frame strobe sets the row count to 0, and each
line strobe takes the row of the count and advances it.

The minimum line period P is 100 / LANES cycles (10 cycles with 10 lanes). A
line strobe is on time when it comes at least P cycles after the previous line
strobe and at least P cycles after the previous frame strobe. A frame strobe is
on time when it comes at least P cycles after the previous line strobe and
after at least 300 line strobes since the previous frame strobe. A line strobe
and a frame strobe in the same cycle count as the line strobe first.

.. list-table::
   :header-rows: 1

   * - Strobe
     - Outcome during an update
   * - line strobe on time, row 0 to 299
     - The row is read, and its codes go out (below)
   * - line strobe too early, row 0 to 299
     - An overrun. The row is not read, its pixels keep their phase, no codes
       go out for it, ``COUNTS.OVERRUN`` counts it and ``IRQ_STATUS.OVERRUN``
       is set
   * - line strobe for row 300 or later
     - A frame error. Nothing is read, ``COUNTS.FRAME_ERR`` counts it and
       ``IRQ_STATUS.FRAME_ERR`` is set
   * - frame strobe early, or after fewer than 300 line strobes
     - A frame error, counted and flagged as above; the row count still
       returns to 0

Outside an update the strobes are counted but nothing is read and nothing is
counted as an error.

For a row that is read, slice p drives its 10 groups in column order, one group
in each valid cycle. With 10 lanes the 10 groups come in 10 or 11 cycles, and
with 5 lanes one group in every second cycle. The first group comes 4 or 5
cycles after the sampling edge, and with 10 lanes at most one idle cycle falls
anywhere between a row's groups. Which of these a row takes is free. A panel
that launches the strobe on one edge therefore captures the first codes no
more than 7 edges later. ``panel_valid[p]`` is 0 and the codes are 0 in
every other cycle.

Update
------

``CMD.START`` takes a snapshot of the enabled rectangles, ``CTRL.BAND``,
``CTRL.LENGTH`` and ``CTRL.FORCE``, and copies the 16 entries of the band into
the slices. This preparation ends within 400 cycles of the end of the
``CMD.START`` transfer, and the update begins at the first frame strobe after
it. A frame strobe within those 400 cycles may or may not begin the update, so
give the engine that time.

A row is armed by its first read in the update. In that read every pixel of
the row is written: a pixel is armed when it lies inside an enabled rectangle
and either its target differs from its displayed gray or ``CTRL.FORCE`` is 1.
An armed pixel is driven with phase 1 and every other pixel is set to phase 0.
In each later read of the row, a pixel at phase p of 1 or more is driven with
phase p and moves to phase p+1, or to 0 after phase L. When its phase L has
been driven, its displayed gray becomes its target. A pixel at phase 0 gets
code 00.

The drive code of a pixel at phase p is the code from its displayed gray to its
target in entry {band, p - 1}.

A frame is clean when all 300 rows were read, no overrun or frame error
occurred, and no pixel was driven. The update ends at the frame strobe that
follows a clean frame: from that strobe on, no row is read, ``STATUS.UPDATE``
returns to 0 and ``IRQ_STATUS.DONE`` is set. An update whose panel stops
strobing never ends; a ``clk`` reset stops it. In release 1.2 ``CMD.STOP``
ends an update early at a frame strobe (see Stop), so it does not end an
update whose panel has stopped strobing either.

Frame fill
----------

``CMD.FILL`` sets the displayed gray of every pixel to ``CTRL.FILL_GRAY``. It
writes the 938 frame-bank words of each slice and takes about 1,000 cycles,
after which ``STATUS.FILL`` returns to 0 and ``IRQ_STATUS.FILL`` is set.
``STATUS.FILL`` reads 0 within 1,000 cycles after the ``CMD.FILL`` transfer
ends. The
displayed gray is unknown at power-up and after a ``clk`` reset during an
update or a fill, until the next fill.

Stop
----

Release 1.2 adds ``CMD.STOP``, which ends a running update early. For the
stop, an update lasts from the accepted ``CMD.START`` until the engine has
returned to idle, which is some edges after the frame strobe that ends it
(below). A stop decided while an update lasts is held, and ends the update at
a frame strobe. A stop decided at any other time (while idle, during a fill or
a load, or after the update has returned to idle) is answered without error
and has no effect. A stop behind a stop that is already held changes nothing.

Edge counts in this section use two reference edges of ``clk``. S is the edge
at which the engine samples a frame strobe, that is the first rising edge at
which ``panel_frame_start`` is 1. A is the edge at which the ``clk`` domain
decides a request. A is the third ``clk`` edge after the ``pclk`` edge that
samples the request's setup phase (after ``apb_presetn``, the edge that
decodes it), or one edge later where that ``pclk`` edge falls within a
synchronizer's window, for every command and ``WAVE`` access. Where that
``pclk`` edge is the first after the end of an earlier ``CMD`` or ``WAVE``
transfer, count from the next ``pclk`` edge instead, or from the one after
it where the earlier acknowledge meets a synchronizer's window. A request
decided at A sees the state that edge A-1 left.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stop decided
     - Outcome
   * - before the frame strobe that begins the update, at A <= S-1 of that
       strobe (during the preparation or while the update waits for the
       strobe)
     - The update ends at that frame strobe, and the engine is idle from
       edge S+1. No row is read or armed, and later strobes fall outside the
       update. ``COUNTS`` stays at 0
   * - at A >= S of the frame strobe that begins the update, or later
     - The update ends at the decision of the first later frame strobe with
       S >= A-5, so a frame strobe sampled up to 5 edges before the stop is
       decided can still end it. The engine is idle from edge S+7 of that
       strobe. Rows whose line strobes come before it are read as usual

When the update ends on a held stop, it ends as at the end of a clean frame.
From the frame strobe that ends it on, no row is read, later strobes fall
outside the update and count nothing, ``STATUS.UPDATE`` returns to 0 and
``IRQ_STATUS.DONE`` is set. A frame error of that frame strobe itself is
counted, because it belongs to the frame that the strobe ends. ``COUNTS``
keeps the counts of the stopped update until the next ``CMD.START``.

``STATUS.STOPPED`` is set at the edge at which the engine returns to idle on
a held stop, unless the frame that that strobe ends was clean. A stop at the
frame strobe that begins the update always sets it. ``STOPPED`` is cleared at
edge A+1 of the next accepted ``CMD.START`` and by ``rst_n``. A stop while
idle, a fill, a load and ``apb_presetn`` leave it as it is. ``STOPPED`` = 1
tells you that pixels may have been cut in the middle of their waveform.

Pixels keep their phase and displayed gray when an update stops. A pixel whose
waveform was cut keeps the displayed gray from before its waveform, while the
panel shows a gray in between. To finish those pixels, run a forced update
(``CTRL.FORCE`` = 1) whose rectangles cover the rectangles of the stopped
update. A fill does not help, because it drives nothing. It records the fill
gray as displayed, and a later update does not arm a pixel whose target
equals it. Stale
phases do no harm, because the arm frame of the next update writes every
pixel of every row that it reads.

The engine returns to idle at edge S+1 or S+7 of the frame strobe that ends
the update. A ``CMD.START``, ``CMD.FILL``, ``CMD.LOAD`` or ``WAVE`` request
decided at S+2 or later (stop at the first strobe), or at S+8 or later (stop
or clean frame at a later strobe), finds it idle. Where overruns or frame
errors of the update are still crossing to ``pclk`` then, because several
came in one cycle, the update lasts one edge more for each step still
crossing. One decided earlier is
refused, so after a stop you either retry a refused ``CMD.START`` or wait
until ``STATUS.UPDATE`` reads 0 before you write it. The accepted ``CMD.START`` clears the held stop,
and the new update reads all 300 rows.

Registers
---------

Registers are 32 bits wide. Fields not listed read 0 and ignore writes.
Addresses not listed, and a write to a read-only register, end with
``apb_pslverr``. Every transfer to the APB registers ends in its second cycle
(no wait states), except the transfers that need the ``clk`` domain, which wait
for it.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - Offset
     - Register
     - Access
     - Fields (reset value 0 unless noted; for ``COUNTS``, after a ``clk``
       reset)
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``OVERLAY``, [1] ``FORCE``, [7:4] ``BAND``, [11:8] ``LENGTH``,
       [13:12] ``FILL_GRAY``
   * - 0x004
     - ``CMD``
     - WO
     - [0] ``START``, [1] ``FILL``, [2] ``LOAD``, [3] ``STOP`` (release 1.2);
       exactly one bit must be 1, and in release 1.1 bit 3 is ignored;
       reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``UPDATE``, [1] ``FILL``, [2] ``LOAD``, [3] ``CLK_RESET`` (the
       ``clk`` domain is in reset), [4] ``STOPPED`` (release 1.2, the last
       update ended on a stop with pixels possibly cut, see Stop),
       [12:8] ``RECTS`` (rectangles left after the merge of the last start)
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - [0] ``DONE``, [1] ``OVERRUN``, [2] ``FRAME_ERR``, [3] ``FILL``,
       [4] ``STREAM``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - The same bits. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one
       ``pclk`` edge after they change, which for a write is the edge that
       ends the transfer
   * - 0x014
     - ``COUNTS``
     - RO
     - [7:0] ``OVERRUN``, [15:8] ``FRAME_ERR``; each counts modulo 256 from
       the last ``CMD.START``
   * - 0x018
     - ``LOAD``
     - RW
     - [8:0] ``FIRST``, [24:16] ``LAST`` (reset 299)
   * - 0x01C
     - ``RECT_EN``
     - RW
     - [15:0] one enable for each rectangle
   * - 0x040 + 8n
     - ``RECT_X`` n
     - RW
     - [8:0] ``X0``, [24:16] ``X1``; no reset
   * - 0x044 + 8n
     - ``RECT_Y`` n
     - RW
     - [8:0] ``Y0``, [24:16] ``Y1``; no reset
   * - 0x400 + 4e
     - ``WAVE`` e
     - RW
     - Waveform entry e, e = 16 band + phase - 1 (window on the table)

A rectangle covers columns ``X0`` to ``X1`` and rows ``Y0`` to ``Y1``,
inclusive. At the start it is clipped to the panel (columns 0 to 399, rows 0
to 299). One that then covers nothing, because ``X0`` > ``X1`` or ``Y0`` >
``Y1``, is dropped and does not count in ``STATUS.RECTS``. Rectangles that
neither overlap nor touch are never merged. Where enabled rectangles overlap
or touch, ``RECTS`` is free between 1 and their number, and the armed pixels
are exactly their union. The rectangle registers have no reset, so you must
program every rectangle that you enable.

Commands and the waveform window
--------------------------------

A write to ``CMD`` or an access to ``WAVE`` is carried to the ``clk`` domain,
decided there, and ends when the answer returns, 5 to 8 ``pclk`` cycles
from its setup cycle to the cycle in which ``apb_pready`` is 1, both
included. The ``clk`` domain refuses the request, with ``apb_pslverr`` and no
effect, in the cases below, and carries it out otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Request
     - Refused while
     - Action when accepted
   * - ``CMD.START``
     - an update or fill runs, a load is open, or ``CTRL.LENGTH`` is 0
     - Starts an update (see Update)
   * - ``CMD.FILL``
     - an update or fill runs, or a load is open
     - Starts a frame fill (see Frame fill)
   * - ``CMD.LOAD``
     - an update or fill runs
     - Opens a load; during an open load it opens the load again at
       ``LOAD.FIRST``
   * - ``CMD.STOP`` (release 1.2)
     - never, apart from the last row
     - Holds a stop while an update lasts; no effect otherwise (see Stop)
   * - ``WAVE`` read or write
     - an update or fill runs
     - Reads or writes the waveform entry
   * - any of these
     - the ``clk`` domain is in reset, or ``CMD`` has no bit or more than one
       bit set among bits 3 to 0 (bits 2 to 0 in release 1.1)
     - 

An update runs, for these refusals, until the engine has returned to idle
(see Stop). A stopped update that waits for its frame strobe still runs, so
``CMD.START``, ``CMD.FILL``, ``CMD.LOAD`` and ``WAVE`` accesses are refused
then.

A refused request ends at once when the ``clk`` domain is in reset. A
request that the ``clk`` domain answered just before a ``clk`` reset keeps its
answer: a ``WAVE`` read cut by ``rst_n`` ends either with ``apb_pslverr`` or
with the entry, and a ``CMD.START`` or ``WAVE`` write may end without error
although the reset that follows stops the update. A
``STATUS`` or ``COUNTS`` read never waits. Rectangle and ``CTRL`` writes during
an update take effect at the next ``CMD.START``.

Requests that meet
------------------

An APB transfer holds the bus until it ends, and a ``CMD`` or ``WAVE``
transfer ends only when the ``clk`` domain has answered. Two APB requests
therefore never meet, and every other request meets an APB request only in
the ``clk`` domain, in the cycle in which that domain decides it. Because
``CMD.START``, ``CMD.FILL`` and ``CMD.LOAD`` refuse one another (see the
command table), a load, a fill and an update never run at the same time.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - ``CTRL``, ``LOAD``, ``RECT_EN`` or rectangle write during an update,
       fill or load
     - Taken at once by the register. The running operation keeps the values
       that its command took, and the next command takes the new ones
   * - Rectangle or ``CTRL`` write against the snapshot of a ``CMD.START``
     - Cannot meet, because the snapshot is taken before the ``CMD.START``
       transfer ends. A write after that transfer belongs to the next start
   * - ``IRQ_STATUS`` write of 1 to a bit in the ``pclk`` cycle in which its
       event is recorded
     - The bit stays 1
   * - ``STATUS`` or ``COUNTS`` read during any operation
     - Ends without wait states. ``COUNTS`` shows a count from before or
       after an event that comes in the same cycles, never a mixture of the
       two. A change that the ``clk`` domain makes at edge C shows from the
       third ``pclk`` edge after C in ``STATUS`` and ``COUNTS``, and from the
       fifth in ``IRQ_STATUS``. The ``clk`` domain makes the end of an
       update at edge S+2 of the frame strobe that ends it (a stop at the
       first frame strobe) or S+8, the end of a fill at the edge at which
       the last slice has finished, an overrun or a line strobe's frame
       error at edge L+5 of the edge L that samples its line strobe, except
       an overrun whose line strobe comes 1 to 4 edges after a frame strobe
       S of the update other than its first, which is made at S+9, or not
       at all where the update ends at S; a frame strobe's frame error at
       S+6, or at S'+9 where an earlier frame strobe S' came 1 to 3 edges
       before it; and a stream error at edge W+2 of the edge W at
       which its host word moves. Each comes one edge later for every other
       count step that is still crossing, and the end of an update waits
       for those steps
   * - ``STATUS`` read after a ``CMD`` transfer that ended without error
     - Shows the new ``UPDATE``, ``FILL`` or ``LOAD`` bit at 1. After an
       accepted ``CMD.START``, ``STATUS.RECTS`` shows the new count from the
       fourth ``pclk`` edge after the preparation ends
   * - ``CMD`` or ``WAVE`` request against the end of an update, fill or
       load
     - The order is free: the request is refused or carried out depending on
       the cycle in which the ``clk`` domain decides it. A request that
       starts after ``STATUS`` has shown the bit at 0 is never refused for
       that operation
   * - ``IRQ_STATUS`` read after ``STATUS`` shows ``UPDATE`` or ``FILL``
       back at 0, for an update or fill that ended by itself (or, in release
       1.2, on a stop)
     - ``IRQ_STATUS.DONE`` or ``IRQ_STATUS.FILL`` is already set, unless
       the event fell in the cycles after ``apb_presetn`` given under Resets
   * - ``WAVE`` write and the waveform copy of a start
     - Cannot meet. A ``WAVE`` write refused during an update changes no
       entry. A ``WAVE`` write that ended without error is seen by a
       ``CMD.START`` or ``WAVE`` read that follows it
   * - ``CMD.LOAD`` during an open load while host words arrive
     - Words taken before the ``clk`` domain accepts the request belong to
       the old load, and the following words to the new one. The rows that
       the old load completed before the ``CMD.LOAD`` transfer began keep
       their targets. The targets of the row that was being sent are
       undefined until it is loaded again, so stop the stream before you
       write ``CMD.LOAD``
   * - Host word during a fill, an update or a ``clk`` reset
     - Not taken (``host_ready`` is 0). A load cannot be open then
   * - Line strobe and frame strobe in one cycle
     - The line strobe is taken first (see Panel strobes)
   * - Strobes while a start is prepared, or before the frame strobe that
       begins the update
     - Counted, not read, and no error. The frame strobe that begins the
       update is no frame error. A line strobe less than P cycles after it
       is an overrun
   * - Strobes after the frame strobe that ends an update, however soon
     - Outside the update. No row is read and nothing is counted as an
       overrun or a frame error
   * - Two frame strobes within an update
     - Each ends its own frame. The second is a frame error when fewer than
       300 line strobes came between them or it is early
   * - Strobes during a fill
     - Nothing is read. The fill goes on
   * - ``rst_n`` against a ``CMD`` or ``WAVE`` request in flight
     - See Commands and the waveform window
   * - ``apb_presetn`` against a request in flight
     - The request is carried out in full or not at all, and its transfer
       ends without a response

Release 1.2 adds the rows below for the stop. Edges S and A are defined
under Stop.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - ``CMD.STOP`` in the middle of an update, between two frame strobes
     - Ends the update at the next frame strobe, idle from its S+7. Rows
       whose line strobes come before that strobe are read. ``STOPPED`` is
       set unless that frame was clean
   * - ``CMD.STOP`` during the preparation of a start, or while the update
       waits for its first frame strobe
     - Ends the update at the first frame strobe after the preparation, idle
       from its S+1. No row is read or armed, ``COUNTS`` stays at 0,
       ``STOPPED`` and ``IRQ_STATUS.DONE`` are set. A line strobe 3 cycles
       behind that frame strobe is outside the update (no codes, no overrun)
   * - ``CMD.STOP`` against the frame strobe that begins the update
     - A <= S-1 ends the update at that strobe as above. A >= S lets the arm
       frame run, and the update ends at the next frame strobe
   * - ``CMD.STOP`` within six edges of a later frame strobe's decision
     - A <= S+5 ends the update at that frame strobe, A >= S+6 at the next
       one
   * - ``CMD.STOP`` held when a clean frame is decided
     - The update ends there as a clean end. ``STOPPED`` stays 0
   * - ``CMD.STOP`` against the update's own end
     - Answered without error, with no effect, wherever A falls. ``STOPPED``
       shows how the update ended
   * - Second ``CMD.STOP``
     - Answered without error, with no effect
   * - ``CMD.STOP`` during a fill, during a load or while idle
     - Answered without error, with no effect. The fill or load goes on, and
       ``STOPPED`` keeps its value
   * - ``CMD.START``, ``CMD.FILL``, ``CMD.LOAD`` or ``WAVE`` access while a
       stopped update waits for its frame strobe
     - Refused, because the update still runs. Host words are refused too
   * - ``CMD.START`` after a stopped update
     - Refused up to the edge given under Stop, taken from then on. The new
       update is not stopped and reads all 300 rows
   * - ``rst_n`` against a ``CMD.STOP`` in flight or a held stop
     - A stop that meets the reset ends at once with ``apb_pslverr``, or was
       answered before the reset without error. Either way the reset ends
       the update, clears the held stop and ``STOPPED``, and
       ``IRQ_STATUS.DONE`` is not set. The displayed gray is unknown as after
       any reset during an update
   * - ``apb_presetn`` against a ``CMD.STOP`` in flight or a held stop
     - A stop in flight is carried out in full or not at all. A held stop
       stays held, and the update ends at the frame strobe given under Stop.
       ``STATUS.STOPPED`` reads as given under Resets
   * - ``STATUS`` reads around the end of a stopped update
     - ``STOPPED`` changes at least one ``clk`` edge before the register that
       carries ``UPDATE`` to ``pclk`` falls, and both cross through equal
       synchronizers. A read that shows ``UPDATE`` at 0 after an update
       therefore shows its final ``STOPPED``, except across a ``clk`` reset,
       which clears both at once
   * - ``STATUS`` read after a ``CMD.START`` that ended without error
     - Shows ``STOPPED`` at 0

Resets
------

Each domain has its own reset. Hold ``rst_n`` low for at least 4 ``clk``
cycles and 4 ``pclk`` cycles, and ``apb_presetn`` low for at least 4 ``pclk``
cycles and 4 ``clk`` cycles. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Stops any update, fill or load; the slices read nothing more and drive
       nothing. The memories keep their contents, so the waveform table and
       the targets survive, but after a reset during an update the phases are
       stale and the displayed gray is unknown until the next fill. A
       ``rst_n`` during a load leaves the targets of that load's rows unknown
       until they are loaded again. The counters clear, and in release 1.2 so do a held stop and
       ``STATUS.STOPPED``. APB registers keep their values. ``CMD`` and ``WAVE``
       accesses end at once with ``apb_pslverr`` while the ``pclk`` domain
       sees the reset (``STATUS.CLK_RESET`` = 1), until the edge given in the
       table below. ``STATUS.RECTS`` reads 0 until the next ``CMD.START``
       sets it.
   * - ``apb_presetn`` alone
     - Clears the APB registers that have a reset value, ``irq`` and any
       request in flight. A request in flight is carried out in full or not at
       all. The ``clk`` domain goes on: an update, fill or load that runs
       continues, and events that occur during the reset are not recorded in
       ``IRQ_STATUS``. A held stop stays held. ``COUNTS`` keeps counting
       from the last ``CMD.START``, and ``STATUS.RECTS`` keeps its value.
       ``STATUS.UPDATE`` and, in release 1.2, ``STATUS.STOPPED`` read 0 in a
       ``STATUS`` read sampled before the fifth ``pclk`` edge after
       ``apb_presetn`` rises, and the ``clk`` domain's values from that edge
       on. Before that edge the other ``STATUS`` fields and ``COUNTS`` are
       not valid, and ``STATUS.RECTS`` not before the seventh ``pclk``
       edge.
   * - both
     - Both of the above. ``COUNTS`` reads 0 from the fourth ``pclk`` cycle
       after the later of the two resets ends, also when both end together,
       because the ``pclk`` side clears its count bases only once it has seen
       the ``clk`` reset.

The ``clk`` domain leaves reset on the third rising edge of ``clk`` after
``rst_n`` rises, and its registers act from the fourth. The ``pclk`` domain
leaves reset on the second rising edge of ``pclk`` after ``apb_presetn``
rises, and acts from the third. An APB transfer is counted from the ``pclk``
edge that samples its setup phase. The table gives the first action at the
ports after each release, with edges counted from 1 at the first rising edge
after the named event.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Release
     - Clock
     - First action at the ports
   * - ``rst_n``
     - ``clk``
     - None by itself. The reset ends every load, fill and update, so
       ``host_ready``, ``panel_valid`` and ``panel_drive`` stay 0 until a
       command arrives over APB. Strobes before that change nothing that you
       can see later.
   * - ``rst_n``
     - ``pclk``
     - Count ``pclk`` edges from the fourth ``clk`` edge after ``rst_n``
       rises. A transfer sampled at the first or second of them sees the
       reset: a ``STATUS`` read returns ``CLK_RESET`` = 1, and a ``CMD`` or
       ``WAVE`` access ends with ``apb_pslverr`` and no wait state. From the
       third edge on, ``STATUS.CLK_RESET`` reads 0 and a ``CMD`` or ``WAVE``
       access is carried to the ``clk`` domain and decided there. Counted
       from the rise of ``rst_n``, that third edge is the third to fifth
       ``pclk`` edge.
   * - ``apb_presetn``
     - ``pclk``
     - A transfer sampled at the first, second or third edge after
       ``apb_presetn`` rises is decoded at the third edge and ends at the
       fourth (2, 1 and 0 wait states), with the reset values of the
       registers. Later transfers to registers outside ``CMD`` and ``WAVE``
       have no wait states.
   * - ``apb_presetn``
     - ``clk``
     - None. The ``clk`` ports go on through the reset and after it.
   * - both together
     - ``pclk``
     - As for ``apb_presetn``. A ``CMD`` or ``WAVE`` access decoded at the
       third ``pclk`` edge is carried to the ``clk`` domain, which has left
       reset by then, and is answered as usual.

These counts hold when no ``pclk`` edge falls within a synchronizer's setup
or hold window around the ``clk`` edge in question. Where one does, the
crossing can take one ``pclk`` edge more. A host word offered in the first
``clk`` cycle after a reset ends is taken under the rules of the host stream,
so it waits until a load is open.

An event of the ``clk`` domain is recorded in ``IRQ_STATUS`` only when the
``pclk`` domain first samples it at the fifth ``pclk`` edge after
``apb_presetn`` rises or later. Events that it samples earlier, and events
during the reset, are lost, because the synchronizers refill in those cycles.
