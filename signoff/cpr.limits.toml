kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000

[limits]
# The sign-off counts each memory at the stand-in Liberty's power at the workload (about 5.85 mW),
# above the 1.5 mW budget; [power] macro_mw can only add to it.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"


# CORNERS
[[corner]]
name = "SS"                        # 0.63 V, 100 C
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176               # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]                    # from the equalizer
name = ["eq_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]                    # to the demapper
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 0.423]
load_ff = 4.0

[[timing.port]]                    # to the front-end derotators, across the die
name = ["fe_*"]
modes = ["func"]
output_ns = [0.0, 0.518]
load_ff = 10.0

[[timing.port]]                    # scan ports, observed only in shift
name = ["scan_*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan shift
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_symbols_per_cycle"  # east-bus symbols per cycle, sustained workload
min = 4.0

[[goal]]
figure = "die_area_um2"            # outline of the frozen RTL at 51% starting utilization, 2:3
max = 16470
