Sign-off run 5: stopped after an antenna fault at commit dbed92e
=================================================================

Run 5 was a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
dbed92e, the first with the split tiles of layout 22 in the flow and with the paired
equivalence job. It began at 15:52 on 2026-12-24, and was stopped at 16:53, while DRC and
LVS were still running, because its antenna check had failed on one net.

=====================================  ===========================================
Sign-off check                          Result before the stop
=====================================  ===========================================
design, size, structure, bench          pass
coverage, equiv, crossings              pass
mutants                                 pass, survivors 5, 9 and 22 of the all-modules
                                        draw and 92 and 102 of the control draw
grid, macros, electrical, parasitics,   pass
slack, corners, placement
antenna                                 fail, 1 net
LVS, DRC and the rest                   not finished
=====================================  ===========================================

Lines from the report::

    FAIL  antenna      0 of 1 items passed, 452 s
            fail nets: 1 nets break an antenna rule: net347 on met4 at
            u_left_window.gen_bank[0].u_bank.u_macro/addr1[0] (ratio 806.40, at most 400.00)

    Pin:   u_left_window.gen_bank\[0\].u_bank.u_macro/addr1[0] (sky130_sram_2kbyte_1rw1r_32x512_8)
      Layer: met4
        Partial area ratio:  806.40
        Required ratio:  400.00 (Side area) (VIOLATED)

The router's own antenna check, run by the ECO stage on the same database, had found no
violation. Read again on the final database, it gave this net a met4 side-area ratio of
104.56 against a required 2,778.20, so it counts the pin's metal and diffusion
differently from OpenROAD's check. Both read the same SRAM LEF, whose input pins carry
``ANTENNAGATEAREA 0.06``.

Fix
---

The ECO stage now writes its DEF, OpenROAD's ``check_antennas`` lists the failing pins
(``scripts/antenna_pins.tcl``), and a new antenna stage (``flow/antenna.tcl``) places a
diode beside each listed pin and routes its net again before the final stage. On run 5's
ECO database that added one diode beside ``addr1[0]``, the router reported no DRC
violation, and OpenROAD's check of the new DEF found no violation. Run 6 repeats the
whole run with the antenna stage.
