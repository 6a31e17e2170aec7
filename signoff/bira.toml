# Release 1.2: release 1.1's final database with the fuse-word parity and revision
# ECO. Release 1.1's own configuration is the one at its commit, which the base
# build runs.
include = "signoff/bira.limits.toml"
design = "eco/design.json"
patience = 4

# the ECO's folder; -D eco=... judges another build of it
[vars]
eco = "build/eco/flow"

# the changed RTL's synthesis, with the flow's own settings
[files]
synth = "$eco/1_synth.v"
odb = "$eco/7_final.odb"
gds = "$eco/7_final.gds"

# Everything stays as release 1.1 left it but for the patch's own cells. The new
# cells (eco_1 to eco_92) count as no change to the kept items, and the patch adds
# no clock sink. The cells excepted here are the 19 that drove the five changed
# registers' old data inputs and read nothing else, which the patch removes
# (build/eco/flow/reports/eco_removed.txt).
[frozen]
start = "build/base/build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_73814_", "_73815_", "_73816_", "_73817_", "_73818_", "_73819_",
  "_86784_", "_86785_", "_86812_", "_86813_", "_86814_", "_86815_", "_86816_", "_86817_", "_86818_",
  "_89235_", "_89236_", "_89252_", "_89253_"]
reason = "the logic of release 1.1 that computed the old next state of the two FIFO entries' bits 24 and 16 and of PARAMS bit 8, removed by the patch since the new cells replace it and nothing else reads it"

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
from = ["u_link.config_ack", "u_link.config_need", "u_link.status_req", "u_regs.config_req", "u_regs.counters_valid_q", "u_regs.status_ack"]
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
