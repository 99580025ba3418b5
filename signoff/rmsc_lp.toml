# Gigue-RMSC low-power level of the 1.2 function (release 1.3): sign-off configuration
include = "signoff/rmsc_lp.limits.toml"
design = "design_lp.json"

[files]
synth = "build/lp/synth/rmsc.v"
def = "build/pnr_lp/results/asap7/rmsc/base/6_final.def"
gds = "build/pnr_lp/results/asap7/rmsc/base/6_final.gds"

# The 1.1 final's outline, pins and pin order, so that the level drops into the final's place
[frozen]
start = "build/pnr_final/results/asap7/rmsc/base/6_final.def"
keep = ["outline", "pins", "pin_order"]
# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets while shifting: the functional ports keep their functional delays
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "pdaf_*"
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 2.25]

# Scan ports: a token delay in function, where nothing samples them, and 2 ns of a shift cycle for the tester
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAMs, simulated by our own models, which overwrite where the kit's model ORs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through two flip-flops of its own clock (rmsc_reset_sync)"

# Handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.fetch_req", "u_cdc.event_req"]
reason = "fetch and event requests into pclk, each through rmsc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.fetch_ack", "u_regs.fetch_due", "u_regs.event_ack"]
reason = "fetch and event acknowledges and fetch_due into clk, each through rmsc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_*"]
reason = "committed copy, held while the fetch acknowledge is high and captured when its synchronized copy is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.event_word"]
reason = "event word, held while the event request is high and captured when its synchronized copy is seen"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement; the RTL ties scan_out low"

[power]
mode = "func"
corner = "SS"

# Constant outputs and unread inputs that the interface defines
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
         "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
         "pdaf_data[29]", "pdaf_data[30]"]
reason = "the 32-bit beat carries two 10-bit pixels in bits 9:0 and 25:16, and tap bits 30:29 are zero, as the interface gives them"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[26]", "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
         "apb_paddr[0]", "apb_paddr[1]"]
reason = "the input beat's bits outside the two pixels are ignored, and registers sit at word addresses, as the interface gives them"
