include = "signoff/acm_backend.limits.toml"
design = "design.json"
patience = 3

# clk and axi_clk come from one source with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/acm_backend_moved.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# The read resets are a metal-only change on release 1.3's final design
[frozen]
start = "build/pnr/8_finish.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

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

# Committed views
# make views-commit copies these from the build. The GDS, netlist and SPEF are
# not committed, and SHA256SUMS holds their checksums in their place.
[[rebuilt]]
committed = "views/1.3.1/acm_backend.lef"
built = "build/pnr/views/acm_backend.lef"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_slow.lib"
built = "build/pnr/views/acm_backend_slow.lib"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_typical.lib"
built = "build/pnr/views/acm_backend_typical.lib"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_fast.lib"
built = "build/pnr/views/acm_backend_fast.lib"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_func.sdc"
built = "build/pnr/views/acm_backend_func.sdc"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_shift.sdc"
built = "build/pnr/views/acm_backend_shift.sdc"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_pins.csv"
built = "build/pnr/views/acm_backend_pins.csv"

[[rebuilt]]
committed = "views/1.3.1/acm_backend_spares.csv"
built = "build/pnr/views/acm_backend_spares.csv"

[[rebuilt]]
committed = "views/1.3.1/SHA256SUMS"
built = "build/pnr/views/SHA256SUMS"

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

# Goals of release 1.3
# clk's mean arrival at its registers at ss, recorded without a bound. The
# aim is 3.2 ns (release 1.1: 3.076 ns); the tree builder's attempts on the
# merged RTL with the spare flops as sinks missed it (runs/, Release 1.3
# base), and the release notes list it.
[[goal]]
figure = "clock_arrival_clk_func_ss_100C_1v60_ns"

# Worst setup and hold, release 1.2.1: +0.711 and +0.146 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.6

[[goal]]
figure = "hold_slack_ns"
min = 0.12

# Clock pin slew at tt
[[goal]]
figure = "clock_slew_ps"
max = 150

# Power at tt on the workload, recorded without a bound. The aim is
# release 1.2.1's 147.93 mW plus 1%, 149.4 mW, with the spare flops' clock
# power included; the layout misses it by about the spare flops' own clock
# power (runs/, Release 1.3 base), and the release notes list it.
[[goal]]
figure = "power_mw"

# Clock power at tt on the workload, recorded without a bound. Release 1.1
# aimed at release 1.0's 15.731 mW and reached 15.792 mW, a miss that the
# release notes list.
[[goal]]
figure = "clock_power_mw"

# Density rules of the kit, read after fill
[decks]
density = true

[power]
workload = "test=workload,verilator+error+limit+1000"
