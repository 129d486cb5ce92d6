include = ["signoff/frs.limits.toml", "signoff/bumps.toml"]
name = "frs-eco1"
design = "build/eco1/design.json"

# The layout is the metal-only change of release 1.2's final database (make eco1-final). A run
# while working may name another folder with -D layout=FOLDER (CI: the change mapped, unrouted,
# on the placed database).
[vars]
layout = "build/eco1/frs/final"

[files]
synth = "build/eco1/frs/synth/frs.v"
odb = "$layout/frs.odb"
gds = "$layout/frs.gds"

# A metal-only change: the same cells in the same places as release 1.2's final database (fill
# too), the pins, their order and the outline, and the supply layers above the signal layers.
[frozen]
start = "build/frs/final/frs.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 1.3 reconnects spare cells on M1 to M7 and changes nothing else"

[[macro]]
name = "fakeram7_256x256"
lib = { slow = "build/frs/views/sram/fakeram7_256x256.lib", typical = "build/frs/views/sram/fakeram7_256x256.lib", fast = "build/frs/views/sram/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/frs/views/sram/fakeram_256x64.lib", typical = "build/frs/views/sram/fakeram_256x64.lib", fast = "build/frs/views/sram/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/frs/views/sram/fakeram7_256x32.lib", typical = "build/frs/views/sram/fakeram7_256x32.lib", fast = "build/frs/views/sram/fakeram7_256x32.lib" }

# The SRAMs draw the specification's estimate (macro_mw in the limits), so their views' internal
# energy is dropped in run-time copies (flow/sram_power_views.py) to avoid counting it twice.
[power]
workload = "test=virus"

# the change keeps release 1.2's floorplan and so its bumps
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/frs/floorplan/bumps.toml"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["desc_data[148]", "desc_data[149]", "desc_data[150]", "desc_data[151]", "desc_data[152]",
         "desc_data[153]", "desc_data[154]", "desc_data[155]", "desc_data[156]", "desc_data[157]",
         "desc_data[158]", "desc_data[159]", "desc_data[160]", "desc_data[161]"]
reason = "the descriptor's length field (desc_data[161:148]) is part of the link format and is used by no decision"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous at the pins, each taken by a two-flop synchronizer in its own domain and then used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_regs.ring_ack", "u_control.core_ready"]
reason = "four-phase request and acknowledge between the ring node and the core, and the core's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_address", "u_ring_node.req_data", "u_regs.ring_error", "u_regs.ring_rdata"]
reason = "held by the ring node while the request is high and by the core while the acknowledge is high, and taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strap set at the top level, stable from power-up"

# drivers and loads as the SDC sets them, with their reasons in constraints/boundary.tcl
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "dec_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 30

[[timing.port]]
name = "pt_*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 60

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
load_ff = 60

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

[[timing.port]]
name = "slice_id"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

[[timing.port]]
name = "scan_en"
input_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 50

# outline at RTL freeze: 52% starting utilization at about 3:2
[[goal]]
figure = "die_width_um"
min = 313.9
max = 313.91

[[goal]]
figure = "die_height_um"
min = 210.05
max = 210.07
