=============================
Sydney-SRE integration notes
=============================

Sydney-SRE is delivered as one hardened block, ``sydney_sre``, for sky130hd. It
sits between the ISP, which feeds it on the west edge, and the disparity engine,
which it feeds on the east edge, and the host reaches it over AHB-Lite on the
south edge. These notes say what the chip around it must provide. The ports and
registers themselves are specified in the interface document.

Port budgets
============

Budgets are the external delays at the block's pins, given against the mean
arrival of the clock at the block's registers, because the ISP and the
disparity engine are balanced to the block's clock insertion delay, whose cap
the specification gives (section Clock tree). All minimum delays are 0.

===================================  =====  ============  ===============  ==============
Ports                                Side   Clock         func in / out    shift in / out
===================================  =====  ============  ===============  ==============
``isp_*``                            west   ``clk_core``  4.3 ns / \-      10 ns / \-
``rect_*``                           east   ``clk_core``  \- / 3.8 ns      \- / 10 ns
``ahb_*`` inputs, ``HRESETn``        south  ``HCLK``      8.3 ns / \-      10 ns / \-
``ahb_*`` outputs, ``irq``           south  ``HCLK``      \- / 8.3 ns      \- / 10 ns
``scan_in[6:0]``, ``scan_out[6:0]``  south  ``clk_core``  2.0 ns / 2.0 ns  10 ns / 10 ns
``scan_in[7]``, ``scan_out[7]``      south  ``HCLK``      2.0 ns / 2.0 ns  10 ns / 10 ns
===================================  =====  ============  ===============  ==============

In ``func`` the scan ports carry no data and keep a loose budget only so that
no port is untimed once the chains are stitched. ``rst_core_n`` is
asynchronous, with its path to the reset synchronizer bounded to one
``clk_core`` period. ``scan_en`` and ``test_mode`` are static. Each input is
assumed to be driven by a ``sky130_fd_sc_hd__buf_4`` (the two clocks by a
``sky130_fd_sc_hd__clkbuf_8``), and each output drives 20 fF.

Every ``isp_*`` input goes straight into a register and every ``rect_*``
output comes straight from one, but the placer keeps these registers near the
logic that they feed or that feeds them, not at the pins. In the layout of
sign-off run 15 (layout 47) the pixel input registers stand 320 to 370 um from the
west edge, the frame and line sync registers 1.36 to 1.42 mm from it, and the
output registers 1.17 to 1.95 mm from the east edge, so the wire inside the block
takes part of each cycle. The port timing below gives what is left of each budget.

The figures in these notes are those of sign-off run 15 (commit 7eca0c5, layout
47).

Port timing of the layout
=========================

The tables give the port timing of the final layout at each corner, as the
router times it in function mode on parasitics extracted as sign-off extracts
them. Every time counts from the rising edge of the port's clock at its pin, so
it includes the block's clock insertion delay. For an output, the earliest and
latest times say when it may change after that edge. For an input, setup is how
long before the capturing edge the input must be valid and hold is how long
after the edge it must stay, and a negative setup means that the input may
arrive that long after the edge. The windows include the block's clock
uncertainty and the grade derates. Each row gives the worst bit of its bus.

The slack is the margin against the budget of the table above, which counts
from the mean clock arrival at the registers. Sign-off judges the budgets with
its own timer, which may take another register as the reference of that mean,
so its slack of each output is given beside the router's. The setup and hold of
``HRESETn`` are its recovery and removal at the registers that it resets. The
inputs that the slave never reads (``ahb_hburst``, ``ahb_hprot`` and
``ahb_htrans[0]``) and the constant outputs ``ahb_hreadyout`` and ``ahb_hresp``
have no timed path.

.. include:: interface_timing.rst
   :start-after: .. part timing
   :end-before: .. end timing

Output latency
==============

