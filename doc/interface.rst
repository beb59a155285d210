=====================
Sydney-SRE interface
=====================

The block has four groups of ports: the ISP pixel input on the west edge, the
rectified output to the disparity engine on the east edge, and the AHB-Lite
slave, clocks, resets and test pins on the south edge. Pixel ports belong to
``clk_core`` and AHB ports to ``HCLK``. Their external delays, drivers and loads
are in the integration notes, section Port budgets.

Ports
=====

ISP input
---------

======================  =====  ======  ========================================================
Port                    Dir    Width   Meaning
======================  =====  ======  ========================================================
``isp_fsync``           in     1       one-cycle pulse with the ``isp_lsync`` of row 0
``isp_lsync``           in     1       one-cycle pulse that starts each row
``isp_valid``           in     1       a pixel of both cameras is on the pixel ports
``isp_left_pixel``      in     8       left camera luma
``isp_right_pixel``     in     8       right camera luma
======================  =====  ======  ========================================================

All five are sampled at the rising edge of ``clk_core`` and registered once at
the port. After each ``isp_lsync`` exactly 752 pixels must arrive with
``isp_valid`` high before the next ``isp_lsync``, unless an ``isp_fsync`` cuts
the row short, which abandons the frame. The pixels of row H-1 must arrive
within one line period of its ``isp_lsync``. Gaps with ``isp_valid`` low
are allowed anywhere in the row, and the first pixel may come in the same cycle
as its ``isp_lsync`` or any cycle after it. Pixels beyond the 752nd of a row are
ignored. Both cameras share ``isp_valid``, and their pixels arrive in the same
cycles. The line period must be at least the minimum that the specification
derives (section Frame and line timing). After row H-1 the block ignores all
inputs until the next ``isp_fsync``, and line syncs in vertical blanking are
neither needed nor harmful.

Rectified output
----------------

======================  =====  ======  ========================================================
Port                    Dir    Width   Meaning
======================  =====  ======  ========================================================
``rect_fsync``          out    1       one-cycle pulse with the first pixel of row 0
``rect_lsync``          out    1       one-cycle pulse with the first pixel of every row
``rect_valid``          out    1       a rectified pixel of both cameras is on the pixel ports
``rect_left_pixel``     out    8       left rectified luma, 0 while ``rect_valid`` is 0
``rect_right_pixel``    out    8       right rectified luma, 0 while ``rect_valid`` is 0
======================  =====  ======  ========================================================

All five are driven straight from registers clocked by ``clk_core``.
Each output row is a burst of 752 cycles with ``rect_valid`` high, from column 0
to column 751, with no gap. If ``isp_lsync`` of input row y+5 is high at the
port in cycle t, the first pixel of output row y is on the ports in cycle t+33
(one cycle of input register, 24 cycles of ``OUT_OFFSET``, one cycle to the
first coordinate and 7 pipeline cycles). The tail rows H-5 to H-1 follow the
block's own line timer at the same offset, as the specification describes. An
accepted frame gives exactly H rows, and a dropped frame gives none. An
abandoned frame stops after its last burst, the one that is running or pending
when it is abandoned, which runs whole.

AHB-Lite slave
--------------

======================  =====  ======  ========================================================
Port                    Dir    Width   Meaning
======================  =====  ======  ========================================================
``ahb_hsel``            in     1       slave select
``ahb_haddr``           in     12      byte address
``ahb_htrans``          in     2       IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``          in     1       write when 1
``ahb_hsize``           in     3       byte, halfword or word
``ahb_hburst``          in     3       ignored, each beat is decoded by its address
``ahb_hprot``           in     4       ignored
``ahb_hwdata``          in     32      write data, data phase
``ahb_hready``          in     1       the previous transfer on the bus is ending
``ahb_hreadyout``       out    1       always 1, no wait states
``ahb_hrdata``          out    32      read data, data phase
``ahb_hresp``           out    1       always 0 (OKAY)
``irq``                 out    1       OR of IRQ_STATUS and IRQ_ENABLE, from a register
======================  =====  ======  ========================================================

All AHB ports belong to ``HCLK``. The slave takes an address phase when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are all 1 at a rising edge,
so IDLE and BUSY transfers do nothing. Each transfer completes in its first
data-phase cycle with an OKAY response, and ``ahb_hreadyout`` and ``ahb_hresp``
are constant, in reset too. Registers are 32 bits wide at word addresses
(``ahb_haddr[11:2]``). A write updates only its byte lanes: ``ahb_hsize`` 0
writes lane ``ahb_haddr[1:0]``, 1 writes lanes 1 and 0 or 3 and 2 by
``ahb_haddr[1]``, and 2 or more writes all four. A read returns the whole word.
Unmapped words read 0 and ignore writes, writes to read-only registers are
ignored, and bits above a field's width read 0.

