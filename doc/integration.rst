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

The ``isp_*`` inputs go straight into registers near the west pins, and the
``rect_*`` outputs come from registers near the east pins, which leaves nearly
the whole budget for the wire outside the block.

Clocks
======

``clk_core`` runs at 104 MHz (9.615 ns) and ``HCLK`` at 60 MHz (16.666 ns).
They are asynchronous to each other, and the block needs no phase relation
between them. In scan shift both run at 25 MHz. The ``clk_core`` pin is on the
south edge at the foot of the channel between the window quads and the residual
store, and the chip's clock should reach it there.

Line period and vertical blanking
=================================

The block keeps up with the sensor's standard timing (3,302 cycles a line and 45
lines of vertical blanking at 60 fps) with room to spare. Shorter test frames
and faster sensors must respect two limits, which the specification derives
(section Frame and line timing). In time at 104 MHz they are:

* a line period of at least 17.3 us at 48 lanes, and
* vertical blanking, from the line sync of the last row to the next frame sync,
  of at least 5 line periods plus 15.4 us. An earlier frame sync drops its
  frame. For the solver's result to apply at the very next frame, the blanking
  needs a further 192 us, and otherwise the result applies one frame later.

The block needs no line syncs during vertical blanking and ignores them. Rows
must arrive as whole rows of 752 pixels. A frame sync that cuts a frame short
also drops the frame that it starts, so the ISP should finish each frame.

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
       accepted from the next ``isp_fsync`` once the core is ready.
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
Envelope of rectifying rotations. The block clamps the factory extrinsics of a
load to that envelope, reports SOLVER_STATUS.ENVELOPE and STATUS.ENVELOPE
until a load inside it, and raises the ENVELOPE interrupt with each report
meanwhile. The right angles that the solver finds are clamped to the same
envelope, and SOLVER_STATUS.ANGLE_CLAMPED tells when that happened.

The envelope bounds the pitch difference of the cameras but not their mean
pitch. To keep all source rows inside the window, the factory left pitch should
stay within the clamp-free limit that the same section gives. The block accepts
a larger pitch, which then shows up as reach clamps at the top and bottom rows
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

Power figures are estimates until the activity of the sustained workload has
been run through the final layout with extracted parasitics. The figures below
come from the first synthesized netlist at the typical corner (1.80 V, 25 C),
with each net toggling in one cycle in ten and no wire capacitance, and the
SRAM figure rests on the kit's typical model, which is the only one it has.

==========================  ========
Part                        Estimate
==========================  ========
flops, clock pins and data  122 mW
clock gates and clock nets  21 mW
combinational logic         13 mW
SRAMs, 11 macros            63 mW
total                       219 mW
==========================  ========

Most of it is the internal power of the flops at 104 MHz, so the real figure
depends mainly on how long the clock gates of the lanes stay closed, which a
uniform toggle rate does not show.

The block's static IR drop is held to the limit in the specification (section
Power grid), measured from the block's own power pins. The drop of the chip's
grid up to those pins adds to it, and the chip must budget its share on top.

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
the mean, as in the block's constraints. ``clk_core`` reaches the registers
2.97 ns after its pin at ss_100C_1v60 on average and 1.08 ns after it at
ff_n40C_1v95, so each corner has an SDC file of its own, whose comments name
the reference. Input paths then time as in the block's constraints. Output
paths read up to 0.12 ns tighter at ss_100C_1v60, because the credit for the
clock path that the launching register shares with the reference is lost.
