# Dunstable-DPE second stepping, hit-under-fill, as a functional ECO on the routed base revision
include = ["signoff/dpe.limits.toml", "signoff/dpe_power_sources.toml"]
design = "design_huf.json"
patience = 4

# The flow variant that holds dpe's final layout, which make huf starts from: the timing ECO's
# (eco), as in signoff/dpe.toml
[vars]
base = "eco"

# The patched RTL's synthesis, and the ECO's layout in the flow variant huf
[files]
synth = "build/dpe/results/ihp-sg13g2/dpe/huf/1_2_yosys.v"
odb = "build/dpe/results/ihp-sg13g2/dpe/huf/6_final.odb"
gds = "build/dpe/results/ihp-sg13g2/dpe/huf/6_final.gds"

# The kit's extra DRC rules are left out as for the base revision, whose GDS this one shares
# outside the ECO's cells and wires.
[decks]
extra_rules = false

# Frozen from the base revision's final layout
# Macros, pins and the clock tree stay as they are. Placement holds every other cell too, except
# where the ECO works: the directory loses the logic that its new hit condition leaves without
# loads, the bank arbiters take their spare flops under new names, and the repair passes' sizing
# made the legalization move six buffers of the top level to free sites beside their old places
# (make huf on route-17's final database, which make signoff rebuilds, run huf-8; on route-16's,
# run huf-6 moved four, two of them the same). The check refuses a name that matches no change, and counts
# no diode or filler cell.
[frozen]
start = "build/dpe/results/ihp-sg13g2/dpe/$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_directory/*", "g_bank[*].u_bank/*", "spare_*"]
reason = "hit-under-fill changes the directory's hit condition and each bank arbiter's grant; the ECO removes the directory logic that the new condition leaves without loads (cells that synthesis names, found by their logic cone, so the whole unit is named) and renames the spare flops that become the arbiters' turn and refusal flags; its repair passes may resize only cells of these units, and add cells anywhere, so that no other base cell moves"

# Cells that the ECO adds, moves or resizes, together
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 400

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/dpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched and clock gates get their test enable after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement and clock-gate test enables joined to scan_en after synthesis"

# Power and IR drop on the workload run
# The feed points come from the included file. The window starts once both resets have been
# released, about 0.26 us into the run.
[power]
mode = "func"
workload = "test=workload"
from_ns = 1000

# Clock-domain crossings and resets
# Each reset is asserted at once and released by a two-stage synchronizer on its own clock. In
# shift the synchronizers are bypassed by test_mode, so the reset entries hold in func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.released"]
modes = ["func"]
reason = "core reset, released through u_rst_sync on clk"

[[crossing]]
scheme = "reset"
from = ["fw_rst_n"]
to = ["u_fw_rst_sync.meta", "u_fw_rst_sync.released"]
modes = ["func"]
reason = "firmware reset, released through u_fw_rst_sync on fw_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "fw_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the flops' resets directly and holds them high while the chains shift"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.x_req"]
to = ["u_regs.u_req_sync.meta"]
reason = "request of the four-phase handshake, synchronized into clk by u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.x_ack", "u_rst_sync.released"]
to = ["u_reg_port.u_sync.meta"]
reason = "acknowledge of the handshake and the synchronized core reset, both synchronized into fw_clk by u_reg_port.u_sync"

# Register port data, held while the other side samples it
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.x_write", "u_reg_port.x_addr", "u_reg_port.x_wdata"]
reason = "loaded only while x_req and the synchronized x_ack are low, and read by the core only once the synchronized x_req is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.x_rdata", "u_regs.x_err"]
to = ["u_reg_port.reg_rdata", "u_reg_port.reg_err"]
reason = "loaded when the core performs the access, before x_ack rises, and taken on fw_clk only once the synchronized x_ack is high"

# Ports that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["die_req_data[0]", "die_req_data[1]", "die_req_data[2]", "die_req_data[3]", "die_req_data[4]", "die_req_data[5]"]
reason = "bits 5:0 of the die request are reserved and driven to 0 (interface, Die requests)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "register addresses are word aligned and CONFIG, the only writable register, holds bits 3:0 (interface, Register port)"
