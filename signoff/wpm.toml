include = ["signoff/wpm.limits.toml", "signoff/wpm.bumps.toml", "signoff/wpm.faults.toml"]
design = "design.json"
# the clock check of a whole run took 37 to 41 minutes here, near its 60-minute time-out
patience = 3

[vars]
layout = "pnr"

[files]
synth = "build/syn/wpm_top.v"
def = "build/$layout/final.def"
gds = "build/$layout/final.gds"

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
# the clock gate model carries the testbench check of every gate, and is kept in netlists too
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

[power]
# The specification counts 4 mW for each 256x128 SRAM at one access a cycle. Its Liberty gives 2.85 mW
# in the workload (2.70 mW on the clock pin, 0.13 mW leakage, the rest on data and address pins; run
# final-01), so the difference of 1.15 mW is added. The 256x64's Liberty gives 2.84 mW, above the 2.5 mW
# counted, so it stands alone.
macro_mw.fakeram_256x128 = 1.15

[[allow]]
what = "unread_input"
names = ["h2d_header[16]", "h2d_header[17]", "h2d_header[30]", "h2d_header[31]", "h2d_header[48]", "h2d_header[49]", "h2d_header[62]", "h2d_header[63]"]
reason = "RSP_PRE, a performance hint, and the two reserved bits of each header lane are ignored"

[[allow]]
what = "constant_output"
names = ["cmp_status[2]"]
reason = "status codes 4 to 7 are never produced"

[[rebuilt]]
committed = "views/*.lef"
built = "build/pnr/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/pnr/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/pnr/views/*.sdc"
