include = "signoff/vdfll.limits.toml"
design = "design.json"

# 56,000 cells and ten macros: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/vdfll/synth/vdfll.v"
odb = "build/vdfll/final/vdfll.odb"
gds = "build/vdfll/final/vdfll.gds"

# The flow's own LEF copies add an antenna gate area to every input pin.
# Only a typical view exists, and it serves every corner.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vdfll/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/vdfll/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The outline, fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 3794.07
max = 3794.09

[[goal]]
figure = "die_height_um"
min = 1897.03
max = 1897.05

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_delay_ns = 61.035

# Scan ports in functional use take the budgets of the functional ports on
# their chain's clock.
[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [2.0, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

# While shifting, the chains get 20 ns of the 50 ns cycle at each end, and the
# functional ports keep their functional budgets.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [2.0, 24.0]

[[timing.port]]
name = ["assist_*", "result_*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*.macro/addr0", "*.macro/wmask0", "*.macro/addr1"]
reason = "the SRAM views limit these inputs to 0.04 ns, which no sky130hd driver meets at ss; the SDC's 1.0 ns holds them, and the macro's setup and hold tables are flat over their whole slew range"

# Inputs that the design reads on purpose not at all
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, and the interface specification has the APB byte address bits 1:0 ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave decodes in the setup phase on psel and answers with pready in the access phase, so penable carries nothing that it needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest configuration field (the coherent lengths) is 30 bits, so no register takes write data bits 31:30"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through each domain's reset_synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers while shifting, and the resets are held released"

[[crossing]]
scheme = "synchroniser"
from = ["capture.wr_gray"]
stages = 3
reason = "sample FIFO write pointer, Gray coded; one stage more than the clk_fe reset state, so the reset reaches the core first"

[[crossing]]
scheme = "synchroniser"
from = ["ring.rd_gray[*]_reg"]
reason = "sample FIFO read pointer, Gray coded"

[[crossing]]
scheme = "qualified"
from = ["capture.entry"]
reason = "sample FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["apb_reset_sync.stage[1]_reg", "core_reset_sync.stage[1]_reg", "fe_reset_sync.stage[1]_reg"]
reason = "each domain's reset state, passed through a synchronizer to the other side of its crossings, which it clears asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["apb.cfg_req", "apb.stat_ack"]
reason = "four-phase request of the configuration crossing and acknowledge of the status crossing, pclk to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["apb.cfg_ack_q_reg", "apb.stat_req_q_reg", "apb.pending_q_reg"]
reason = "four-phase acknowledge of the configuration crossing, request of the status crossing, and the core's configuration pending flag, clk_core to pclk"

[[crossing]]
scheme = "qualified"
from = ["apb.run", "apb.replays", "apb.chan_enable", "apb.coh_len0", "apb.coh_len1", "apb.noise_ref", "apb.r_code_k", "apb.r_carr_k", "apb.q_pos", "apb.q_vel", "apb.q_bias", "apb.q_drift", "apb.carr_gain", "apb.p_init_pos", "apb.p_init_vel", "apb.p_init_bias", "apb.p_init_drift"]
reason = "configuration held in pclk registers while the request is up; the core takes it after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["apb.stat_held"]
reason = "status and counters held in clk_core registers while the request is up; pclk takes them after the synchronized request changes"

# Each SRAM is charged 5 mW for the IR check, a busy macro at 75 MHz.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
