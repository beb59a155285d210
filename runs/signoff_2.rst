Sign-off run 2: planned clock tree after the RTL fixes
======================================================

This run judged the RTL of commit 81bbcba, built by ``make views synth
layout`` from a clean clone with the flow of commit 5b9c2df (8 layout
threads), with every group but the decks
(``--only lock,design,bench,coverage,mutants,gatesim,logic,timing,layout,goals``).
DRC and LVS were left out because KLayout's deck alone took about 100
minutes on run 1. The synthesized netlist has 94,313 cells.

Results
-------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
lock, design, size, structure           pass
equivalence, RTL against netlist        pass (297 of 82,999 points on random cycles)
bench                                   pass, all ten runs
coverage, mutants, power                pass (253.2 mW on the workload)
static IR drop                          pass, 0.074% fed over every met5 pin
placement, antenna, grid, macros        pass
parasitics, corners, sdc, constrained   pass
exceptions, gate simulation, routing    pass
clocks                                  fail: port registers 1.05 ns from mean
crossings                               fail: core reset reaches 2,860 gate enables
slack                                   fail: setup -0.206 ns, hold -0.158 ns (ss)
electrical                              fail: clock join buffers at 1.52 ns slew
=====================================  ===========================================

Lines from the report::

  FAIL  slack        41 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.20643 ns (at least 0), u_sequencer.frame_rows[0]$_DFFE_PN0P_/Q to u_left_remap.u_row_constants.gen_group[7].group_q[114]$_DFF_P_/D; 12 of 58936 endpoints miss
        fail hold/func/ss_100C_1v60: -0.15778 ns (at least 0), isp_lsync to u_sequencer.lsync_q$_DFF_PN0_/D; 2 of 57683 endpoints miss
        fail hold/func/ff_n40C_1v95: -0.046221 ns (at least 0), isp_fsync to u_sequencer.fsync_q$_DFF_PN0_/D; 2 of 57683 endpoints miss
  FAIL  electrical   13 of 19 items passed
        fail slew/func/ss_100C_1v60: 24 pins over; worst clock_tile_2_1_join2_1/A 1.522 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst clock_branch_tile_2_1_4/X 335.9 fF (at most 330.5)

The project's own layout reports on the same layout:

=====================================  ==================  ===================
Figure                                 Target              Measured
=====================================  ==================  ===================
clk_core insertion, ss                  at most 4.0 ns      4.47 to 7.17 ns
clock-tree pins over 0.40 ns, ss        0                   150, worst 1.73 ns
register clock pins over 0.15 ns, tt    0                   0
trunk nets with a piece below met4      0                   70 of 526
hold buffers                            under 2%            2.62% (7,524)
outline                                 1.6:1               3,485.88 x 2,178.72 um
utilization                             56% at the start    62.8% final
scan chains                             8, none mixed       87 checks passed
=====================================  ==================  ===================

Diagnosis
---------

Against run 1, which used the tool's tree below a planned trunk, the planned
tree keeps every register clock pin within 150 ps at the typical corner, but
its tile join buffers in tile (2, 1) drive too much wire and reach 1.5 to
1.7 ns of slew at the slow corner. That slow edge is what pushes the insertion
to 7.2 ns, spreads the arrivals, and costs the 12 setup endpoints and the hold
margin of the two ISP sync inputs, whose registers sit far from the mean
arrival. The next step is a second buffer level in each tile join (or a
smaller tile), then hold repair on the two input registers; the measured
clkbuf_16 stage of 0.45 to 0.55 ns at the slow corner with the aging derate
(the plan assumed 0.3 ns) means the 4.0 ns cap allows at most about seven
levels from the pin, which the specification's budget has to be redone for.

Not judged in this run: DRC and LVS (clean on run 1), and the checks listed
in ``signoff/pending``. The verdict was SIGNOFF FAIL with 23 checks passed
and crossings, slack, clocks and electrical failed.
