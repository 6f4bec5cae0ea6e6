# Dunstable-DPE, from the statement of work: IHP SG13G2, 120 MHz core, 60 MHz firmware clock
kind = "block"
kit = "ihp-sg13g2"

# A ceiling, not the plan: about 32,000 cells are planned, and synthesis settings alone move the
# count by half, so the setting is twice the plan (synthesis may give at most 1.5 times it)
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, by mode. func: core 120 MHz, firmware 60 MHz. shift: scan shift at 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fw_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Drivers and loads, every port in every mode
[[timing.port]]
name = ["clk", "fw_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Host side, north edge: SD interface and command decoder
[[timing.port]]
name = ["desc_*", "ready_map*", "host_*"]
modes = ["func"]
input_ns = [0.1, 4.2]
output_ns = [0.0, 4.2]

# Flash side, south edge: ECC and flash interface manager
[[timing.port]]
name = ["die_*", "fill*", "drain*"]
modes = ["func"]
input_ns = [0.1, 3.3]
output_ns = [0.0, 3.3]

# Register port, west edge, on the firmware clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.1, 6.7]
output_ns = [0.0, 6.7]

# Test ports in both modes, and every port in scan shift
[[timing.port]]
name = ["scan_*", "test_mode"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_sector_cycles"
max = 128

# Outline, fixed at RTL freeze: 3:2 at 52% starting utilization of the frozen RTL's cells and the
# 13 macros gives a core of 2,690.40 x 1,791.72 um and a die of 2,740.32 x 1,844.64 um
[[goal]]
figure = "die_area_um2"
max = 5060000

# Power recovery after release 1.0 (44.96 mW on dpe, 45.97 mW on dpe_huf): the workload run's
# power at the typical corner, on both steppings, with every other limit kept
[[goal]]
figure = "power_mw"
max = 40.0