The block's latency is fixed in cycles of ``clk_core`` and does not depend on
the corner, the homographies or the gaps in the input rows. Output row y is
paced by the ``isp_lsync`` of input row y+5. If that line sync is high at the
port in cycle t, the first pixel of row y is on ``rect_*`` in cycle t+33 with
``rect_lsync`` (and ``rect_fsync`` for row 0), and pixel x of the row follows in
cycle t+33+x, so ``rect_valid`` is high from cycle t+33 to t+784. The 33 cycles
are the port register, the 24 cycles of ``OUT_OFFSET`` to the burst start, one
cycle to the coordinate register, and 7 cycles from a pixel's coordinate to its
rectified value at ``rect_*``, which is the most that the disparity engine
allows. For example, the line sync of input row 5 in cycle 1,000 puts pixel 0
of output row 0 on the ports in cycle 1,033 and pixel 751 in cycle 1,784.

The last five rows have no input rows to pace them. The block's line timer
places them where the line syncs of rows H to H+4 would have placed them, one
line period apart, with the line period measured between the last two input
rows. The specification gives the cycle of each event (section Output rows).

Pin map
=======

Signal pins are listed by side, with their layer and their position along the
edge from the die's south-west corner. The supply pins are the horizontal met5
straps of the power grid, which the section Power describes.

.. include:: interface_timing.rst
   :start-after: .. part pins
   :end-before: .. end pins

Clocks
======

``clk_core`` runs at 104 MHz (9.615 ns) and ``HCLK`` at 60 MHz (16.666 ns).
They are asynchronous to each other, and the block needs no phase relation
between them. In scan shift both run at 25 MHz. The ``clk_core`` pin is on the
south edge at the foot of the channel between the window quads and the residual
store, and the chip's clock should reach it there.

Every signal between the two domains crosses through a two-flop synchronizer, or
is held stable under a synchronized request, and the constraints bound each
crossing by one period of the receiving clock with the clock latency left out.
The two trees are therefore not balanced against each other, and the chip may
insert the two clocks with any delay between them. ``HCLK`` clocks only the AHB
slave and its side of the crossings in the south logic, through a small tree of
its own.

The ISP and the disparity engine are balanced to the insertion delay of
``clk_core``, which may be at most 4.0 ns at ss with the aging derate
(specification, section Clock tree). The table gives the insertion of both
clocks at each corner from the layout's clock-tree reports, from the clock pin
to the register and SRAM clock pins, and the mean arrival at the registers that
sign-off measures, from which the port budgets count. Function and scan shift
use the same tree. The worst slew is taken over every pin of the tree.

.. include:: interface_timing.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

Line period and vertical blanking
=================================

The block keeps up with the sensor's standard timing (3,302 cycles a line and 45
lines of vertical blanking at 60 fps) with room to spare. Shorter test frames
and faster sensors must respect two limits, which the specification derives
(section Frame and line timing). In time at 104 MHz they are:

* a line period of at least 17.3 us at 48 lanes, and
* vertical blanking, from the line sync of the last row to the next frame sync,
  of at least 5 line periods plus 15.4 us. A frame sync before the end of the
  tail, 5 line periods plus 15.26 us (1,587 cycles) after that line sync at 48
  lanes, drops its frame. For the solver's result to apply at the very next
  frame, the blanking needs a further 192 us, and otherwise the result applies
  one frame later, unless a newer result is finished by then and applies in its
  place.

The block needs no line syncs during vertical blanking and ignores them. Rows
must arrive as whole rows of 752 pixels, unless a frame sync cuts the row
short, which abandons the frame. A frame sync that cuts a frame short also drops
the frame that it starts, so the ISP should finish each frame.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_core_n``
     - low over 4 rising edges of ``clk_core`` (38.5 ns)
     - Stops the pixel path at once, drops a frame in progress and a copy in
       flight, and clears the status copies. AHB keeps working. On release the
       last committed configuration is sent again as a load, and pixels are
       accepted from the next ``isp_fsync`` once the core is ready. The
       ``isp_*`` inputs at the first two rising edges of ``clk_core`` after the
       release, or three when it falls close to an edge, are ignored, and an
       ``isp_fsync`` there is not counted.
   * - ``HRESETn``
     - low over 3 rising edges of ``HCLK`` (50 ns)
     - Resets the registers, the status copies and the bus side of the
       crossings. The core keeps running on its last configuration, and a copy
       whose request is still high is dropped.

