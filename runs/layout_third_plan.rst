Third clock-tree plan
=====================

The second plan (specification, section Clock tree) misses the clock-path slew limit
and, by 0.07 ns, the insertion cap: layout 34 read 2.05 to 4.07 ns and 67 tree pins over
0.40 ns at ss. The third plan drops the M level. The last-level buffers stand at the
end point of the last trunk level and drive their groups of at most 16 loads directly,
so gated registers see six cells from the pin in place of seven. The plan was written
into the specification with its estimate (3.65 ns at the far register), reviewed
(items U1 to U8 of the design review), and tried from the placed database of the
release flow up to global route. It was not taken to detailed routing.

Runs
----

``make groute-check`` and ``make trial-third-plan`` at commit fd129f7, from a clean
build of that commit (synthesis to placement as in sign-off runs 8 and 9, so the same
placed database as layout 34). The first builds the flow's own tree (the tree of
layouts 32 to 34), the second the third plan's, with ``flow/third_plan.patch``
applied to a copy of the flow. Both route globally and read the clock tree on the
router's estimate, at ss in the functional mode, before any repair. Four threads.

Two earlier settings of the same plan were run from a working copy before the plan was
reviewed, and are not reproducible from a commit. The first (pin buffers 1, 3 and 3,
pin net rising 560 um, D2 parts of 600 um and 100 loads, groups of 20 within 300 um)
gave 1.81 to 3.09 ns with 86 pins over 0.40 ns on the placement estimate alone; the
leaf nets ran up to 700 um to their groups. The second (D2 parts of 400 um and 80
loads, groups of 16 within 250 um) gave 2.05 to 3.45 ns on the global route, with 17
pins over 0.40 ns, all seven pin-buffer inputs among them, and 133 over 0.35 ns. The
committed patch is the third setting: pin buffers 2, 1 and 3 on a 480 um pin net, D1
parts of at most 480 loads within 1,200 um, D2 parts of at most 96 loads within 500 um,
groups of 16 within 250 um, reach 750 um.

Results
-------

=========================================  ===================  ===================
Global route, ss, functional mode          Second plan          Third plan
=========================================  ===================  ===================
levels from the pin (gated register)       7                    6
``clk_core`` insertion (ns)                1.988 to 3.620       1.890 to 3.433
tree pins over 0.40 ns                     0                    13
tree pins over 0.35 ns                     10                   150
worst slew (ns)                            0.384                0.431
gcell edges over the adjusted capacity     45                   31
setup WNS before repair (ns)               0.00                 -0.10
hold WNS before repair (ns)                -0.16                -0.09
=========================================  ===================  ===================

The second plan's routed layout 34 read 4.066 ns and 67 pins over 0.40 ns on
sign-off's extraction, so the global route reads about 0.45 ns and 15 % of slew low.
The plan's gate, tightened by item U3 to 3.35 ns and no pin over 0.35 ns, is met on
neither count by the third plan.

The 150 pins over 0.35 ns are 79 D1 copy inputs (on the pin buffers' nets), 36 D2
copy inputs (on D1 nets), 8 pins of the pin buffers, 11 buffer outputs, and 16 gate,
register and SRAM clock pins at the ends of leaf nets:

.. code-block:: text

   clk_core   34792 pins  25702 sinks   6 levels  worst slew 0.431 ns at clock_west_1/A
   clk_core  insertion 1.890 to 3.433 ns, mean 2.706 ns
   clk_core  13 pins over 0.40 ns
   clk_core  150 pins over 0.35 ns

Cause
-----

The M level gave the second plan its fan-out: the last-level buffers sat at their
group medians and the M copies reached them. Without it, the 12,520 loads make 920
groups (many hold fewer than 16 loads), 218 D2 parts and 42 D1 parts, which the trunk
levels must fan out. The pin buffers' nets carry 5 to 12 D1 copies (12 on the single
west one) and the D1 nets 2 to 12 D2 copies, at the end of up to 750 um of trunk. Each
copy adds 7.5 fF, so these nets reach the slew that the second plan's nets reached
only on their longest runs. Shorter trunk stages would need a fourth trunk level on
the far branches, about 3.95 ns by the review's stage model, which is the second
plan's conflict again.

Three plans have now missed: twelve levels in chains equal by count (4.05 to 5.43 ns),
the second plan (layout 34: 4.07 ns, 67 pins over 0.40 ns), and this one. The
insertion cap and the slew limit stay listed with the second plan's figures, which
the release carries.

Not run
-------

Detailed routing, the ECO, extraction and sign-off's checks were not run on the third
plan, and its hold repair, port-register arrivals and trunk layers were not measured.
The fast corner and the shift mode were not read.
