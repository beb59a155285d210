# Sign-off of the sydney_sre block
include = ["signoff/sydney_sre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# A whole run at about 88,000 cells takes close to an hour on this kit.
patience = 3

[files]
synth = "build/synth/sydney_sre.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets that the specification sets beside the locked ones
# The bus releases HRESETn in step with HCLK, so it has the bus inputs'
# budget. Scan ports carry data only in shift mode, where the tester drives
# and samples every port 10 ns from the 40 ns clock edge.
[[timing.port]]
name = ["HRESETn"]
modes = ["func"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["isp_*", "rect_*", "ahb_*", "irq", "HRESETn", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Grade views of the corners, made by scripts/grade_views.tcl
[[corner]]
name = "ss_100C_1v60"
lib = "build/views/grade/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/views/grade/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/views/grade/sky130_fd_sc_hd__ff_n40C_1v95.lib"

# Hand-off views, committed for chip integration and written again by make handoff
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/layout/power_sources.toml"

[[rebuilt]]
committed = "views/handoff/sydney_sre.lef"
built = "build/handoff/sydney_sre.lef"

[[rebuilt]]
committed = "views/handoff/sydney_sre_*.lib"
built = "build/handoff/sydney_sre_*.lib"

# SRAM
# The kit ships a typical view only, which every corner reads under the
# derate of the constraints. The LEF is the run-time copy with antenna gate
# areas on the inputs, which the layout is built with.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/views/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/views/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/views/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/wmask0", "*u_macro/addr1"]
reason = "The SRAM view limits the slew at its address and mask pins to 0.04 ns, which no cell of the kit meets at the slow corner. These pins are held to the 0.75 ns limit of the constraints, and each gets a strong driver close to the pin."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are inserted by the layout after the floorplan. The RTL ties scan_out low and leaves scan_in open."

# Bus outputs and inputs that a zero-wait AHB-Lite slave leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "The slave has no wait states and answers OKAY to every transfer, so HREADYOUT stays high and HRESP low."

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "An AHB-Lite slave may ignore the burst type and the protection bits, and HTRANS[0] only tells SEQ from NONSEQ, which this slave handles alike."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "The core reset is asserted asynchronously and released through the two-flop reset synchronizer in clk_core."

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "With test_mode high the tester drives the core reset straight to the flops, bypassing its synchronizer."

# Crossings between HCLK and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_config.request", "u_ahb.u_config.host_ready", "u_ahb.u_status.report_acknowledge", "u_ahb.u_config.acknowledge", "u_ahb.u_config.load_wanted", "u_ahb.u_status.core_up", "u_ahb.u_status.core_ready_flag", "u_ahb.u_status.drop_toggle", "u_ahb.u_status.report_request"]
reason = "Handshake and status levels, each from a flop of its own domain into a two-flop synchronizer of the other."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_config.u_payload.gen_group*.group_q", "u_ahb.u_config.payload_load"]
reason = "The configuration payload stays unchanged while the request is high. The core captures it through clock gates enabled from the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_status.u_report_hold.gen_group*.group_q"]
reason = "The frame report stays unchanged while its request is high. The bus side copies it through clock gates enabled from the synchronized request."