The lengths make sure that each domain sees the other's reset through its
synchronizers. With the two cycles of the core's reset synchronizer, the core
stays in reset for 57.7 ns, which covers three ``HCLK`` cycles, and the bus side
always sees it and withdraws a status copy that the reset cut short. A
``HRESETn`` over 3 edges keeps the bus side's ready flag low for more than
50 ns, while the core looks at that flag within 28.8 ns of the reset, so a copy
that the reset withdrew is not committed. Two edges would just do, and three
leave 21 ns of margin. A pulse shorter than one cycle can let a withdrawn copy
through, with reset values in place of the configuration.

The two resets may be asserted and released in any order. After power-up both
must be asserted. When the core leaves reset it receives the configuration last
committed, which after power-up or after ``HRESETn`` is the registers' reset
values, and the block rectifies with identity homographies before the host has
written anything. Note that ``HRESETn`` alone clears the staged and committed
set on the bus side, so the host must program and commit again before a later
core reset can bring its set back.

The resets are asynchronous and reach the registers without a clock, also the
registers behind closed clock gates; no reset opens a clock gate. A two-state
simulation of the block (or of its netlist) starts every signal at zero, and the
core reset synchronizer's output then shows no falling edge when ``rst_core_n``
is first asserted, so the registers behind closed gates keep zero instead of
their reset values. Such a simulation must hold both resets released for three
``clk_core`` cycles after time zero and then assert them, as the testbench does.
A four-state simulation and the silicon need no such step.

A typical start is:

1. Release ``HRESETn`` and ``rst_core_n``.
2. Write the factory extrinsics, the intrinsics and any solver settings.
3. Write CTRL with COMMIT, LOAD and CALIB_ENABLE set (0x7).
4. Wait for STATUS.COPY_BUSY to fall. The new homographies apply at the next
   frame start.

The homographies use the intrinsics of the last load, while the normal
equations use those of the last commit, so FOCAL, CX and CY should only change
in a commit with LOAD.

Extrinsic envelope
==================

The remap's window holds nine rows around the output row, and the rectifying
rotations must stay inside the envelope derived in the specification, section
Envelope of rectifying rotations. The envelope keeps every source row within the
window's reach of four rows (at most 3.22 rows, at the image corners with no
mean pitch):

===========================  ==========================================
Angle                        Envelope
===========================  ==========================================
roll, both cameras           within +-0.0032 rad
yaw, both cameras            within +-0.0064 rad
right pitch                  left pitch +-0.0027 rad
left pitch                   free of reach clamps up to +-0.0092 rad,
                             clamped at +-0.05 rad
===========================  ==========================================

The block clamps the factory extrinsics of a load to that envelope, reports
SOLVER_STATUS.ENVELOPE and STATUS.ENVELOPE until a load inside it, and raises
the ENVELOPE interrupt with each report meanwhile. The right angles that the
solver finds are clamped to the same envelope, and SOLVER_STATUS.ANGLE_CLAMPED
tells when that happened.

The envelope bounds the pitch difference of the cameras but not their mean
pitch. To keep all source rows inside the window, the factory left pitch should
stay within the clamp-free limit of 0.0092 rad. The block accepts a larger
pitch up to the range of its sine and cosine polynomials, which then shows up as
reach clamps at the top and bottom rows
(REACH_CLAMPS_LEFT and REACH_CLAMPS_RIGHT). A pair that needs more correction
than the envelope allows must be rectified by its factory calibration first.

Scan and test
=============

The block has eight scan chains, stitched in the layout. Chains 0 to 6 hold the
``clk_core`` flops and chain 7 the ``HCLK`` flops, so no chain crosses a clock
domain. In shift mode ``scan_en`` and ``test_mode`` are held at 1 and both
clocks run at 25 MHz (40 ns), and the tester drives the inputs 10 ns after the
clock edge and samples the outputs 10 ns before it. ``test_mode`` also
bypasses the core reset synchronizer, so ``rst_core_n`` controls the core flops
directly during test. In functional mode both pins must be held at 0.

``scan_out`` is tied low in the RTL and in RTL simulation, and is connected to
the chains only in the layout's netlist.

Power
=====

