include = ["signoff/wpm.limits.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/syn/wpm_top.v"
def = "build/pnr_rehearsal/final.def"
gds = "build/pnr_rehearsal/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
# the grid's layers, which carry no signal; the signal metals M1 to M7 may change
layers = ["V7", "M8", "V8", "M9"]
reason = "the revision ties and the error summary are changed in metal only, on spare cells placed with the base layers"

[[mode]]
name = "func"
sdc = ["flow/constraints/wpm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/wpm.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[sim]
models = ["tb/wpm_gate_check.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops into every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "register port request, four-phase handshake, two flops into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_core"]
reason = "register port acknowledge, four-phase handshake, two flops into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_q", "u_regs.addr_q", "u_regs.wdata_q"]
reason = "held stable by the requester while the request crosses, read only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
reason = "held by the core side while its acknowledge crosses, loaded into reg_rdata only on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]"]
reason = "no register has a writable field in bits 30 to 24"

[[allow]]
what = "unread_input"
names = ["h2d_header[16]", "h2d_header[17]", "h2d_header[30]", "h2d_header[31]", "h2d_header[48]", "h2d_header[49]", "h2d_header[62]", "h2d_header[63]"]
reason = "RSP_PRE, a performance hint, and the two reserved bits of each header lane are ignored"

[[allow]]
what = "constant_output"
names = ["cmp_status[2]"]
reason = "status codes 4 to 7 are never produced"

# the release's SRAM power, derived in signoff/wpm.toml
[power]
macro_mw.fakeram_256x128 = 1.15
