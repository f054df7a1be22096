include = "signoff/acm_backend.limits.toml"
name = "acm_backend_eco"
design = "build/eco/src/design.json"
patience = 3

# clk and axi_clk come from one source with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/acm_backend.v"
def = "build/eco/pnr/final.def"
gds = "build/eco/pnr/final.gds"

# Modes, main first
[[mode]]
name = "func"
sdc = ["constraints/acm_backend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_backend_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Port budgets in shift mode, as in functional mode
[[timing.port]]
name = "s_axis_sym_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_llr_*"
modes = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "status_*"
modes = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]

# Scan ports
# The requirements give the scan ports no budget. They are idle in the
# functional mode and get a fifth of each mode's core period on each side.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Committed views of release 1.2
# make eco-views-commit copies these from the ECO's build.
[[rebuilt]]
committed = "views/1.2/acm_backend.lef"
built = "build/eco/pnr/views/acm_backend.lef"

[[rebuilt]]
committed = "views/1.2/acm_backend_slow.lib"
built = "build/eco/pnr/views/acm_backend_slow.lib"

[[rebuilt]]
committed = "views/1.2/acm_backend_typical.lib"
built = "build/eco/pnr/views/acm_backend_typical.lib"

[[rebuilt]]
committed = "views/1.2/acm_backend_fast.lib"
built = "build/eco/pnr/views/acm_backend_fast.lib"

[[rebuilt]]
committed = "views/1.2/acm_backend_func.sdc"
built = "build/eco/pnr/views/acm_backend_func.sdc"

[[rebuilt]]
committed = "views/1.2/acm_backend_shift.sdc"
built = "build/eco/pnr/views/acm_backend_shift.sdc"

[[rebuilt]]
committed = "views/1.2/acm_backend_pins.csv"
built = "build/eco/pnr/views/acm_backend_pins.csv"

[[rebuilt]]
committed = "views/1.2/SHA256SUMS"
built = "build/eco/pnr/views/SHA256SUMS"

# Frame buffer banks
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# The run-time copy of the LEF gives each input pin an antenna gate area,
# which the kit's LEF lacks, so that the antenna check sees the macro's inputs.
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_frame_buffer.u_bank*.u_macro/addr0*"]
reason = "the macro's Liberty limits addr0 to 0.04 ns, which no driver meets over the side-pin wiring; the SDC holds these pins to a limit that the drivers meet"

# Ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "every access is a whole word, so the byte offset and the write strobes are ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register has bits 31 to 27: table word 0 ends at bit 26, word 1 at bit 23 and CONTROL at bit 15"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the tester drives the reset pins"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Release 1.1's final database is the ECO's start
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals of release 1.2
# No existing cell moves, and the patch adds at most twice the cells that the
# specification plans.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1212

# Only the cells that the patch leaves dead are removed, as the specification
# counts them on release 1.1's netlist.
[[goal]]
figure = "cells_removed"
min = 184
max = 184

# Worst setup at ss and hold at ff, no lower than release 1.1's +0.711 and
# +0.146 ns by more than 0.010 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.701

[[goal]]
figure = "hold_slack_ns"
min = 0.136

# Density rules of the kit, read after fill
[decks]
density = true

[power]
workload = "test=workload,verilator+error+limit+1000"