The figures are sign-off's for the final layout. Its activity comes from the
simulation of the sustained workload on the final netlist, and the power is
computed with extracted parasitics at the slow corner (1.60 V, 100 C) in
function mode. The block has one supply, ``VDD``, and its return ``VSS``. Glitch
power is left out, because the simulation has no cell delays.

The SRAM figures are estimates. The kit models the macro at the typical corner
only, and sign-off adds to that model's figure the 6 mW for each active macro
that the specification states (section Power grid). Apart from the SRAMs, most
of the power goes to the clock tree and the flops, so the real figure depends
mainly on how long the clock gates of the lanes stay closed in the chip's own
workload.

.. include:: interface_timing.rst
   :start-after: .. part power
   :end-before: .. end power

Static IR drop
--------------

The static drop may be at most 3% of 1.60 V (48 mV) on each rail at the slow
corner (specification, section Power grid). The block's supply pins are the
horizontal met5 straps of its grid, 1.6 um wide and 13.6 um apart with the two
rails alternating, which run the width of the core. Every fifth pair of straps
is left out, which leaves a lane 39 um wide every 136 um for the clock trunks,
and no strap crosses the store column's mid-height channel. Each macro's met4
ring is joined from the straps above it, and the met4 straps carry the current
down to the met1 rails of the cells.

met5 is the kit's top routing layer, so the chip's grid can join the straps only
on met5, where they end at the core's west and east edges, 10.12 um inside the
die. Both ends of every strap must be fed. Sign-off feeds each rail at just those
points (the straps' ends at the two core edges, listed in the sign-off
configuration), so its figures include the drop along the straps. A strap is about
62 ohm end to end (met5 at 0.0285 ohm a square, 1.6 um wide, 3.47 mm long), and fed
from one end only, the drop along the straps alone would be about four times that
with both ends fed, above the 48 mV limit. The drop of the chip's grid up to the
strap ends comes on top, and the chip must budget it.

.. include:: interface_timing.rst
   :start-after: .. part ir
   :end-before: .. end ir

Hand-off views
==============

``make handoff`` writes the views of the block into ``build/handoff`` from the
final layout. The abstract and the timing models are also committed under
``views/handoff``, and sign-off checks that the committed copies equal the built
ones.

==================================  ================================================  =========
File                                Contents                                          Kept
==================================  ================================================  =========
``sydney_sre.gds``                  layout, with the pin shapes also on the drawing   built
                                    layers
``sydney_sre.lef``                  abstract with the pins on their edges and         committed
                                    layers, the met5 supply pins and every layer
                                    blocked over the die
``sydney_sre_<corner>.lib``         timing model in function mode at                  committed
                                    ``ss_100C_1v60``, ``tt_025C_1v80`` and
                                    ``ff_n40C_1v95``
``sydney_sre.v``                    routed netlist                                    built
``sydney_sre_pg.v``                 routed netlist with supplies, without fill and    built
                                    decap cells
``sydney_sre_<corner>.spef``        parasitics of the final layout at the corner      built
``sydney_sre_<mode>_<corner>.sdc``  constraints of ``func`` or ``shift`` at the       built
                                    corner, with the port budgets as numbers
==================================  ================================================  =========

The setup and hold arcs of the models hold the grade views and the derates of
the constraints, but the clock-to-output arcs hold no derate. The chip must
therefore derate the block's instance like its own cells (1.113 late, 0.95
early), as ``make check-handoff`` does when it compares every arc of the three
models with flat timing of the final layout. The model's arc on ``rst_core_n``
stands for the bound of one ``clk_core`` period on that asynchronous input,
without the clock's latency, and is no setup time. The chip bounds that wire
with a maximum delay of its own.

The port budgets count from the clock's arrival at a reference register near
the mean, as in the block's constraints. The mean arrival of ``clk_core``
differs by a factor of almost three between ss_100C_1v60 and ff_n40C_1v95 (see
Clocks), so each corner has an SDC file of its own, whose comments name
the reference. Input paths then time as in the block's constraints. Output
paths read up to 0.12 ns tighter at ss_100C_1v60, because the credit for the
clock path that the launching register shares with the reference is lost.