Read data is selected in the address phase and driven in the data phase from the
registers as they stand at the start of that phase. A write takes effect at the
rising edge that ends its data phase, so a read right behind a write to the same
register returns the written value.

Clocks, resets and test
-----------------------

======================  =====  ======  ========================================================
Port                    Dir    Width   Meaning
======================  =====  ======  ========================================================
``clk_core``            in     1       pixel clock, 104 MHz
``rst_core_n``          in     1       core reset, asserted low asynchronously
``HCLK``                in     1       bus clock, 60 MHz, asynchronous to ``clk_core``
``HRESETn``             in     1       bus reset, asserted low, released synchronously to ``HCLK``
``scan_en``             in     1       scan shift enable, 0 in functional mode
``test_mode``           in     1       bypasses the core reset synchronizer, 0 in functional mode
``scan_in``             in     8       scan chain inputs
``scan_out``            out    8       scan chain outputs
======================  =====  ======  ========================================================

``rst_core_n`` may be asserted at any time. Its release is synchronized inside
the block, and it needs no timing relation to ``clk_core``. ``HRESETn`` is used
without a synchronizer and must be released synchronously to ``HCLK``, as an
AHB-Lite bus does. A transfer whose address phase falls in the first ``HCLK``
cycle after the release is taken normally. The minimum reset lengths are in the
integration notes, section Resets.

Registers
=========

The configuration registers (CTRL to FRAME_ROWS) are staging registers in the
``HCLK`` domain and read back as written. Writing them changes nothing in the
core until CTRL.COMMIT is written (see the specification, section
Configuration). The registers from 0x080 up are copies of the last status report
of the core.

======  ====================  ======  ==========  ========================================================
Offset  Name                  Access  Reset       Contents
======  ====================  ======  ==========  ========================================================
0x000   ID                    RO      0x53524501  block identifier
0x004   CTRL                  RW      0x00000001  control, see below
0x008   STATUS                RO      none        live state, see below
0x00C   IRQ_STATUS            W1C     0x00000000  interrupt causes, see below
0x010   IRQ_ENABLE            RW      0x00000000  [3:0] interrupt enables, bits as IRQ_STATUS
0x020   LEFT_ROLL             RW      0x00000000  factory extrinsic, FP32 radians
0x024   LEFT_PITCH            RW      0x00000000  factory extrinsic, FP32 radians
0x028   LEFT_YAW              RW      0x00000000  factory extrinsic, FP32 radians
0x02C   RIGHT_ROLL            RW      0x00000000  factory extrinsic, FP32 radians
0x030   RIGHT_PITCH           RW      0x00000000  factory extrinsic, FP32 radians
0x034   RIGHT_YAW             RW      0x00000000  factory extrinsic, FP32 radians
0x040   FOCAL                 RW      0x00002D00  [15:0] focal length, unsigned Q12.4 (720.0)
0x044   CX                    RW      0x00001778  [15:0] principal point x, Q12.4 (375.5)
0x048   CY                    RW      0x00000EF8  [15:0] principal point y, Q12.4 (239.5)
0x050   DAMPING               RW      0x3C23D70A  FP32, 0.01
0x054   EPSILON               RW      0x3F800000  FP32, 1.0
0x058   PIVOT_MIN             RW      0x3A83126F  FP32, 0.001
0x05C   MAX_STEP              RW      0x3A03126F  FP32 radians, 0.0005
0x060   TEXTURE_GATE          RW      0x00000100  [15:0] strip texture threshold
0x064   MIN_RESIDUALS         RW      0x00000040  [15:0] residuals needed for a solve
0x068   FRAME_ROWS            RW      0x000001E0  [8:0] rows a frame, as written
0x080   ANGLE_ROLL            RO      0x00000000  right camera roll, FP32 radians
0x084   ANGLE_PITCH           RO      0x00000000  right camera pitch, FP32 radians
0x088   ANGLE_YAW             RO      0x00000000  right camera yaw, FP32 radians
0x08C   SOLVER_STATUS         RO      0x00000000  [7:0] outcome of the frame's solve, see below
0x090   RESIDUAL_COUNT        RO      0x00000000  [15:0] residuals accepted in the frame
0x094   FRAME_COUNT           RO      0x00000000  [15:0] accepted frames, wrapping
0x098   LINE_PERIOD           RO      0x00000000  [15:0] cycles between the line syncs of rows H-2 and H-1
0x09C   DROPPED_FRAMES        RO      0x00000000  [7:0] dropped frames, saturating
0x0A0   REACH_CLAMPS_LEFT     RO      0x00000000  [23:0] reach clamps of the left camera
0x0A4   REACH_CLAMPS_RIGHT    RO      0x00000000  [23:0] reach clamps of the right camera
0x0A8   EDGE_CLAMPS_LEFT      RO      0x00000000  [23:0] edge clamps of the left camera
0x0AC   EDGE_CLAMPS_RIGHT     RO      0x00000000  [23:0] edge clamps of the right camera
0x0C0   H_LEFT0 to H_LEFT8    RO      0x00000000  left homography, h00 h01 h02 h10 h11 h12 h20 h21 h22
0x100   H_RIGHT0 to H_RIGHT8  RO      0x00000000  right homography, same order
======  ====================  ======  ==========  ========================================================

