Clock tree of clk_core: from the tool's trees to a planned tree
================================================================

The first complete layouts of the 95,280-cell netlist routed clean (no router
violation, no antenna violation), but the clock tree missed three limits once the
layout was extracted at the slow corner: the 4.0 ns insertion cap, the 0.40 ns slew
limit on clock paths, and sign-off's 150 ps at the register clock pins at the typical
corner. These runs decided how the tree is built.

Cause
-----

Layout 1 had a trunk of clkbuf_16 from the pin to six region buffers, and the tool's
trees below them. Three things went wrong.

* The clock gates drove groups of up to 17 registers spread over up to 1.2 mm, because
  the placer pulls registers towards their data. A sdlclkp_4 with 16 registers reached
  0.21 to 0.23 ns at the typical corner, and 8,103 register clock pins were over 150 ps.
* One clkbuf_16 reaches 0.40 ns on about 900 um of double-width met5 at the slow corner.
  The branches to the east band were 1.7 to 2.0 mm long with one buffer, which left 26
  tree pins between 0.40 and 0.61 ns.
* The tool's trees below the branches were five to eight levels deep with fanouts of two
  to four, and it delayed whole trees to spare hold buffers (CTS-0957). Their part of the
  insertion was 2.1 to 2.9 ns.

Layouts 2 to 4 tried more regions, a tighter slew target for the tool (0.25 ns, and
0.25 ns at the sinks alone) and branch chains of unequal length. The register pins came
within 150 ps once the gates were copied, but the tool's trees grew deeper, and chains of
unequal length left 1.1 to 1.7 ns of skew between regions that repair then padded out.
Insertion rose to 5.4, 6.8 and 6.8 ns.

Fix
---

* Each clock gate drives at most 8 registers within 80 um: the placement stage copies a
  gate for each compact group of its registers and puts every gate among them.
* The planned tree: one buffer part way up the channel west of the store column, a root
  level in the store column's mid-height channel (one buffer per tile), equal chains of
  buffers to the fifteen tiles of a 5 x 3 grid (no segment over 900 um), and in each
  tile three clustered levels: clkbuf_16 (at most 12 within 900 um), clkbuf_16 (at most
  16 within 400 um), and the last level, which is the clock gates together with clkbuf_8
  leaf buffers for the free registers (at most 16 within 100 um). Gated and free
  registers are at the same depth, and every tile has the same depth.
* The tool builds only the HCLK tree.

Results
-------

See the table in layout.csv. The figures for the final layout are added there and in the
layout notes of the specification.
