# mancos_tm: inner-tracker-to-TPC track matcher, one flat ASAP7 block.
kind = "block"
kit = "asap7"
cells = 176000                 # ceiling on synthesized cells, twice the first planned 88,000

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry the supply grid

[power]
# Full-access macro power on top of the macros' own Liberty figures.
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

[timing]
max_delay_ns = 0.709           # longest bound on a crossing or an asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709              # core, 1.41 GHz
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                # register ring, 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.12]

# Clocks: scan shift mode, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports: ITS track stream, west edge
[[timing.port]]
name = ["its_tdata*", "its_tvalid", "its_tlast"]
modes = ["func"]
input_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["its_tready"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports: TPC track stream, north edge
[[timing.port]]
name = ["tpc_tdata*", "tpc_tvalid", "tpc_tlast"]
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["tpc_tready"]
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports: match stream to the refit block, east edge
[[timing.port]]
name = ["match_tdata*", "match_tvalid", "match_tlast"]
modes = ["func"]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["match_tready"]
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports: register ring, south edge, timed to ring_clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports: all others (scan and test pins) in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports: every port in scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained scoring rate on the workload run
[[goal]]
figure = "bench_candidates_per_lane_cycle"
min = 0.95

# Outline, fixed at RTL freeze with LANES = 2: 389.178 x 319.680 um at 56% utilization
[[goal]]
figure = "die_area_um2"
min = 124400.0
max = 124425.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.3