The H registers are 4 bytes apart, so H_LEFT8 is at 0x0E0 and H_RIGHT8 at 0x120.
Their formats are those of the specification, section Row coefficients.
FRAME_ROWS keeps any 9-bit value, and the core clamps it when a frame starts
(see the specification, section Frame acceptance). All other word addresses from
0x000 to 0xFFC are unmapped.

CTRL
----

===  ============  =====  ==========================================================
Bit  Field         Reset  Meaning
===  ============  =====  ==========================================================
0    CALIB_ENABLE  1      run the solver each frame (when 0 the solver only reports)
1    COMMIT        0      write 1 to send the staged set to the core, reads 0
2    LOAD          0      with COMMIT, also load the factory extrinsics, reads 0
===  ============  =====  ==========================================================

CALIB_ENABLE is staged like the other fields and reaches the core with the next
commit, the commit in the same write included. LOAD written without COMMIT does
nothing.

STATUS
------

===  ==========  ===================================================
Bit  Field       Meaning
===  ==========  ===================================================
0    CORE_RESET  the core is in reset, seen through a synchronizer
1    COPY_BUSY   a configuration copy is in flight or a commit waits
2    CORE_READY  the first load after the core reset has been built
3    ENVELOPE    SOLVER_STATUS.ENVELOPE of the report on display
===  ==========  ===================================================

STATUS has no reset value, because it shows the state of the core. After
``HRESETn`` its synchronizers start again. With the core running, a read in
the first cycle after ``HRESETn`` returns 0x3 (CORE_RESET and COPY_BUSY), and
about five cycles later 0x0 with CORE_READY and ENVELOPE as they stand.

IRQ_STATUS and IRQ_ENABLE
-------------------------

===  =============  ========================================================
Bit  Field          Set when
===  =============  ========================================================
0    FRAME_DONE     a report arrives
1    SOLVER_REJECT  a report arrives with LOW_COUNT, LOW_PIVOT or NOT_FINITE
2    FRAME_DROPPED  a frame is dropped
3    ENVELOPE       a report arrives with SOLVER_STATUS.ENVELOPE
===  =============  ========================================================

Writing 1 to a bit of IRQ_STATUS clears it. ``irq`` is the OR of IRQ_STATUS and
IRQ_ENABLE over the four bits, taken from a register, so it follows a change one
``HCLK`` cycle later. The report bits are set one ``HCLK`` cycle after the
status copies change, so a read of IRQ_STATUS that shows FRAME_DONE always finds
the new report in place. ENVELOPE is set again by each report that carries it.
A frame dropped while ``HRESETn`` is low, or within about six ``HCLK`` cycles
after the core leaves reset, raises no interrupt, although DROPPED_FRAMES still
counts it.

SOLVER_STATUS
-------------

===  =============  =======================================================================
Bit  Field          Meaning
===  =============  =======================================================================
0    APPLIED        a step was accepted and its homographies built
1    LOW_COUNT      fewer than MIN_RESIDUALS residuals, no solve
2    LOW_PIVOT      a pivot below PIVOT_MIN or NaN, step rejected
3    NOT_FINITE     an infinite or NaN result in the solve, step rejected
4    DEFERRED       the result did not apply at the first frame start after the frame ended
5    STEP_CLAMPED   a step component was clamped to MAX_STEP
6    ANGLE_CLAMPED  a new right angle was clamped to the envelope
7    ENVELOPE       the extrinsics of the last load built before the report were clamped
===  =============  =======================================================================

DEFERRED, STEP_CLAMPED and ANGLE_CLAMPED appear only together with APPLIED. A
frame whose solve was skipped (CALIB_ENABLE at 0, or a load in progress)
reports only ENVELOPE. ENVELOPE repeats in each report until a load inside the
envelope.

Status timing
-------------

The core reports once a frame, at the end of the solve, or after the tail when
no solve runs (see the specification, section Loads, buffer and reports). All
registers from 0x080 up then change in the same ``HCLK`` cycle, 2 to 3 ``HCLK``
cycles after the report, and hold until the next report. ANGLE_* and the H
registers are the values in force at the report, which are those of the next
frame when it started before the report. A step marked APPLIED shows from the
first report after the frame start at which it applies, and a DEFERRED step
that is replaced before it applies never shows. The counters and SOLVER_STATUS
describe the frame that has just ended, also when the next frame started before
the report, except DROPPED_FRAMES and FRAME_COUNT, which count since the core
reset up to the report.

