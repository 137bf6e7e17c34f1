include = ["signoff/wpm.limits.toml", "signoff/wpm.bumps.toml"]
design = "design.json"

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
# The specification counts 4 mW for each 256x128 SRAM at one access a cycle; its Liberty already gives
# about 3.3 mW in the workload (clock pin 2.69 mW, leakage 0.13 mW, data and address pins), so the
# difference is added. The 256x64's Liberty gives about 3.0 mW, above the 2.5 mW counted, so it stands alone.
macro_mw.fakeram_256x128 = 0.7
