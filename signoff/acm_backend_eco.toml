include = "signoff/acm_backend.limits.toml"
name = "acm_backend_eco"
design = "build/eco/src/design.json"
patience = 3

# clk and axi_clk come from one source with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The reference netlist is release 1.1's synthesized netlist with the patch
# spliced in (make eco-reference), so that logic outside the patch keeps the
# structure that the ECO's layout implements.
[files]
synth = "build/eco/reference/acm_backend.v"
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
# The exceptions are the two flops that the patch adds to the clock trees and
# the cells that it leaves dead, as make eco-plan lists them in
# build/eco/patch/frozen_except.toml from release 1.1's netlist.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch adds the counter request flop on axi_clk and the taken flop on clk, and removes the old cones of the changed registers, which no other cell reads"
except = [
  "u_axi_slave.counter_request", "u_status_registers.counter_taken", "_059645_", "_059650_",
  "_059652_", "_059653_", "_073433_", "_073434_",
  "_073435_", "_073436_", "_073437_", "_073438_",
  "_073439_", "_073440_", "_073441_", "_073442_",
  "_073443_", "_073444_", "_073445_", "_073446_",
  "_073447_", "_073591_", "_073592_", "_073593_",
  "_073594_", "_073595_", "_073596_", "_073597_",
  "_073598_", "_073599_", "_073600_", "_073601_",
  "_073602_", "_073603_", "_073604_", "_073605_",
  "_073606_", "_073607_", "_073608_", "_073609_",
  "_073610_", "_073611_", "_073612_", "_073613_",
  "_073614_", "_073615_", "_073616_", "_073617_",
  "_073618_", "_073619_", "_073620_", "_085278_",
  "_086158_", "_093972_", "_093973_", "_093975_",
  "_093976_", "_093977_", "_093979_", "_093980_",
  "_093981_", "_093982_", "_093983_", "_093984_",
  "_093985_", "_094034_", "_094039_", "_094040_",
  "_094041_", "_094042_", "_094043_", "_094044_",
  "_094045_", "_094046_", "_094047_", "_094048_",
  "_094105_", "_094106_", "_094107_", "_094108_",
  "_094109_", "_094110_", "_094111_", "_094112_",
  "_094113_", "_094114_", "_094115_", "_094116_",
  "_094117_", "_094118_", "_094119_", "_094120_",
  "_094121_", "_094122_", "_094123_", "_094124_",
  "_094125_", "_094126_", "_094127_", "_094128_",
  "_094129_", "_094130_", "_094131_", "_094132_",
  "_094133_", "_094134_", "_094135_", "_097812_",
  "_099549_", "_099772_", "_101809_", "_104797_",
  "_104798_", "_104800_", "_104801_", "_104802_",
  "_104803_", "hold143265", "hold143283", "hold143287",
  "hold143291", "hold143299", "hold143315", "hold143317",
  "hold143440", "hold143462", "hold143464", "hold143551",
  "hold143560", "hold143648", "hold143735", "hold143739",
  "hold143742", "hold143745", "hold144438", "hold144455",
  "hold144459", "hold144466", "hold144480", "hold144542",
  "hold144552", "hold144600", "load_slew113045", "load_slew116496",
  "load_slew118119", "load_slew118120", "load_slew118122", "load_slew118520",
  "load_slew119823", "load_slew120529", "rebuffer124940", "rebuffer124941",
  "rebuffer124942", "rebuffer124943", "rebuffer124944", "rebuffer124945",
  "rebuffer125600", "rebuffer125601", "rebuffer125603", "rebuffer125604",
  "rebuffer125605", "rebuffer127224", "rebuffer127225", "rebuffer128550",
  "rebuffer128551", "rebuffer133691", "rebuffer133694", "rebuffer133695",
  "rebuffer135123", "rebuffer135124", "rebuffer135612", "rebuffer136287",
  "rebuffer136288", "rebuffer138384", "rebuffer138385", "rebuffer138645",
  "remap132337", "remap132338", "remap132738", "remap138130",
  "remap138131", "remap138309", "remap138310", "remap138311",
  "remap138849", "remap138850",
]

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