The copies read 0 while the core is in reset, after ``HRESETn``, and after a
core reset, until the next report arrives.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Window bank, input write and remap read
     - Never on one address. The burst of output row y reads only rows y-4 to
       y+4 while row y+5 is written into the slot of row y-5, and where iv = hi
       the fetch takes row iv-1 instead of iv+1.
   * - Residual store ports
     - The fixed 12-cycle schedule gives each access a cycle of its own, at
       most one access a port a cycle and no read and write of one address in
       one cycle. RTL assertions check both, and an RTL assertion fires if a
       burst starts before the previous row's passes have ended.
   * - AHB write followed by a read of the same register
     - The read returns the written value.
   * - IRQ_STATUS write of 1 in the cycle in which the same cause
       is raised
     - The bit stays set, so no event is lost.
   * - Staging register written during a copy
     - The copy carries the snapshot taken when it started and is not affected.
       The new value goes with the next commit.
   * - COMMIT while a copy is in flight
     - Held and sent when the copy ends, with the staged set as it stands then.
       Further commits merge into the one pending commit, and a LOAD on any of
       them makes it a load.
   * - Configuration arriving while a frame runs
     - Applied as one set, FRAME_ROWS included, at the next accepted frame
       start. A set that the core commits in the frame's acceptance cycle or
       later waits for the next accepted frame (specification, section Frame
       acceptance).
   * - Configuration arriving before the first frame after a core
       reset
     - Applied one cycle after it is committed.
   * - Frame start during a copy
     - The frame runs on the last set that had been committed. The copy applies
       at the next frame start.
   * - Load during a frame
     - The solver builds the new homographies as soon as it is idle, and they
       apply at the next frame start after the build. A load that arrives
       before the frame's sums are complete makes the frame skip its solve,
       and its report carries no APPLIED. A load that arrives during a solve
       builds after it and discards the solve's result if that still waits,
       so the load's homographies are the ones that apply.
   * - Writes to different staging registers before a COMMIT
     - The order is free. Only the staged set at the commit counts.
   * - Release of ``rst_core_n`` and ``HRESETn``
     - The order is free. The load after a core reset waits until both
       domains are out of reset.
   * - Solver result and the next frame start
     - A result finished before the frame start applies to that frame. A later
       one reports DEFERRED and applies at the following frame start, unless a
       newer result is finished by then and applies in its place.
   * - ``isp_fsync`` during the tail of the previous frame
     - The new frame is dropped (DROPPED_FRAMES, FRAME_DROPPED) and the tail
       goes on.
   * - ``isp_fsync`` before H rows have arrived
     - The running frame is abandoned with no tail and no report, and the new
       frame is dropped. The burst that the frame's last line sync scheduled
       still runs whole. The next ``isp_fsync`` is accepted unless that burst
       is still pending or running (next row).
   * - ``isp_fsync`` while an abandoned frame's last burst is pending or
       running
     - The new frame is dropped (DROPPED_FRAMES, FRAME_DROPPED) and its inputs
       are ignored up to the next ``isp_fsync``. The burst runs to its end with
       752 pixels. This holds for an ``isp_fsync`` up to 776 cycles after the
       ``isp_lsync`` of the abandoned frame's last row (row 5 or later), and the
       first ``isp_fsync`` 777 or more cycles after it is accepted
       (specification, section Frame acceptance).
   * - AHB transfer while the core is in reset
     - Completes with no wait state. Writes go to the staging registers, the
       status copies read 0 and STATUS.CORE_RESET is 1. A COMMIT is held until
       the core is out of reset and is then sent as its load.
   * - AHB transfer while ``HRESETn`` is low
     - Not taken. The core keeps running on its last set.
   * - ``HRESETn`` during a configuration copy
     - A copy whose request is still high is dropped, and the core keeps the
       set it had. Staging, payload and pending commit return to reset values,
       so the host writes the registers and commits again.
   * - ``rst_core_n`` during a configuration copy
     - The core drops what it had. After the core leaves reset it receives one
       load, the last committed set, or the copy itself if its request was
       still high, followed by a load if that copy was not one.
   * - ``rst_core_n`` during a frame
     - The pixel path stops at once and ``rect_*`` read 0. The core accepts
       pixels again from the first ``isp_fsync`` after it is ready.
   * - Status report while the host reads the status copies
     - Each read returns one whole register. A sequence of reads that spans a
       report may mix two frames, so the host reads the set after FRAME_DONE
       and within a frame time.
   * - Report while the previous report is still crossing
     - Skipped. This happens only while ``HRESETn`` holds the bus side.
   * - Both resets together
     - The block starts as after power-up, with the register reset values sent
       as the load.
