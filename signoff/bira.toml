include = "signoff/bira.limits.toml"
design = "design.json"
patience = 4

# the flow's folder; -D flow=... judges another build of it
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The kit's fakeram model ORs each write into the old word, which no real
# single-port SRAM does; the stores rely on a plain overwrite.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The scan ports carry nothing in functional mode; they keep the fail stream's
# budget of 40% of the core period, as the tester's 4 ns is of 10 ns in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Feed points at the base die's power bumps: a 55 um grid, VDD and VSS in a
# checkerboard, each point on the M9 strap of its rail nearest to the bump
[power]
sources.VDD = [
  ["M9", 18.16, 20.0], ["M9", 18.16, 75.0], ["M9", 18.16, 130.0], ["M9", 18.16, 185.0],
  ["M9", 72.16, 20.0], ["M9", 72.16, 75.0], ["M9", 72.16, 130.0], ["M9", 72.16, 185.0],
  ["M9", 126.16, 20.0], ["M9", 126.16, 75.0], ["M9", 126.16, 130.0], ["M9", 126.16, 185.0],
]
sources.VSS = [
  ["M9", 47.36, 47.5], ["M9", 47.36, 102.5], ["M9", 47.36, 157.5], ["M9", 47.36, 212.5],
  ["M9", 101.36, 47.5], ["M9", 101.36, 102.5], ["M9", 101.36, 157.5], ["M9", 101.36, 212.5],
]

# Scan is stitched by the flow: every flop but the synchronizers' and the reset
# synchronizers' becomes a scan flop, and the scan ports, which the RTL leaves
# unread or tied low, are wired to the chains. Functional mode holds scan_en and
# test_mode at 0.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops swapped in and chains stitched by the flow after synthesis"

# Registers are word aligned, and no register has a field above bit 23
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
  "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the APB address is word aligned and the widest register field (LIMIT) ends at bit 23"

# Crossings between clk and pclk, and the reset pins (plan, Clocks, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_link.config_ack", "u_link.config_need", "u_link.status_req", "u_regs.config_req", "u_regs.status_ask", "u_regs.status_ack"]
reason = "request and acknowledge lines of the configuration and status handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized at assertion and release by three flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.meta_q"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized at assertion and release by three flops"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.sync_q"]
reason = "the core's synchronized reset, read on pclk through a two-stage synchronizer as STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_link.status_send_unrepairable", "u_link.status_send_pairs", "u_link.status_send_last", "u_link.status_send_cycles", "u_link.status_send_candidates"]
reason = "counters held stable while the status request is up, taken on pclk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_send_configured", "u_regs.config_send_sr", "u_regs.config_send_sc", "u_regs.config_send_limit"]
reason = "configuration held stable while the configuration request is up, taken on clk after the synchronized request"
