=========================
Sydney-SRE specification
=========================

Sydney-SRE rectifies the two 8-bit luma streams of an automotive stereo camera
(WVGA, 752 x 480 pixels at 60 frames per second) and keeps the pair calibrated
while the car drives. Each camera's rows are written into a window of four SRAM
banks. A remap unit per camera reads a 2x2 neighbourhood for each output pixel
and blends it, and the disparity engine receives one rectified pixel per cycle
per camera. Behind the remap, the residual array compares each rectified left
row with the right rows two above to two below it, and the best vertical offset
of each textured 16-pixel strip gives a vertical residual. The normal-equation
unit accumulates these residuals against the right camera's roll, pitch and yaw,
and the solver takes one damped Levenberg-Marquardt step per frame in vertical
blanking. New angles, and the row coefficients derived from them, take effect at
the next frame start. An AHB-Lite slave holds the factory extrinsics, the solver
settings, status and the interrupt.

The block is one hardened level, ``sydney_sre``, on sky130hd with eleven
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs at 104 MHz on
``clk_core`` and 60 MHz on ``HCLK`` and is closed under the automotive grade
views described below. The ports and registers are specified in the interface
document, and what the surrounding chip must provide is in the integration
notes.

The RTL was frozen at commit ae0d486, with the outline given under Floorplan. A
later change to the RTL needs a reason from a report, a review or a failing
test, and names it. The changes since then drop a frame start while an abandoned
frame's last burst is pending (commit e25c2bc), mend the end of a frame against
the next frame start (commits 6dcfb76 and c63b192, run record "Frame end against
the next frame start"), and give the solver a build buffer ahead of the
next-frame buffer and take a committed set whole at a frame's acceptance (commit
4773b7f, run record "Deferred results and the acceptance cycle"). Synthesis then
gives 96,131 cells in the same outline.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 46 8 12

   * - Unit
     - Module
     - Function
     - Macros
     - Cells
   * - Sequencer
     - ``sre_sequencer``
     - input registers, frame acceptance, row counters, line period, burst
       and tail schedule
     -
     - 888
   * - Window, one a camera
     - ``sre_window``
     - packs four pixels a word and writes the row slots of four banks
     - 4 each
     - 434, 432
   * - Remap, one a camera
     - ``sre_remap``
     - second-order coordinate accumulation, clamps, bank addresses, quad
       fetch, bilinear blend
     -
     - 4,925, 4,899
   * - Row coefficients
     - ``sre_rowcoef``
     - start, step and step increment of each row for both cameras
     -
     - 7,648
   * - Output register
     - ``sre_rect_out``
     - seventh pipeline register at the east edge, output syncs
     -
     - 39
   * - Residual array
     - ``sre_residual``
     - residual store, delay lines, 5 x ``LANES`` SAD lanes, texture gate,
       argmin, sub-pixel fit
     - 3
     - 51,049
   * - Normal equations
     - ``sre_normeq``
     - Jacobian row per residual, 64-bit sums of the 3x3 system
     -
     - 5,302
   * - Solver
     - ``sre_solver``
     - FP32 damped step with guards, angle update, homographies
     -
     - 14,058
   * - Host interface
     - ``sre_ahb``
     - AHB-Lite slave, registers, interrupt, clock-domain crossings
     -
     - 5,528

The cell counts come from the first synthesis of the whole block at 48 lanes and
the slow corner, which gives 95,280 cells (27,416 of them flops and 1,141 clock
gates) and 1.06 mm\ :sup:`2` of cell area besides the macros.

The number of disparity lanes is the top parameter ``LANES`` (default 48). It
takes only the divisors of 96 that the floorplan can hold (16, 24, 32 and 48),
because with any other value the last pass would carry lanes beyond disparity 95
that do no work. A 96-disparity search takes ``96 / LANES`` passes over a row,
and a row leaves time for four. The passes actually run are
``min(96 / LANES, 4)``. At 48 lanes two passes cover disparities 0 to 95. At 16
lanes four passes cover disparities 0 to 63, two thirds of the range.
Synthesized alone, the residual array takes 47,199 cells at 48 lanes, 33,386 at
32, 26,195 at 24 and 19,418 at 16. With the rest of the block at about 44,000
cells, 48 lanes (95,280) and 32 lanes (about 80,000) lie on either side of the
planned 88,000, and 48 is the nearer.

SRAMs, clock gates and synchronizers sit behind the wrappers
``sre_sram_512x32``, ``sre_clock_gate``, ``sre_sync`` and ``sre_reset_sync``,
and no other module instantiates a kit cell.

Frame and line timing
=====================

At 104 MHz a frame of 60 fps lasts 1,733,333 cycles. The sensor sends 525 lines
a frame (480 active and 45 of vertical blanking), which gives a line period of
3,302 cycles. The image is W = 752 pixels wide, which is 188 words of four
pixels. The frame height H is taken from the register FRAME_ROWS when a frame
is accepted, and tests use short frames with the same logic.

Input rows
----------

The ``isp_*`` inputs are registered once at the port. The sequencer counts rows
from the ``isp_lsync`` that arrives with ``isp_fsync``, and columns from each
line sync. A pixel whose ``isp_valid`` is high in the same cycle as
``isp_lsync`` is column 0 of the new row, and the first pixel may come with the
line sync or in any later cycle. After 752 pixels a row takes no more pixels
until the next line sync. A pixel reaches the macro pins six cycles after its
cycle at the port (port register, write request, word packing, slot, bank and
address, pin register) and is written at the falling edge of the seventh.

The input of a frame ends after the 752nd pixel of row H-1, or at a line sync
that would start row H, whichever comes first. Later line syncs and pixels are
ignored up to the next ``isp_fsync``.

The line period is the number of cycles between two consecutive line syncs of
an accepted frame (16 bits, saturating at 65,535). The value kept for the tail
and the report is the one between the line syncs of rows H-2 and H-1. It is not
measured across vertical blanking and holds until the last row of the next
accepted frame, so a report that comes after the next frame has started still
gives its own frame's value.

Frame acceptance
----------------

