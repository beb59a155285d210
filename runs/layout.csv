run,netlist cells,clock tree,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),router violations,antenna violations,utilization (%),hold buffers (% of cell area),clk_core insertion slow (ns),tree pins over 0.40 ns slow,register clock pins over 0.15 ns typical
layout_1,95280,"trunk to 6 regions, tool's trees below",+0.08 (global route estimate),0.00,+0.06 (global route estimate),0,0,61.8,not measured,3.50 to 4.88,26,8103
layout_2,95280,"trunk to 13 regions, tool's trees (0.25 ns slew target), gates split to 8 registers",-0.052,-0.201,not measured,0,0,62.5,not measured,2.92 to 5.42,172,17
layout_3,95280,"as 2, branch chains of unequal length",-0.794,-37.8,-0.002,0,0,62.2,not measured,3.19 to 6.83,190,19
layout_4,95280,"as 2 with 8 regions and equal 3-buffer chains",-0.098,-0.197,-0.203,0,0,62.4,not measured,2.96 to 6.76,136,12
layout_7,94384,"planned tree, 5 x 3 tiles, three clustered levels per tile",-0.193,-1.607,+0.013,0,0,62.5,not measured,3.63 to 5.86,188,0
layout_8,94384,"as 7, trunk columns clear of macros, repair on extracted wires",+0.017,0.000,+0.083,0,0,62.5,2.11,3.63 to 5.76,196,0
layout_9,94384,"as 8 with 8 x 4 tiles",-0.026,-0.081,-0.043,0,0,62.6,1.50,3.80 to 5.60,169,0
layout_11,94384,"6 x 3 tiles, binary join levels, tile trees evened out by the tool",-0.002,-0.002,+0.103,0,0,63.1,3.29,2.41 to 8.29,46,0
layout_12,94384,"8 x 4 tiles, 4-way join levels, weaker buffers on short branches",-0.525,-29.5,-0.001,0,0,62.7,1.95,4.59 to 7.69,148,0
layout_13,94384,"as 12, last branch buffer kept strong",-0.007,-0.007,+0.062,0,5,62.7,1.70,4.18 to 6.75,130,0
layout_14,94384,"as 13, normal rules inside the tiles, antennas repaired after the last repair",+0.121,0.000,+0.098,0,0,62.8,2.64,4.05 to 6.00,81,0
layout_15,94384,"as 14, hold margin 0.02 ns in routing repair",+0.060,0.000,+0.088,0,0,62.7,2.09,4.04 to 5.95,81,0
layout_16,94728,"as 15, port registers moved to leaves near the mean arrival after the tree",+0.038,0.000,+0.088,0,0,62.9,not measured,3.84 to 6.08,55,0
layout_17,94569,"chains shared by side and row of tiles on own met5 lines and met4 columns, buffers sized to their segment",-0.004,-0.004,+0.085,0,0,62.8,1.90,4.08 to 5.85,64,not kept
layout_18,94569,"as 17, copies of wide trunk and join buffers, ECO moving port registers on extracted wires (250 um)",-0.031,-0.145,+0.085,0,0,62.7,1.70,3.91 to 5.71,22,11
layout_19,94569,"as 18, 150 um port radius, ECO giving each port register still off the mean a leaf of its own",-0.025,-0.025,+0.084,0,0,62.6,1.76,3.92 to 5.80,31,0
layout_20,94569,"as 19, bus port registers measured in the ECO, constraints read again once wires are estimated or extracted",-0.043,-0.182,+0.079,0,0,62.6,1.78,3.87 to 5.68,33,0
layout_21,94569,"as 20, tile taps and join buffers with their copies placed where the routes round the macros are shortest, often in the channels beside them (experiment, not kept)",-0.015,-0.015,+0.086,0,0,63.0,2.14,4.16 to 6.56,86,0
layout_22,94569,"as 20, a tile that a macro splits gives the sinks above the macro a region and branch of their own (49 regions in place of 32; kept from commit a76e775)",-0.100,-0.202,+0.083,0,0,62.6,1.71,4.05 to 5.43,17,0
layout_23,94569,"as 22, met5 power straps at twice the pitch (54.4 um) so that a gap holds two double-width trunks (experiment, not kept)",-0.126,-0.698,+0.018,0,0,62.7,1.56,4.13 to 5.52,17,0
layout_24,94569,"as 22, the tile's last branch buffer drives up to 16 join or middle buffers (one join level in place of two; experiment, not kept)",-0.087,-0.206,+0.088,0,0,62.5,1.40,3.85 to 5.25,43,0
layout_25,94569,"plan 2: one root point a half in the mid-height channel, trunk wires up to 1,000 um, last level of 24 loads (experiment)",+0.13 (router's extraction),0.00,+0.07 (router's extraction),0,0,62.0,not measured,2.30 to 4.19,95,not measured
layout_26,94569,"plan 2 with a south region at the pin buffers, two pin buffers a half, no met5 strap across the mid-height channel, lower global-route adjustments (experiment)",+0.23 (router's extraction),0.00,+0.06 (router's extraction),7 (power pins in the cleared band),0,63.0,not measured,2.18 to 3.92,68,not measured
layout_27,94569,"plan 2 with a 480 um pin net and 720 um reaches (experiment)",+0.03 (router's extraction),0.00,+0.03 (router's extraction),7 (power pins in the cleared band),0,63.0,not measured,2.07 to 4.08,123,not measured
layout_28,94569,"plan 2 with reach along ways that keep met4 off the macros, 780 um a level (flow of commit 6001792)",+0.04 (router's extraction),0.00,+0.07 (router's extraction),0,0,63.0,not measured,1.99 to 3.92,84,not measured
layout_29,94569,"as 28, reach 700 um for D1 and 820 um for D2, three pin buffers for the east (experiment, not kept)",+0.13 (router's extraction),0.00,+0.06 (router's extraction),6,0,63.0,not measured,2.01 to 3.90,66,not measured
layout_30,94558,"plan 2 of layout 28 on the RTL with the frame-acceptance change, through ECO, antenna and final stages (layout of sign-off run 7, commit e509b97)",-0.015 (sign-off's extraction; sign-off slack passed),-0.015,+0.056,0,0,62.8,2.02,2.05 to 4.08,79,0
layout_31,94558,"plan 2 of layout 30; ECO reach to the nearest pin of an M-level net, trunk layer range set again before the ECO's route ends",-0.084 (own report on sign-off's extraction),-0.249,+0.056,0,0,62.9,2.12,2.04 to 4.10,77,0
layout_32,94558,"as 31, hold repair of the paths that miss the 0.02 ns margin only, from the clock tree on (flow of commit 3596fa0)",+0.157 (sign-off; own report +0.151),0.00,+0.0077 (sign-off; own report +0.005),0,0,62.5,0.47,2.05 to 4.09,61,0
layout_33,94558,"as 31, trunk layer range set before the ECO's route starts (experiment, same database as 31)",-0.084 (own report),-0.249,+0.056,0,0,62.9,2.12,2.04 to 4.10,77,0
layout_34,94558,"as 32, ECO follows the port paths through any number of cells and moves a late gated register with its clock gate (flow of commit fa52d30, on the routed database of sign-off run 8)",+0.176 (sign-off; own report +0.161),0.00,+0.0092 (sign-off; own report +0.006),0,0,62.5,0.48,2.05 to 4.07,67,0
layout_35,94558,"third plan: no M level, last-level buffers at the D2 end point (flow of commit fd129f7 with flow/third_plan.patch; clock tree and global route only, experiment, not kept)",-0.10 (global route estimate before repair),not measured,-0.09 (global route estimate before repair),not routed,not routed,62.0,not measured,1.89 to 3.43 (global route estimate),13 (global route estimate; 150 over 0.35 ns),not measured
layout_36,94558,"as 34, the ECO places each new leaf on the trunk lane nearest its register (flow of commit c4931c4 with the change in the run record, on the routed database of sign-off run 8; experiment, not kept)",+0.084 (sign-off; own report -0.009),0.00 (sign-off; own report -0.009),+0.0101 (sign-off; own report +0.010),0,0,62.5,0.47,2.07 to 4.05,62,0
layout_37,94558,"as 34, the ECO places the new leaf of an early port register on the trunk lane nearest it; late registers keep theirs beside them (flow of commit 5b014ed, on the routed database of sign-off run 8)",+0.122 (sign-off; own report -0.004),0.00 (sign-off; own report -0.004),+0.0105 (sign-off; own report +0.011 at ff and -0.024 at ss),0,0,62.5,0.47,2.07 to 4.03,57,0
layout_38,94558,"as 37 with signal nets kept to met1 to met4 in every stage, from the floorplan (experiment, not kept)",+0.08 (route stage's estimate),0.00 (route stage's estimate),+0.02 (route stage's estimate),not measured,not measured,62,not measured,not measured,not measured,not measured
layout_39,94558,"as 37 with a diode beside each new ECO leaf and the first form of the trunk mend after the last route (experiment, not kept)",-0.010 (own report),-0.010 (own report),+0.006 (own report; +0.149 at ss),0,0,62.5,0.49,2.07 to 4.20,75,0
layout_40,94558,"as 37 with the trunk mend after the last route (make trial-trunk-mend, commit 0330e1f; experiment, not kept)",-0.036 (own report),-0.036 (own report),-0.014 (own report; +0.081 at ss),0,0,62.5,0.47,2.07 to 4.11,68,0
layout_41,94558,"as 37 with the timed trunk mend after the last route (make trial-trunk-mend TRUNK_MEND_ARGS=TRUNK_MEND_TIMED=2, commit ec09737)",-0.004 (own report),-0.004 (own report),+0.014 (own report; +0.126 at ss),0,0,62.5,0.47,2.06 to 4.03,57,0
layout_42,95388,"the mended RTL of the frame end placed afresh, flow of layout 41 with the trunk mend held to the figures from before it (commit 94ff691)",+0.117 (sign-off; own report +0.101),0.00,+0.0057 (sign-off; own report +0.008 at ff),0,0,62.5,0.34,2.06 to 4.21,84,0
layout_43,95388,"as 42 with scan chains that end on a register outside clock gates (commit abf9034)",+0.094 (sign-off; own report +0.092),0.00,-0.004 (sign-off; own report -0.004 at ff),0,0,62.5,not reported,1.99 to 3.98,92,0
layout_44,95388,"as 43 with the hold ECO stage after the antenna stage (commit 78afbdd)",+0.093 (sign-off; own report +0.091),0.00,+0.0115 (sign-off; own report +0.010 at ff),0,0,62.5,0.37,2.00 to 3.99,92,0
layout_45,96131,"the netlist of commit 4773b7f placed afresh, flow of layout 44 (commit 7450aca)",+0.128 (sign-off; own report +0.125),0.00,+0.0050 (sign-off; own report +0.010 at ff),0,0,62.7,0.35,2.09 to 3.97,77,0
layout_46,96131,"the netlist of commit 4773b7f, layout 45's route, ECO holding the clock trees' routed wires (commit 8443619)",+0.175 (sign-off; own report +0.159),0.00,+0.0090 (sign-off; own report +0.011 at ff),0,0,62.7,0.33,2.06 to 3.92,50,0
layout_47,96131,"the netlist of commit 4773b7f, layout 46's placement, inverter pairs on the pin buffers and the two upper trunk levels (commit 041d839)",+0.104 (sign-off; own report +0.099),0.00,+0.0188 (sign-off; own report +0.021 at ff),0,0,62.6,0.22,2.22 to 3.72,0,0