A frame is accepted in the cycle after the ``clk_core`` edge at which the port
register samples its ``isp_fsync`` (the frame's acceptance cycle), when the core
is ready (after a core reset, the configuration has arrived and both
homographies are built), no frame is being received, no tail is running and no
burst of an abandoned frame is pending or running. At the edge that ends the
acceptance cycle, H is latched from FRAME_ROWS of the committed set and clamped
to 16 to 480, and the rest of that set is put in force (section Configuration).
The frame starts in the next cycle.

Any other frame is dropped as a whole, including frames before the core is
ready. It is counted in DROPPED_FRAMES, raises the
FRAME_DROPPED interrupt, and its inputs are ignored up to the next
``isp_fsync``. An ``isp_fsync`` during the tail is dropped and the tail goes on.
An ``isp_fsync`` while a frame is still being received (before the line sync of
its row H-1) abandons that frame at once and is itself dropped. An abandoned
frame schedules no more bursts, has no tail and no status report, and its clamp
counts are not latched. The burst that its last line sync scheduled (output row
j-5 for the line sync of row j >= 5) still runs whole, with 752 pixels.

A frame start would cut that burst, so the next ``isp_fsync`` is accepted only
once the burst has been issued. The sequencer keeps a registered flag that is
high in the cycle after any burst is pending (its 24 cycles of ``OUT_OFFSET``)
or running in the remap (752 cycles), and a frame start is dropped while it is
high. Within a frame and its tail the flag changes nothing, since a frame start
is dropped there anyway. With L the registered line sync of the abandoned
frame's last row (as in the table under Output rows), the burst starts at L + 24
and issues its last coordinate at L + 775. A frame start registered at L + 1 to
L + 776 is dropped (at L + 1 because the frame is still being received, from
L + 2 by the flag), and the first one at L + 777 or later is accepted. At the
port this is an ``isp_fsync`` 1 to 776 cycles after the ``isp_lsync`` of that
row, and 777 or more cycles after it. The burst's last pixels are then still in
the remap pipeline (the last leaves ``rect_*`` at L + 783), which the new frame
does not touch. If the abandoned frame's last line sync was of row 4 or an
earlier row, it scheduled no burst, and the next ``isp_fsync`` is accepted.

Output rows
-----------

Output row y is emitted as one burst of 752 pixels in 752 consecutive cycles.
For y <= H-6 the burst of row y is paced by the line sync of input row y+5. By
then the window holds the complete input rows y-4 to y+4, which is the reach of
the remap. With L the cycle in which the registered line sync of input row j is
high (one cycle after ``isp_lsync`` at the port):

===============================================  =======
Event                                            Cycle
===============================================  =======
coefficient request for row j-4 (4 <= j <= H-1)  L + 1
burst start for row j-5 (5 <= j <= H-1)          L + 24
first coordinate register of the burst           L + 25
first rectified pixel register                   L + 31
first pixel of row j-5 at ``rect_*``             L + 32
coefficients of row j-4 valid                    L + 635
last pixel of row j-5 at ``rect_*``              L + 783
===============================================  =======

The 24 cycles from L to the burst start are ``OUT_OFFSET``, and the interface
document gives the resulting latency at the ports.

The last five rows (y = H-5 to H-1) have no input rows to pace them, and the
sequencer paces them with a line timer. With T the registered line sync of row
H-1, tick k comes at T + k times the line period measured between rows H-2 and
H-1 (k = 1 to 5). Tick k acts like the line sync of a row H-1+k. It starts the
burst of output row H-6+k 24 cycles later, and ticks 1 to 4 request the
coefficients of rows H-4 to H-1. Tail row y therefore appears at ``rect_*`` when
a line sync of row y+5 would have placed it, and the block needs no line syncs
in vertical blanking.

Passes
------

The residual passes for left row r run during the burst of output row r+2, for
2 <= r <= H-3. Only the bursts of rows 4 to H-1 carry passes. With B the
cycle of the burst start, the first rectified pixel enters the residual array at
B + 8. Pass 0 starts at B + 32, 24 cycles behind the first written pixel, so
that it reads right row r+2 only well behind its write position. A pass takes
752 cycles, and the passes start 756 cycles apart, because the four spare
cycles keep each pass aligned to the store's 12-cycle schedule. The array is
busy from B + 2 until the residuals of the last strip are out, which is
756 P + 50 cycles after B for P passes.

=====  ======  ============================  =================================
Lanes  Passes  Last pixel of the last pass   Array idle again
=====  ======  ============================  =================================
48     2       B + 1,539                     B + 1,562
32     3       B + 2,295                     B + 2,318
24     4       B + 3,051                     B + 3,074
16     4       B + 3,051                     B + 3,074
=====  ======  ============================  =================================

The tail of a frame ends when the passes of the last tail burst (output row H-1,
which carries the passes of left row H-3) have ended. From the burst start of
row H-1 the sequencer waits for the residual array to report passes running and
then stopped, and ends the tail in the next cycle. If no pass has started 2,049
cycles after that burst start, the tail ends then. The end of the tail is the
end of the frame, and from then on the next frame can be accepted.

Minimum line period and vertical blanking
-----------------------------------------

A burst overwrites the right row slot that the last pass of the previous row
still reads. A burst may start only when the previous row's passes and fit have
ended, which is 756 P + 50 cycles after the previous burst start (the table
above). An RTL assertion fires if a burst starts earlier. Bursts are one line
period apart, and at 48 lanes the line period must be at least 1,562 cycles. We
specify a minimum line period of 1,800 cycles at 48 lanes, which keeps 238
cycles in hand for a change of the lane pipeline without a change at the ports.
The table below gives the minimum for each legal lane count, which keeps at
least 200 cycles in hand, and the sensor's 3,302-cycle line fits all of them.
The pixel path alone would run at about 800 cycles.

Vertical blanking is counted from the ``isp_lsync`` of row H-1 to the next
``isp_fsync``. The tail needs 5 line periods for its ticks, 24 cycles to the
last burst start and 1,563 cycles for the last passes at 48 lanes. The next
``isp_fsync`` must come at least 5 line periods plus 1,600 cycles after that
line sync. An ``isp_fsync`` before the end of the tail, 5 line periods plus
1,587 cycles after that line sync at 48 lanes, is dropped. For the new angles to
apply at the next frame, the blanking must also cover the solver's run of at
most 20,000 cycles after the tail, or the frame is accepted and the new angles
are deferred (section Loads, buffer and reports). At 48 lanes and the minimum
line period that is 5 x 1,800 + 1,600 + 20,000 = 30,600 cycles (294 us), and the
sensor's 45 blanking lines give 148,590 cycles.

The end of the tail and the blanking are counted in cycles from the
``isp_lsync`` of row H-1, with LP the line period:

=====  ===========  ===================  ==============  ================
Lanes  Passes need  Minimum line period  End of tail     Minimum blanking
=====  ===========  ===================  ==============  ================
48     1,562        1,800                5 LP + 1,587    5 LP + 1,600
32     2,318        2,600                5 LP + 2,343    5 LP + 2,400
24     3,074        3,300                5 LP + 3,099    5 LP + 3,100
16     3,074        3,300                5 LP + 3,099    5 LP + 3,100
=====  ===========  ===================  ==============  ================

Memories
========

All macros use port 0 (read-write) as the write port and port 1 (read only) as
the read port. Port 1 gives its read data after the falling edge of the read
cycle, and it is registered at the rising edge right after the read cycle and at
no other edge. The typical Liberty view gives 0.38 to 0.53 ns from the falling
edge to ``dout1``. With the SRAM derate of 1.166, the 0.3 ns setup uncertainty
and the flop setup, about 3.7 ns of the second half cycle is left for the wire
from ``dout1`` to the capture flop, which therefore stands at the pins. The
simulation model gives data 3 ns after the falling edge and X outside the valid
window, which makes a late or early capture show up as X in simulation.

Window banks
------------

Each camera has four banks, one macro each. Row y goes to parity p = y & 1 and
slot s = (y >> 1) mod 5. Pixel x lies in word w = x >> 2, byte lane x & 3 (bits
8(x & 3) + 7 down to 8(x & 3)). The word goes to bank b = 2p + (w & 1) at
address 94 s + (w >> 1). Five slots of 94 words use 470 of the 512 words.

For example pixel x = 301 of row 37 lies in word 75, byte lane 1. Row 37 has
parity 1 and slot 18 mod 5 = 3, and the word is in bank 3 at address
282 + 37 = 319.

A 2x2 fetch reads each of a camera's four banks once, because rows v
and v+1 have opposite parity and pixels u and u+1 lie in at most two adjacent
words, of opposite word parity. When u & 3 = 3 the fetch spans two words.
Otherwise both pixels lie in one word and the other word of the pair is read
and not used. Where iv = hi, the banks of the other parity read row iv-1 instead
of row iv+1.

Ten rows fit in the window, and input row y+5 reuses the slot of row y-5. The
burst of output row y reads only rows y-4 to y+4 while row y+5 is written (the
rule for iv = hi keeps it off row y+5). A read and a write do not meet on one
address. The last coordinate of a burst is read at L + 776, while the first
pixel of the next input row reaches the macros no earlier than L + 6 of the next
line. With the refill of the remap before the next burst, the pixel path works
down to a line period of about 800 cycles, and the residual passes set the
minimum.

Residual store
--------------

The residual store holds the rectified rows that the passes need. While the
burst of output row y runs, it holds right rows y-4 to y and left rows y-2 to y,
and left row r = y-2 is searched. The left rows need three slots because left
row y arrives during the burst while row y-2 is still searched, and three rows
of 188 words (564 words) do not fit in one macro. The three macros therefore
form one store of eight row slots.

===========  ============================
Row          Slot
===========  ============================
right row y  y mod 5 (slots 0 to 4)
left row y   5 + (y mod 3) (slots 5 to 7)
===========  ============================

Word w of a row (pixels 4w to 4w+3, pixel 4w+i in byte i) goes to macro w mod 3
at address 64 slot + floor(w / 3). A row uses 63 addresses a macro (address 62
of macro 2 would be word 188 and is not used), and the store holds 1,504 of its
1,536 words. The three words 3g, 3g+1 and 3g+2 form group g, and j = w mod 3 is
the word position. During the burst of row y, right slot y mod 5 is overwritten.
It held right row y-5, which no pass of row y needs, and left slot 5 + (y mod 3)
held left row y-3, which is not needed either.

For the writes, t counts from the first pixel of the burst in the residual array
(t = 0 at B + 8). Left word w is at the macro pins in cycle 4w+4 and right word
w in cycle 4w+5, both on macro w mod 3. The one-cycle skew keeps the two writes
of a word off one port, and the next word goes to the next macro four cycles
later.

For the reads, a pass takes one pixel a cycle from each of six streams, left row
r and right rows r-2 to r+2 (R0 to R4 for k = -2 to 2). Each stream uses word
position j of group g during pass times 12g+4j to 12g+4j+3, out of a prefetch
buffer of three words with a valid flag each. In pass p the right streams lag
the left by W_p = p LANES / 4 words. With W_p = 3 a_p + o_p, the right word at
position j of group g lives on macro (j - o_p) mod 3 in group g - a_p (one less
when j < o_p).

=====  ======  ==================  ==========
Lanes  Passes  W_p for p = 0 to 3  o_p
=====  ======  ==================  ==========
48     2       0, 12               0, 0
32     3       0, 8, 16            0, 2, 1
24     4       0, 6, 12, 18        0, 0, 0, 0
16     4       0, 4, 8, 12         0, 1, 2, 0
=====  ======  ==================  ==========

The schedule fixes, for each phase (pass time mod 12), which stream reads which
word position. "Next" fetches group g+1 and "current" group g. A decision in
cycle c puts the address on the macro pins in c+1, the data is captured at the
``dout1`` pins at the end of c+2 and lands in the buffer at the end of c+3,
ready for use from c+4.

=====  ==========  ==========  ==========
Phase  Position 0  Position 1  Position 2
=====  ==========  ==========  ==========
0      R0 next                 R3 current
1      R1 next                 R4 current
2      R2 next
3      R3 next
4      R4 next     R0 next
5                  R1 next
6                  R2 next
7                  R3 next
8      L next      L next      L next
9                  R4 next     R0 next
10                             R1 next
11                             R2 next
=====  ==========  ==========  ==========

The schedule is free of conflicts for all legal lane counts and all passes.

* Within a phase the reads use different word positions. All five right streams
  of a pass share the rotation o_p, so different positions map to different
  macros. The left stream has rotation 0 and reads alone, in phase 8.
* A new word for position j may land no earlier than the cycle after the old
  word's last use and no later than its first use, so its decision must fall in
  12g+4j-12 to 12g+4j-4. The decisions fall at -12 to -8 (position 0), -8 to -3
  (position 1), -3 to +1 (position 2) and -4 (left), all inside. The left reads
  and the position-1 read of R0 sit on the edge of their windows.
* Only right slot y mod 5 is written and read in one burst, by stream R4 of
  pass 0. With pass 0 at t = 24, R4 reads word 3g+j at t = 12g+17, 12g+22 and
  12g+26 (j = 0, 1, 2), while the word is written at 12g+5, 12g+9 and 12g+13, at
  least 8 cycles earlier. A pass start at t = 12 would read position 0 before
  its write, which is why the lag is 24 cycles.
* Words that do not exist (right words left of column 0, and word 188) are not
  read. Their flag is cleared and the stream hands on 0.

RTL assertions in the store check in each cycle that each macro port serves at
most one read and one write, and that no read meets a write of the same address
at the macro pins.

Remap
=====

Coordinates
-----------

Each row of each camera has a start, a step and a step increment for both
coordinates, all signed 48-bit numbers with 36 fraction bits (Q12.36). At x = 0
the source coordinate is (u0, v0), and for each next pixel u += du, du += ddu
(and v likewise). In integer terms u(x) = u0 + x du0 + x (x-1) / 2 ddu with no
rounding, and the coordinate follows a second-order curve along the row. A
straight line per row would miss the true horizontal coordinate by up to
tan(yaw) L\ :sup:`2` / f, with L = 375.5 and f = 720, which is 0.34 pixel at 0.1
degree of yaw and 1.7 pixels at 0.5 degree.

Clamps
------

The integer part and fraction of a coordinate are iu = u >> 36 (floor) and
fu = u[35:30], and likewise iv and fv. Columns are bounded to 0 to 751. Rows are
bounded to lo = max(0, y-4) and hi = min(H-1, y+4), where y is the output row.

* If u < 0, then iu = 0 and fu = 0. If u >= 751, then iu = 751 and fu = 0.
  Rows are clamped the same way, with iv = lo and fv = 0 for v < lo, and
  iv = hi and fv = 0 for v >= hi.
* An edge clamp is counted for a pixel whose unclamped u is below 0 or above
  751, or whose unclamped v is below 0 or above H-1.
* A reach clamp is counted for a pixel whose unclamped v is below y-4 or above
  y+4.

Comparisons use the full fixed-point value, and u > 751 means strictly greater
than 751 x 2\ :sup:`36`. A pixel may count both kinds. Each counter is 24 bits
wide, saturating and cleared at frame start. It is copied for the status report
two cycles after the coordinate register holds the last pixel of row H-1, and
the copy holds until the next frame completes. Edge clamps occur in each frame
near the image border, which is why the two kinds are counted apart.

Fetch and blend
---------------

The fetch reads p00 = (iu, iv), p01 = (iu+1, iv), p10 = (iu, iv+1) and
p11 = (iu+1, iv+1). Where iu = 751, column iu+1 is replaced by column iu, and
where iv = hi, row iv+1 is replaced by row iv. The blend is

.. math::

   out = \lfloor ((64-f_u)(64-f_v) p_{00} + f_u (64-f_v) p_{01}
         + (64-f_u) f_v p_{10} + f_u f_v p_{11} + 2048) / 4096 \rfloor

It is computed horizontally and then vertically with no intermediate rounding,
and the result equals this formula. For example fu = 16, fv = 32 and pixels
100, 200, 120 and 220 give a weighted sum of 552,960, and
(552,960 + 2,048) >> 12 = 135.

Pipeline
--------

The remap fills its front end before each burst. Once the coefficients of the
row have arrived and the previous burst has left the front end, it loads u, du,
v and dv (and ddu, ddv) and the row's bounds and slot table, and steps until the
clamped coordinate of pixel 0 waits one stage before the coordinate register.
The coefficients are copied when they arrive, or at the end of the
previous burst if that is later. An RTL assertion checks at each burst start
that the front end is full and was filled for the row of the burst.

=====  ===============================  ======================================================
Cycle  Register                         Contents
=====  ===============================  ======================================================
-3     accumulators                     u, du, v, dv in Q12.36
-2     bound comparisons                integer parts, fractions, clamp and count flags
-1     clamped coordinate               slot-table indices, word pairs, tap selects, fu, fv
0      coordinate register              four bank addresses, tap selects, fu, fv, count flags
1      macro address (in the macro)     read at the falling edge, data registered at the end
2      byte select                      p00, p10, p01 - p00, p11 - p10
3      horizontal blend                 a = 64 p00 + fu (p01 - p00), and b likewise
4      vertical difference              a, b - a
5      vertical blend, rounding         (64 a + fv (b - a) + 2048) >> 12, the pixel register
6      output register                  in ``sre_rect_out`` at the east edge
=====  ===============================  ======================================================

Each register is loaded at the end of its cycle. The bank addresses are complete
in the coordinate register, and no logic lies between it and the macros'
``addr1`` pins, and the coordinate register's valid bit is the read enable. A
pixel is at ``rect_*`` in cycle 7, which is the longest the disparity engine
allows. Pixels are 0 whenever their valid is 0.

Row coefficients
================

The homography of camera c maps a rectified pixel (x, y) to a source pixel:

.. math::

   u = \frac{h_{00} x + h_{01} y + h_{02}}{h_{20} x + h_{21} y + h_{22}},\qquad
   v = \frac{h_{10} x + h_{11} y + h_{12}}{h_{20} x + h_{21} y + h_{22}}

Each of the nine entries is a signed 32-bit word. The entries h00, h01, h10, h11
and h22 have 30 fraction bits, h02 and h12 have 20, and h20 and h21 have 40.

For row y the unit evaluates the homography at x = 0, 512 and 1024. The
numerator is h00 x + h01 y + (h02 << 10) with 30 fraction bits, and the
denominator is h20 x + h21 y + (h22 << 10) with 40 fraction bits. The quotient
is floor(num x 2\ :sup:`46` / den) in Q12.36. The solver keeps the denominator
positive over the image. This gives u0, u1 and u2 (and v0, v1, v2), from which

* c2 = u2 - 2 u1 + u0,
* ddu = c2 >>> 18,
* du0 = ((u1 - u0) >>> 9) - ((c2 x 511) >>> 19), and
* u0 is kept as it is,

where >>> is an arithmetic shift (floor). The v coefficients follow the same
rule. A quotient that does not fit in 48 bits saturates to 2\ :sup:`47` - 1 or
-2\ :sup:`47`, which no homography inside the envelope produces.

One bit-serial divider serves the four groups (left u, left v, right u, right v)
in turn. For each group the unit forms h01 y (h11 y) once, then for each of the
three points the numerator and denominator, and divides \|num\| 2\ :sup:`46` by
den at one quotient bit a cycle, rounding down for a negative numerator. The fit
takes three more cycles. A group takes 158 cycles, and the coefficients of both
cameras are valid 634 cycles after the request. They change only between a
request and its answer.

Residual array
==============

The residual array takes both rectified streams from the pixel registers of the
remaps, together with the output row of the burst and the frame's H. It writes
the left and right rows into the residual store and runs the passes of left row
r during the burst of output row r+2 for 2 <= r <= H-3. Rows outside the image
are not searched, and residuals come from rows 2 to H-3 only, and the first
frame after reset reads no slot that has not been written.

Lanes and costs
---------------

A row is cut into 47 strips of 16 pixels (strip s covers columns 16s to
16s+15). In pass p, lane (k, d) with row offset k = -2 to 2 and lane index
d = 0 to LANES-1 accumulates

.. math::

   C_{k,d}(s) = \sum_{x=16s}^{16s+15} \left| L_r(x) - R_{r+k}(x - p \cdot LANES - d) \right|

so it tests disparity p LANES + d at vertical offset k. A strip's cost fits in
12 bits, since 16 x 255 = 4,080.

The left pixel reaches the lanes through two register levels, one copy for
each eight disparity groups and then one copy a group, and each group drives
the subtractors of its five lanes. Each right stream passes one register and
then a delay line of LANES taps, so that group d sees R(x - p LANES - d).

A valid bit travels with each right delay line, and at the first pixel of a
strip each lane copies the bit at its tap. A lane whose first column 16s - p
LANES - d is negative sees a cleared bit, and its cost for the strip is 4,095,
which no real cost reaches. The bits left from the previous pass are cleared at
the start of each pass, and right pixels left of column 0 enter the delay line
as 0. Strip s is therefore searched at disparities 0 to 16s only, so strips 0 to
5 have a shorter search than 96 disparities.

Texture
-------

The texture of a strip is

.. math::

   T(s) = \sum_{x=16s}^{16s+14} \left| L_r(x+1) - L_r(x) \right|

over the 15 neighbour pairs inside the strip. The strip is textured when T is at
least TEXTURE_GATE (a 16-bit compare), and only textured strips give residuals.

Best match
----------

At each strip end the 5 x LANES costs enter a pipelined argmin tree of
four-to-one stages (240, 60, 15, 4 and 1 candidates at 48 lanes), with two
compare-select levels a stage. Candidates are ordered by disparity p LANES + d
and then by k from -2 to 2, and a later candidate wins only with a strictly
lower cost. Ties go to the lower disparity and then to the lower k,
and an earlier pass keeps a tie. Each candidate carries the costs of its two
vertical neighbours at the same disparity, c(k-1) and c(k+1), with 4,095 past
k = -2 and k = 2, and the sub-pixel fit needs no second read. A ring of 47
entries, which turns once a strip, keeps each strip's best of the earlier passes
and merges the new pass by the same rule.

Sub-pixel fit
-------------

After the last pass of the row, a strip gives a residual when it is textured,
its best k* lies in -1 to 1, and denom = c(k*-1) - 2 c(k*) + c(k*+1) > 0. The
residual is

.. math::

   e = k^* + \frac{c(k^*-1) - c(k^*+1)}{2\,denom}

in signed Q3.8 (12 bits). The fraction is
q = floor(128 \|c(k*-1) - c(k*+1)\| / denom) with the sign of
c(k*-1) - c(k*+1), which is the exact quotient truncated toward zero, and the
residual is 256 k* + q, from -384 to 384. The clamp of e to k* +- 0.5 holds q at
128 when \|c(k*-1) - c(k*+1)\| >= denom. Since the winner is not above its
neighbours, that cannot happen, but the clamp is built. A positive residual
means that the left row matches a right row below it. For example k* = 0,
c(-1) = 300, c(0) = 100 and c(1) = 200 give denom = 300 and
q = floor(12,800 / 300) = 42, and the residual is 42 / 256 (0x02A).

The texture is measured in each pass, and the flag of the last pass is used.

Pipeline and outputs
--------------------

With tau the pass time of a pixel:

================================================  ==================
Step                                              Cycle
================================================  ==================
store hands on L(tau) and R(tau - p LANES)        tau + 1
left copy per eight groups, right delay register  tau + 2
left copy per group, delay-line tap               tau + 3
difference, texture term                          tau + 4
strip sum (last pixel tau = 16s+15)               tau + 5
argmin stages 1 to 4                              tau + 6 to tau + 9
best of the strip merged with earlier passes      tau + 10
residual out (fit of 12 cycles)                   tau + 22
================================================  ==================

Residuals go to the normal-equation unit in strip order with their strip and row
r, at most one every 16 cycles. In the first cycle after the passes of left row
H-3 the array signals that the rows are done, one cycle after the last residual
of the frame. The normal equations then finish their sums and start the
solver. A frame start stops the passes and the fit, and an abandoned row sends
no more residuals.

Rotation and homographies
=========================

The rotation of a camera is Rot(roll, pitch, yaw) = Rz(roll) Rx(pitch) Ry(yaw),
right-handed with x to the right, y down and z forward. The homography of camera
c is H_c = K Rot(angles_c) K\ :sup:`-1` with K = [[f, 0, cx], [0, f, cy],
[0, 0, 1]]. Then the common vertical offset is removed. With v_c the v of H_c at
the image centre (cx, cy) and m = (v_left + v_right) / 2 - cy, row 1 of each H_c
becomes row 1 - m row 2. The entries are finally rounded to nearest into the
fixed formats of the row-coefficient unit. Sine and cosine are the polynomials
sin a = a - a\ :sup:`3`/6 and cos a = 1 - a\ :sup:`2`/2 + a\ :sup:`4`/24. Up to
0.05 rad their error stays below one FP32 unit in the last place, and inside the
envelope below 10\ :sup:`-13`.

The intrinsics FOCAL, CX and CY are unsigned Q12.4. The homographies use the
intrinsics of the last load. The normal equations use those of the configuration
in force. A change of FOCAL, CX or CY belongs in a load.

Normal equations
================

Jacobian
--------

For a residual at strip s of left row r, x' = 16s + 7.5 - cx and y' = r - cy.
The Jacobian row is the derivative of the right camera's rectified row of a
fixed scene point with respect to the right camera's estimated angles,

.. math::

   J = (J_{roll}, J_{pitch}, J_{yaw}) = \left(-x',\; f + \frac{y'^2}{f},\; -\frac{x' y'}{f}\right)

For small angles the source row moves by dv/droll = x', dv/dpitch =
-(f + y'\ :sup:`2`/f) and dv/dyaw = x' y' / f, and the rectified row of a fixed
scene point moves by the negative of that when the estimated angle grows. With
e the residual (positive when the match is below), e(angles + d) = e + J d, so
the right-hand side of the step is -Jt e.

The unit computes J in integers, with Q.4 meaning 4 fraction bits:

====  ==========================================  =============
Term  Definition                                  Format
====  ==========================================  =============
jr    CX - (256 s + 120), that is -x'             Q.4, 18 bits
y     16 r - CY, that is y'                       Q.4, 18 bits
q     sat24(rnd(y inv_focal, 8)), that is y' / f  Q.20, 24 bits
jp    sat24(FOCAL + rnd(y q, 20))                 Q.4, 24 bits
jy    sat24(rnd(jr q, 20)), that is -x' y' / f    Q.4, 24 bits
====  ==========================================  =============

Here rnd(v, n) = floor((v + 2\ :sup:`n-1`) / 2\ :sup:`n`) and sat24 clamps to
the signed 24-bit range. FOCAL, CX and CY are those of the frame's own
configuration, which the unit holds from the end of the rows until the sums are
complete, and inv_focal = round(2\ :sup:`28` / FOCAL) in Q0.24 (rounding half up,
saturating at 2\ :sup:`24` - 1, which FOCAL 0 to 16 give) comes from the solver,
which recomputes it over 30 cycles whenever that FOCAL changes. At reset it is 23,302 for 720.0.

Sums
----

For each residual the unit adds the six products jr jr, jr jp, jr jy, jp jp,
jp jy and jy jy (JtJ, Q.8) and the three products jr e, jp e and jy e (Jte,
Q.12) to 64-bit signed sums. The count of residuals is 16 bits and saturates at
65,535. Sums and count clear at the next frame's first residual. A frame start
discards the queued residuals of an abandoned frame, but those of a frame that
ended still run, and its sums, count, solve and report complete after the next
frame has started. That frame's first residual comes thousands of cycles after
its start, and an RTL assertion checks that it never meets the ended frame's
sums. Since \|J\| < 2\ :sup:`21` and a
frame has at most 47 x 476 = 22,372 residuals, the sums cannot overflow.

One 25 x 24 signed multiplier serves a residual in a fixed 17-step schedule. A
residual can come each 16 cycles. A four-entry queue absorbs a row's 47
residuals and holds at most three, and an RTL assertion checks that it does not
overflow. The sums are complete about 20 cycles after the last residual
has run its 17 steps, and the solver is then started.

Solver
======

Arithmetic
----------

The solver is a small microprogrammed FP32 machine with one adder (6 cycles),
one multiplier (4 cycles), one divider (53 cycles), integer and fixed-point
converters and a compare unit, and one instruction in flight at a time. Its
arithmetic is IEEE single with round to nearest even, with these rules:

* denormal operands read as zero and results below the normal range flush to
  zero, keeping their sign,
* a NaN result is always the quiet NaN 0x7FC00000, and x + (-x) = +0,
* overflow gives infinity, inf - inf, 0 x inf, 0/0 and inf/inf give NaN, and
  x/0 gives infinity,
* MIN(A, B) and MAX(A, B) return B when A is NaN, and a compare A < B is true
  when A is NaN, and
* the conversion to the fixed formats rounds to nearest even and saturates. For
  h00, h11 and h22 it converts the deviation from 1 and adds 2\ :sup:`30`
  afterwards, which keeps the precision of a small deviation.

Solve
-----

The solve starts when the sums of a frame are complete, if CALIB_ENABLE is 1,
no load is pending or waiting to apply, and the count is at least MIN_RESIDUALS.
With fewer residuals it reports LOW_COUNT at once and keeps the angles. A
frame's residuals, its solve and its report use the frame's own configuration,
the set applied at its start, also after the next frame has started. The steps,
in this order, are:

1. A_ij = JtJ_ij 2\ :sup:`-8` and B_i = -Jte_i 2\ :sup:`-12`, for roll, pitch
   and yaw in that order.
2. A_ii = A_ii + (A_ii + EPSILON) DAMPING for each i, which is
   JtJ + lambda (diag(JtJ) + epsilon I).
3. Gaussian elimination without pivoting, in the order roll, pitch, yaw, with
   each pivot compared with PIVOT_MIN before it is used:

   * INV1 = 1 / A_11, L21 = A_12 INV1, L31 = A_13 INV1,
   * A_22 -= L21 A_12, A_23 -= L21 A_13, A_33 -= L31 A_13,
     B_2 -= L21 B_1, B_3 -= L31 B_1,
   * INV2 = 1 / A_22, L32 = A_23 INV2, A_33 -= L32 A_23, B_3 -= L32 B_2,
   * X3 = B_3 / A_33, X2 = (B_2 - A_23 X3) INV2 and
     X1 = ((B_1 - A_12 X2) - A_13 X3) INV1.

   Each a - b c is a multiply and then a subtract, each rounded.
4. If a pivot was below PIVOT_MIN (or NaN), LOW_PIVOT is set. If any add,
   multiply or divide gave an infinite or NaN result, NOT_FINITE is set. Either
   ends the solve with the angles and homographies untouched.
5. Each X_i is clamped to +-\|MAX_STEP\| (STEP_CLAMPED).
6. The new right angles are the angles the frame was measured with (those in
   force during the frame) plus the step. Roll is clamped to +-0.0032, yaw to +-0.0064
   and pitch to the left pitch +-0.0027 (ANGLE_CLAMPED).
7. The new angles are written and both homographies are rebuilt into the
   build buffer. At the end of the solve both go to the next-frame buffer
   (section Loads, buffer and reports).

A solve and its rebuild take 2,848 cycles from the end of the rows, well within
the 20,000 that the blanking budget allows.

Build
-----

A build computes both homographies with the intrinsics of the last load. It
first forms M = (f r12_L / r22_L + f r12_R / r22_R) / 2, the common vertical
offset, where r_ij are the entries of each camera's rotation. It then builds
each camera's H = I + E with E = K (R - I) K\ :sup:`-1`, less M times row 2 in
row 1, working with deviations from 1 so that no large FP32 terms cancel. Each
entry is converted to its fixed format as soon as it is final. Against a
double-precision build the entries stay within 1.0 LSB (h00, h10), 1.4 LSB
(h02, h11, h20, h22), 2.0 LSB (h01), 3.3 LSB (h21) and 3.6 LSB (h12) of their
formats, over two sets of 200 random loads inside the envelope with a left
pitch within 0.0092 rad and the reset intrinsics (FOCAL 720.0, CX 375.5 and
CY 239.5). FP32 cannot reach 1 LSB for h21 and h12, whose values need more bits
than a 24-bit mantissa holds. Beyond that, with a left pitch up to 0.05 rad (where h21
needs 27 bits) or a small focal length with a large principal point, an entry
stays within a few FP32 units in the last place of its value.

Loads, buffer and reports
-------------------------

A load captures the factory extrinsics and intrinsics when its configuration
arrives (a later load replaces one that has not started) and starts when the
solver is idle. It sets all six angles from the extrinsics, clamps them to the
envelope (ENVELOPE when any clamp acts, and a NaN angle becomes the lower
bound), and builds both homographies. A denormal extrinsic is kept as written.
From the load's arrival to the core being ready after a reset takes 2,277
cycles.

Each job (a load or a solve) writes its new angles into the register file and
builds both homographies into a build buffer. At the end of the job, after the
build, the new angles and both homographies are copied together into the
next-frame buffer, where they replace any result that still waits. A waiting
result applies at the next frame start, or at once if no frame has started
since the core reset, which is how the first build makes the core ready. Since
the buffer holds only the newest finished result, a result finished before a
frame start applies to that frame.

A result that does not apply at the first frame start after its frame ended
reports DEFERRED. That is the case when a frame start comes between the end of
the tail and the end of the solve, the cycle in which the solve starts
included. Such a result applies at the next frame start, unless a newer result
has been finished by then. The newer result then applies in its place, and the
deferred one never applies. A newer solve result comes from a later frame,
measured with the same angles in force as the deferred one or with newer ones,
and it therefore supersedes the deferred one.

For example, at the minimum blanking the solve of frame 1 ends after frame 2
has started, and its result is DEFERRED. With ample blanking after frame 2,
frame 2's result is finished before frame 3 starts and applies there without
DEFERRED, and frame 1's result never applies. If frame 3 instead starts during
frame 2's solve or build, frame 3 runs on frame 1's result, and frame 2's
result (DEFERRED) applies at the start of frame 4 unless frame 3's result is
finished by then.

A load always wins over a solve, because a frame's residuals were measured with
the old homographies. The solve of a frame in which a load arrives before the
frame's sums are complete is skipped. A load that arrives during a solve starts
after it. The load's start discards a solve result that still waits, and the
load's own result applies at the next frame start after its build. The solve
has reported by then, so its report can carry APPLIED for homographies that
never apply.

The solver reports once a frame: at the end of a solve (after the build when the
step is accepted), at once for LOW_COUNT, or after the end of the tail when no
solve runs (CALIB_ENABLE at 0, or the solve skipped). APPLIED therefore always
means that both homographies were built. A frame abandoned before its end gives
no report. The reported angles are the right angles in force at the report. The
interface document lists the status bits of a report.

Envelope of rectifying rotations
================================

The window holds input rows y-4 to y+4 for output row y. A source row v from
y-4 up to y+4 is fetched without a clamp (for v between y+3 and y+4 the fetch
takes rows y+3 and y+4), and a v outside that range is clamped and counted as a
reach clamp. After the common offset removal, the source row of a pixel at
(x', y') from the centre moves by about

.. math::

   v - y \approx x' \sin(roll) + \frac{x' y'}{f}\,yaw
          - (pitch_c - \overline{pitch})\left(f + \frac{y'^2}{f}\right)
          - \overline{pitch}\,\frac{y'^2}{f}

where the mean pitch of the two cameras is the part that the offset removal
takes out at the centre. At the corner of the image (\|x'\| = 375.5,
\|y'\| = 239.5) with f = 720 and no mean pitch, the envelope gives

===============================  =====================================  ====
Term                             At the corner                          Rows
===============================  =====================================  ====
roll                             375.5 sin(0.0032)                      1.20
yaw                              375.5 x 239.5 / 720 x 0.0064           0.80
pitch difference, half a camera  0.00135 (720 + 239.5\ :sup:`2` / 720)  1.08
===============================  =====================================  ====

The first-order sum is 3.08 rows. The exact homographies, with both cameras at
every corner of the envelope, give at most 3.22 rows, and the row coefficients
add under 0.0001 row in v. The envelope stays clear of the 4-row reach by
0.78 row.

The envelope applies to the angles of both cameras. Roll is limited to +-0.0032
rad and yaw to +-0.0064 rad, and the right pitch to the left pitch +-0.0027 rad.
The mean pitch is not part of the envelope. Its term y'\ :sup:`2`/f adds 0.8 row
at 0.01 rad, and the exact homographies, with the other angles at a corner of
the envelope, keep all source rows inside the reach for a left pitch up to
0.0092 rad in magnitude. The left pitch is clamped only to +-0.05 rad, the range
of the sine and cosine polynomials, and a larger pitch gives reach clamps at the
top and bottom rows, which REACH_CLAMPS_LEFT and REACH_CLAMPS_RIGHT count.

Number formats and error budget
===============================

===========================  ========================  ===================================
Quantity                     Format                    Note
===========================  ========================  ===================================
pixel                        unsigned 8 bits           luma
coordinate, step, increment  signed Q12.36, 48 bits    per row and camera
blend fraction               unsigned 6 bits           top fraction bits of the coordinate
h00, h01, h10, h11, h22      signed, 30 fraction bits  32-bit words
h02, h12                     signed, 20 fraction bits  32-bit words
h20, h21                     signed, 40 fraction bits  32-bit words
strip cost                   unsigned 12 bits          4,095 marks an unsearched lane
residual                     signed Q3.8, 12 bits      rows, -384 to 384
intrinsics                   unsigned Q12.4            pixels
Jacobian entries             signed Q.4, 24 bits       y'/f in Q.20, 1/f in Q0.24
JtJ sums                     signed 64 bits, Q.8
Jte sums                     signed 64 bits, Q.12
residual count               unsigned 16 bits          saturating
angles, solver settings      FP32                      radians
===========================  ========================  ===================================

The coordinate error is dominated by the second-order fit. Over the 27 corners
and midpoints of the envelope, for all rows and columns, the coordinate walk
stays within 0.0041 pixel in u and 0.000025 pixel in v of the exact homography,
whether that is evaluated from the fixed-point entries or in floating point. At
0.5 degree of yaw, outside the envelope, the u error is 0.0076 pixel. The walk
itself reproduces u0 + x du0 + x (x-1)/2 ddu with no error, and the truncated
step increment costs at most 751 x 750 / 2 x 2\ :sup:`-36` = 4 x 10\ :sup:`-6`
pixel at the end of a row. The blend then uses only the top 6 fraction bits, a
position step of 1/64 pixel, and rounds its result to the nearest integer. The
residual carries 8 fraction bits (1/256 row). A closed loop of the solver on
exact residuals, quantized like the residual output, brings a right-camera error
of 2.4 x 10\ :sup:`-3` rad down to 3.1 x 10\ :sup:`-5` rad in 12 frames, where
the yaw term falls below the residual's LSB.

Configuration
=============

Register writes from the host go to staging registers in the ``HCLK`` domain,
and none of them reaches the core until the host writes CTRL.COMMIT = 1. The
whole staged set is then copied into a payload register, which crosses into
``clk_core`` under a four-phase request and acknowledge handshake with
two-flop synchronizers both ways. CTRL.LOAD written with COMMIT marks the copy
as a load, and LOAD without COMMIT does nothing. CALIB_ENABLE in the same write
is staged first and belongs to the commit.

When the bus side is idle, the copy starts one ``HCLK`` cycle after the COMMIT
write. The snapshot is the staged set as it stands after that write, and a
write in the next transfer is not part of it. The payload does not change while
the request is high (an RTL assertion checks it). The core captures the payload
when it sees the request and acknowledges. It commits the captured set when it
sees the request fall, and only if the bus side is still out of reset at that
moment. A copy cut short by ``HRESETn`` is thus dropped. STATUS.COPY_BUSY is set
from the COMMIT write until the acknowledge has been seen low again.

A COMMIT written while a copy is in flight is held and sent when the copy ends.
There is one pending commit, and the LOAD flags of merged commits are ORed. Its
snapshot is taken when it is sent, and staging writes up to that cycle are part
of it. Software that needs an exact set waits for COPY_BUSY to fall before it
stages the next one.

The committed set applies as one whole set at the next accepted frame start. It
is put in force at the edge that ends the frame's acceptance cycle, the edge at
which H is latched from its FRAME_ROWS (section Frame acceptance). A set
committed before the acceptance cycle applies to that frame, and one committed
in the acceptance cycle or later waits for the next accepted frame. Until the
first frame start after a core reset it applies one cycle after its commit. A
load also hands the factory extrinsics and the intrinsics to the solver at once,
which sets the angles and builds both homographies (see the section Loads,
buffer and reports). A commit without LOAD leaves the angles alone.

From its reset until a load has been committed, the core asks for a load through
a synchronized level. While it asks and the bus side is idle with no commit
waiting, the bus side sends its payload again, marked as a load. The payload
holds the last set sent. After a core reset the core receives the last
committed configuration, or the register reset values if ``HRESETn`` came in
between, and one load, no more, follows each core reset. A commit written while
the core is in reset is held until the core is seen out of reset and is then
sent as that load. The core accepts no frame until the load has arrived and its
build has finished (STATUS.CORE_READY).

Status goes back once a frame, at the solver's report, through a second
handshake into status copies in the ``HCLK`` domain, which are all the host
reads. A report that comes while the previous one is still crossing is skipped,
which can happen only while ``HRESETn`` holds the bus side.

Measured at 104 and 60 MHz from the ``HCLK`` edge that ends the COMMIT write's
data phase, the configuration handshake takes:

=================================================================================  ======================
Step                                                                               Time
=================================================================================  ======================
COMMIT write ends to request high                                                  1 HCLK cycle
request high to capture in the core                                                2 to 3 clk_core cycles
capture to request low                                                             3 to 4 HCLK cycles
request low to commit in the core                                                  3 to 4 clk_core cycles
commit to acknowledge low                                                          1 clk_core cycle
acknowledge low to COPY_BUSY low                                                   3 to 4 HCLK cycles
COMMIT write to the ``clk_core`` edge from which an accepted frame takes the set   112 to 202 ns
COMMIT write to COPY_BUSY low                                                      167 to 250 ns
=================================================================================  ======================

Clocks, resets and modes
========================

=============  ===============  ==========  ==========  ========================
Clock          Port             func        shift       Uncertainty (hold/setup)
=============  ===============  ==========  ==========  ========================
``clk_core``   ``clk_core``     9.615 ns    40 ns       0.05 / 0.3 ns
``HCLK``       ``HCLK``         16.666 ns   40 ns       0.05 / 0.5 ns
=============  ===============  ==========  ==========  ========================

The two clocks are asynchronous. Each signal that crosses between them is
either a level from a flop through a two-flop ``sre_sync``, or data held stable
while a synchronized request is high and captured by flops whose clock gates are
enabled from that request's synchronizer. The crossings are bounded in the
constraints by a maximum delay of one destination period with the clock latency
ignored, never by clock groups.

==========================================  ========  =============================
From                                        To        Scheme
==========================================  ========  =============================
config request (HCLK)                       clk_core  two-flop synchronizer
bus side out of reset (HCLK)                clk_core  two-flop synchronizer
report acknowledge (HCLK)                   clk_core  two-flop synchronizer
configuration payload and load flag (HCLK)  clk_core  held under the config request
config acknowledge (clk_core)               HCLK      two-flop synchronizer
load wanted (clk_core)                      HCLK      two-flop synchronizer
core out of reset (clk_core)                HCLK      two-flop synchronizer
core ready (clk_core)                       HCLK      two-flop synchronizer
frame-drop toggle (clk_core)                HCLK      two-flop synchronizer
report request (clk_core)                   HCLK      two-flop synchronizer
report: status and homographies (clk_core)  HCLK      held under the report request
==========================================  ========  =============================

No reset crosses. ``HRESETn`` reaches only ``HCLK`` flops and the core reset
only ``clk_core`` flops. The synchronizers are reset in their own domain, the
acknowledge synchronizers to 1 and the others to 0. After a reset the sending
side therefore waits to see the other side's acknowledge low.

``rst_core_n`` is asserted asynchronously and released through
``sre_reset_sync`` in ``clk_core``. ``HRESETn`` is used directly in the
``HCLK`` domain with no release synchronizer, because AHB-Lite releases it
synchronously to ``HCLK``, and its recovery and removal are timed as a
synchronous input.

Each reset acts on its own domain only, and the other side learns of it through
the synchronizers above. A copy whose request is still high when ``HRESETn``
falls is dropped. A copy whose request had already fallen is committed, unless
``HRESETn`` falls within about four ``clk_core`` cycles of that fall, in which
case it may be dropped. Either way the core holds one whole set. What each reset
does alone, and its minimum length, are given in the integration notes, and the
outcome at the ports in the interface document.

The modes are ``func`` and ``shift`` (scan shift at 25 MHz, with ``scan_en``
and ``test_mode`` at 1). In ``func`` both pins are held at 0. Scan has eight
chains. Chains 0 to 6 hold the ``clk_core`` flops and chain 7 the ``HCLK``
flops, so no chain crosses a clock domain and no lockup latch is needed. Clock
gates are ``sky130_fd_sc_hd__sdlclkp_4`` cells with ``scan_en`` on their test
enable, and ``test_mode`` bypasses the reset synchronizer. Chains are stitched
in the layout, and ``scan_out`` is tied low in the RTL. A chain ends on the
register nearest its end that is neither a synchronizer's first stage nor behind
a clock gate, since the last register drives ``scan_out`` and a gated one in the
far lanes is clocked too late for the port skew bound. Synthesis of commit
4773b7f has 26,640 ``clk_core`` flops and 1,754 ``HCLK`` flops, so chains 0 to 6
hold about 3,806 flops each and chain 7 is shorter. One load of the longest chain
takes 3,806 x 40 ns = 152 us.

Clock gates sit on register groups that are idle most of the time: the delay
lines and lanes outside the passes, the best-candidate ring, the row-coefficient
datapath, the remap's row constants, the solver's register file, the sums, and
the payload, snapshot and report registers of the crossings. Each gate drives at
most about 20 flops, the most a ``sdlclkp_4`` drives within the 0.40 ns clock
slew limit, so wide enables use one cloned gate per group of 16 flops in the RTL.
Placement then copies each gate again for every compact group of at most 8 of its
registers within 80 um, which keeps the register clock pins under 150 ps at the
typical corner. Control state stays on the free clock.

Floorplan
=========

The die is a 1.6:1 rectangle whose core holds the cells and the macros at 56 %
utilization. The eleven macros of 683.1 x 416.54 um take 0.2845 mm\ :sup:`2`
each, 3.13 mm\ :sup:`2` in all. At RTL freeze (commit ae0d486) synthesis gives
94,569 cells and 4.184 mm\ :sup:`2` of cells and macros, so the core needs
7.472 mm\ :sup:`2`. The frozen outline is a core of 7,534 sites by 793 rows,
3,465.64 x 2,156.96 um (7.475 mm\ :sup:`2`, 55.97 % at freeze), inside a die of
3,485.88 x 2,178.72 um (7,594,756 um\ :sup:`2`, 1.600:1), with the core 10.12 um
inside it east and west and 10.88 um north and south.

Data flows from west to east. The west band holds the two window quads, the left
camera to the north and the right camera to the south. In each quad the four
macros are mirrored (R0 in the south-west, MY in the south-east, MX in the
north-west and R180 in the north-east) so that their top and right edges, which
carry ``dout1``, ``addr1[6:0]``, ``clk1`` and ``csb1``, face a central
cross-shaped channel about 100 um wide, where that camera's remap and read-data
registers sit. The bottom and left edges, with the write port and
``addr1[8:7]``, face outward. All macros keep the R0 family of orientations,
and their met4 rings stays upright and is crossed by the met5 straps.

With the cross and channels of about 40 um along the core edges, the west band
is 2 x 683.1 + 100 = 1,466 um wide, and each quad is 2 x 416.54 + 101.5 = 935 um
tall. The two quads and the edge channels leave about 207 um between the quads for the
ISP input registers and both write packers, and the write data to the macros is
pipelined up to a pin register at each macro. The ISP pins sit on the west edge
between the quads.

The residual store stands in a middle column 60 um east of the west band. Its
upper two macros (MX above R0) face each other across a 122 um read channel,
and the third sits below a second channel of 122 um that crosses the column at
mid-height, near the die centre. Below the third macro the south logic (row
coefficients, normal equations, solver, AHB slave and crossings) spans the
column and the south part of the east band, next to the south pins. The lane
array, delay lines and argmin tree fill the east band, about 1.07 mm wide, with
the output registers and ``rect_*`` pins on the east edge around mid-height.
Each macro's pin edge sits 1 um past a line of the router's 6.9 um
global-routing grid, which keeps the pins within the router's reach.

Met1 to met3 and most of met4 are blocked over the macros. Signals cross them
only on met5, and vertical met4 straps and trunks run in the channels. Channels
narrower than 60 um (the edge channels) get soft placement blockages. Rows are
cut a few micrometres short of the macros and carry taps every 14 um.

The SRAM Liberty limits the slew at the address, chip-select and write-mask pins
to 0.04 ns, which no kit cell meets at the slow corner over a real wire. Each of
these pins gets a strong driver within a few micrometres, and pins that still
miss are listed with their figure as macro-pin exceptions in the sign-off
configuration.

Pins
----

=====================  ======  ======
Interface              Side    Pins
=====================  ======  ======
ISP input              west    19
rectified output       east    19
AHB-Lite and ``irq``   south   94
clocks, resets, test   south   22
=====================  ======  ======

Clock tree
==========

``clk_core`` enters on the south edge at the foot of the 60 um channel between
the west band and the store column (x = 1,546.75 um). Its sinks are the clock
gates, the free registers and the SRAM clock pins, 12,564 in all (layout 47),
over the whole core. The far ones sit up to 3,680 um (Manhattan) from the pin
in the north-east of the east band and 3,500 to 3,550 um in the north-west
corner of the west band, and
the pin cannot move closer to one corner without moving away from the other.

Every sink is reached through the same levels, and each level both covers
distance and fans out. All copies of one level stand at their parent's point and
load its net only with their inputs (5 to 10 fF each), so a level fans out without a
level of its own:

=====  ==========================================  ==========================================
Level  Cell and place                              Drives
=====  ==========================================  ==========================================
pin    the surrounding block's driver              the pin buffers, 480 um up the channel
P      a pair of a ``clkinv_2`` and a              the region's root point: for the south
       ``clkinv_16``: one for the south region,    the pin buffers' own place, for the west
       two for the west and two for the east       and east 250 um to either side of the
       (copies on the pin's net)                   channel in the mid-height channel
D1     pairs of a ``clkinv_4`` and a               one part of the region (at most 1,200 um,
       ``clkinv_16``, copies at the root point     half perimeter), at most 700 to 780 um
                                                   of wire away
D2     such pairs, copies at the part's point      one part of it (600 um), at most 780 to
                                                   820 um away
M      ``clkbuf_16`` copies at that part's point   up to 6 last-level buffers within 450 um
L      ``clkbuf_16`` at a group's median           up to 16 gates, registers or SRAM clock
                                                   pins within 120 um
G      ``sdlclkp_4``                               up to 8 registers within 80 um
=====  ==========================================  ==========================================

The south region is everything below the store column's lowest macro. Fed
through the mid-height channel, its branches went round that macro at twice
their planned length. A part's point is the median of its last-level buffers,
moved back to the level's reach along the way that a trunk can take (across on
met5, up and down on met4 only where no macro stands), then onto the nearest
lane of the power grid and off the macros. Gated registers see ten cells from
the pin (the two inverters of each of P, D1 and D2, then M, L, G and the
register) and free registers nine, so they are clocked about one gate delay
(0.45 ns at ss) earlier, which the timing repair sees like any other skew.

The P, D1 and D2 stages each drive one trunk wire of up to about 1,100 um to the
next level's copies, 250 to 300 fF with their inputs. A ``clkbuf_16``'s rising
output slew grows by 1.44 ns for each pF at ss (Liberty), so such a stage reaches
0.40 ns at about 250 fF. A ``clkinv_16``'s grows by 0.93 ns/pF: the buffer's output
stage is the weaker. Each copy of these three levels is therefore a pair of a small
inverter and a ``clkinv_16``, which drives 280 fF within 0.28 ns (rising) and
0.30 ns (falling) in 0.54 to 0.61 ns, where a ``clkbuf_16`` gives 0.44 ns in 0.55 to
0.65 ns. The pin buffers' pairs start with a ``clkinv_2``, since their inputs load
the pin's net, which costs them about 0.2 ns more; the others start with a
``clkinv_4``. The two inverters of a pair abut in
one row, on the free span nearest the level's point, and are locked there before
legalisation, so that the inner net stays a pin access. The M level and the
last-level buffers drive at most about 200 fF and keep the ``clkbuf_16``.

The insertion delay of ``clk_core`` may be at most 4.0 ns at the slow corner
with the aging derate, to balance with the ISP and the disparity engine. On the
final layout of layout 47 (sign-off run 15), with parasitics extracted as
sign-off extracts them, the slowest register (in the north-east of the east band)
sees these stages, each with its output net:

========================  ==========  ============  ==============  ==========
Stage                     Wire (um)   Load (fF)     Input slew      Delay (ns)
========================  ==========  ============  ==============  ==========
pin to the pin buffers    529         132           n/a             0.29
P (pair)                  1,012       298           0.36            0.80
D1 (pair)                 988         252           0.32            0.62
D2 (pair)                 947         237           0.27            0.54
M                         652         192           0.26            0.55
L                         189         82            0.31            0.46
G                         102         29            0.15            0.47
**insertion**                                                       **3.72**
========================  ==========  ============  ==============  ==========

Over the whole tree the final layout reads 2.215 to 3.719 ns at ss, and the worst
clock-path slew is 0.361 ns, at the input of a port register's leaf that the ECO
put on an M-level net.

Third plan: the last level at the trunk's end
---------------------------------------------

The second plan spends two levels on the last 700 um to a far register: the M
level carries its part's branch 477 um to the group medians, and the L level
(0.50 ns) fans out to the group. In the third plan the last-level buffers stand
at the end point of the last trunk level, one for each group of at most 16
gates, free registers or SRAM clock pins within 250 um, and each drives its
group over a net on normal rules. The M level goes, so gated registers see six
cells from the pin (P, D1, D2, L, G and the register) and free registers five.

The fan-out that the M level gave must now come from the trunk levels. The
12,520 loads of the last level make about 780 groups, and with six pin buffers
each trunk level fans out about five ways, against about four in the second
plan. Parts are therefore cut by count as well as by span: a D1 part holds at
most 480 loads and a D2 part at most 96, and a part is cut where the pieces
come out nearest the count. D2 parts span at most 500 um (half perimeter) and
the trunk levels reach 750 um. The pin buffers are two for the south, one for
the west and three for the east, so that no pin buffer drives more than about
six D1 copies.

The estimate below starts from the stages that sign-off's extraction gives the
latest register of layout 34 (a lane register of group 17 in the north-east,
4.066 ns), and replaces the M and L stages by one stage that drives 16 loads
(about 37 fF) over up to 700 um of normal wire (about 0.2 fF/um). The gate then
sees a slower edge (0.37 ns in place of 0.16 ns), which costs it about 0.1 ns:

===========================  ================  ================
Stage                        Second plan (ns)  Third plan (ns)
===========================  ================  ================
pin to the pin buffers       0.28              0.28
P, with its wire             0.70              0.70
D1                           0.72              0.72
D2                           0.71              0.71
M                            0.73              none
L                            0.50              0.72
G                            0.42              0.52
**insertion**                **4.07**          **3.65**
===========================  ================  ================

This leaves 0.35 ns of the cap. Against it stand the extra copies on each trunk
net (about 11 fF, or 0.015 ns of slew a stage) and the slew at the end of the
longest leaf nets, about 0.37 ns. The plan is judged on the clock tree and the
global route with the project's clock report. There the second plan (the
tree of layouts 32 to 34) measured 3.62 ns and 10 pins over 0.35 ns, 0.45 ns
and about 15 % in slew below what sign-off's extraction later read. The third
plan goes on to detailed routing only if the global route gives at most
3.35 ns (3.80 ns at sign-off) and no pin over 0.35 ns. ``make groute-check``
and ``make trial-third-plan`` give these figures for the flow's tree and for
the third plan, from the placed database.

On the global route the third plan gave 1.89 to 3.43 ns, 0.19 ns below the
second plan's 3.62 ns, but 150 pins over 0.35 ns (13 over 0.40 ns) against the
second plan's 10, most of them at the inputs of D1 copies (79) and D2 copies
(36). The fan-out that the M level carried now loads the trunk nets. The cuts
gave 920 groups (not 780, since many hold fewer than 16 loads), 218 D2 parts
and 42 D1 parts, so the pin buffers' nets carry 5 to 12 D1 copies (12 on the
single west one) and the D1 nets 2 to 12 D2 copies, at the end of up to 750 um
of trunk. Shorter trunk stages need a fourth trunk level on the far branches,
which by the stage model of the review (item U1 in the design review) brings
the insertion back to about 3.95 ns. The third plan thus misses the slew limit
where it meets the cap, as the second did with ``clkbuf_16`` stages, and it was not taken to detailed
routing (run record "Third clock-tree plan").

Trunk nets are every net from the pin to the last buffer level, that is every
clock net that drives a clock buffer or inverter, the short inner net of each
pair among them. They take double width and double spacing
and keep to met4 and met5. The nets that the last level drives (to gates,
registers and SRAM clock pins) are leaf nets on normal rules. The trunk report
lists every trunk net of ``clk_core`` and ``HCLK``, and every segment of it with
its layer, width and length. It fails on a piece below met4 longer than 10 um
(a via stack down to a met1 pin and its jog), a net without the rule, or a net
without met4 and met5 that is longer than a pin access.

The port budgets count from the mean clock arrival at the registers, and the
registers on port paths must stay within 0.5 ns of it. After the tree is built,
each such register (or its gate) moves to the last-level net within 150 um
whose loads are nearest the mean. An ECO on the routed layout reads the
parasitics as sign-off extracts them, measures the arrivals midway between
early and late as sign-off does, and gives a register still more than 0.10 ns
from the mean a ``clkbuf_4`` or clock delay cell of its own on an M-level net
with a pin within 300 um. The distance counts to the net's nearest pin, where
the new leaf joins it, and not to its driver. The ECO follows the port paths
through any number of cells, each net once, and so finds the 52 registers that
sign-off counts (the tree stage's search stops at eight cells and finds 49). A
late register behind a clock gate moves with its gate: the gate's clock input
takes the new leaf, the estimate keeps the gate's own delay (about 0.4 ns), and
the gate may also join a trunk net one level above the M level, whose pins lie
0.3 to 0.4 ns earlier. The gate's other registers move with it. In sign-off
run 8 the last flop of scan chain 6, behind a lane gate in the far east lane
group and nine cells from ``scan_out[6]``, was 0.571 ns late; with the gate on
a ``clkbuf_4`` of its own the clocks check read 0.450 ns (layout 34, run record
"Gated port registers"). In sign-off run 7 the first flop of
a scan chain in the right window's bank 0 stayed 0.58 ns early, because the only
M-level nets near it had their drivers over 300 um away. The ECO sets the trunk
layer range again on the nets that it changes before its incremental route ends,
but the router still took five of them below met4 in layout 31 (run record
"ECO reach and hold repair"). The incremental route routes a touched trunk net
again as a whole, and a branch to a leaf between the met5 lanes of the power grid
has no met5 track at the trunk rule. The leaf of an early register therefore
stands on the lane row nearest it, within 70 um and off the macros, and its leaf
net (on normal rules) runs on to the register. A late register's leaf stays
beside it, because the longer leaf net costs time that the move must gain (layout
36). In layout 37 this left three touched trunk nets below met4, against six in
layout 34 (run record "ECO leaves on the trunk lanes").

The ECO's detailed routes also reroute nets that it did not touch: the detailed route
after its incremental global route takes parts of the wires off the nets that the
global route moved round the ECO's overflow, and routes them again. In layout 45 this
lengthened five level nets at the east root point by 64 to 329 um each
(clock_east_8_net from 997 to 1,326 um), and the worst clock-path slew went from
0.426 ns after the route stage to 0.515 ns. The ECO therefore holds
the clock trees' routed wires (``flow/trunk_hold.tcl``): it copies the wires and
route guides of every trunk net and of the clock roots before its edits, and after
each of its detailed routes (the ECO's own, the timing repair's and the antenna
repair's) a held net whose pins and cells have not moved and whose wire has grown by
more than 3% and 10 um gets its copies back. The route then runs again with those
nets routed first, so that the nets routed into their place give way, for up to four
rounds. In layout 47, 14 of the 563 held nets are still longer than that bound after
the ECO, by 685 um in all, the longest ``clock_east_9_3_net`` (891 um against 789 um).
Nets whose pins the ECO changes, the M-level nets that take new leaves, are routed
again whole and are not held. A net takes a new leaf only while its slew, estimated
from its worst load pin on the routed wires and 1.5 ns/pF for each new leaf's branch
(0.25 fF/um) and input, stays within 0.37 ns at ss.

The three touched nets fail for another cause as well: the ECO's delay cells have
0.213 um2 of gate at their input, so a met4 branch of about 53 um to one of them
breaks the antenna ratio of 400, and the router takes such a branch to met1 to met3.
A diode beside each such input lifts the limit about sevenfold. The layout flow ends
with a trunk mend after the last route (``flow/trunks.tcl``): each failing trunk net
gets those diodes and is routed again first, on two router seeds, then the nets left
together, and a try is kept only if fewer nets fail on a clean route, the insertion
at ss, the worst hold and the worst setup, extracted again, stay within 3, 2 and 5 ps
of the figures from before the mend, and no slack is negative. On layout 47 it keeps
no try and leaves 5 of 614 nets below met4, all of them M-level nets to which the ECO
gave port registers' delay-cell leaves. Routed again together, three or four still
fail, and the worst hold by the mend's own extraction falls from 0.013 ns to -0.006
and -0.009 ns on the two seeds. Mending all failing nets in
rounds without that check moved trunk nets on the way to the latest registers and
raised the insertion by 0.08 ns (layout 40, run record "Trunk mend").

Hold repair pads only the paths that miss the 0.02 ns hold margin. Padding that
also kept slack in hand at paths that met the margin gave 6,929 hold buffers in
sign-off run 7 (2.02% of the cell area), of which 3,355 came after global
routing, where only 13 paths missed the margin. The margin holds on the router's
own extraction, and after the last route a hold ECO stage puts a buffer before each
data pin left under 0.01 ns at ff by sign-off's extraction, where setup keeps
0.3 ns.

A script on the final layout reads, on the same extraction as sign-off, the slew
at every pin of both clock trees (buffer inputs and outputs, clock gate inputs
and outputs, register and SRAM clock pins, and the ECO's cells) at each corner
and mode. ``make signoff`` fails on any of them over 0.40 ns at the slow corner,
on a register clock pin over 0.15 ns at the typical corner, and on a ``clk_core``
insertion over 4.0 ns at ss with the aging derate.

``HCLK`` clocks only the AHB slave and its side of the crossings in the south
logic, and gets a small tree of its own there.

Power grid
==========

The grid has met1 followpins, met4 vertical straps 1.6 um wide at a 27.14 um
pitch over the cell areas, and met5 horizontal straps 1.6 um wide. The met5
straps of the two rails alternate every 13.6 um, which leaves 12 um between
neighbours. Each macro's met4 ring is joined from the met5 straps above it.

A double-width trunk (3.2 um) with double spacing (3.2 um on each side) needs
9.6 um of met5, but a 12 um gap lies across two rows of the router's 6.9 um
global-routing grid. Where the global router was left with overflow, it gave up
the trunk rule on the nets that crossed it and took them down to met1 to met3
(33 nets in the layout of sign-off run 6). So every fifth pair of met5 straps is
left out, which gives a lane 39 um wide every 136 um across the die (the first
at 31.3 um above the core's bottom edge), and no met5 strap crosses the die in
the band of the store column's mid-height channel, where the tree's root points
and first level fan out. Trunk buffers and last-level buffers stand on the lane
rows, so that a trunk's horizontal legs run in a lane and its vertical legs on
met4. The global router's capacity adjustments were lowered as well (0.3, 0.2,
0.1, 0.05 and 0 on met1 to met5), which left no trunk without its rule. The
grid keeps about four fifths of its met5 straps, and sign-off judges its IR
drop again.

The static IR drop may be at most 3 % of 1.60 V (48 mV) per rail at the slow
corner, with 6 mW for each active SRAM. It is judged with the supply applied
where the chip feeds the block, at both ends of each met5 strap that reaches the
core's west or east edge.

Grade views
===========

The automotive grade tightens the kit's views and does not loosen them. A script
derives the views from the installed kit into the build folder and writes a
diff report that lists each changed value as old and new.

* The Liberty views of the cells at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95, and the SRAM's typical view, cap each ``max_transition`` at
  0.75 ns.
* Aging is a late cell-delay derate of 1.06 on top of the 5 % OCV, so cells are
  derated 1.113 late and 0.95 early, and nets 1.05 and 0.95. The SRAMs, which
  have a typical view only, are derated 1.166 late (1.10 x 1.06) and 0.90 early.
  Because a late derate also reaches the capture clock in a hold check, the
  aging tightens hold as the grade asks. We apply it as a derate and not in the
  tables, because scaled tables would also slow the early data paths and hide
  hold misses.
* The constraints cap the slew at 0.75 ns on data nets and 0.40 ns on clock
  paths.

Apart from the grade views, the layout uses two run-time copies of the SRAM
views. Its Liberty drops the 0.04 ns pin slew limit, which the macro-pin
exceptions cover instead, and its LEF adds the gate area of the macro's inputs
for the antenna checks. Sign-off timing reads the grade Liberty.

Timing is closed at ss, 1.60 V, 100 C for setup and at ss and ff for hold. The
SRAM figures rest on the typical view alone and are estimates.
