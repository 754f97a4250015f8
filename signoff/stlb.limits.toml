# Seaside-STLB sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 3.0               # static drop on VDD and on VSS

[routing]
top_layer = "M7"                # the product stack has no M8 or M9
top_supply_layer = "M7"

[timing]
max_delay_ns = 1.0              # crossings between pclk and core_clk: one core_clk period

[[timing.clock]]
name = "core_clk"               # 1.0 GHz grade; it also serves the 900 MHz part
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "core_clk"               # clock pins, driven by the core's clock tree
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lk*"                    # lookup requests in, request ready and responses out
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fl_*"                   # flush
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "inv_*"                  # invalidation
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ctx_*"                  # translation context
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_*"                  # AXI4 read port to the L2, across the core
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "p*"                     # APB and its reset
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                      # scan ports in the functional mode
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                      # every other port in scan shift
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[power]
macro_mw.fakeram_256x128 = 5.0  # per STLB macro at full activity
macro_mw.fakeram7_128x64 = 2.0  # per walk cache macro at full activity

[[goal]]
figure = "bench_spread_lookups_per_kcycle"   # hits spread over both banks
min = 1990

[[goal]]
figure = "bench_collide_lookups_per_kcycle"  # hits that all collide on one bank
min = 995

[[goal]]
figure = "bench_walks_in_flight_pct"         # peak concurrent walks, per cent of the miss-status registers
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"          # longest uncontended hit, request to response
max = 5

[[goal]]
figure = "die_area_um2"                      # the smaller outline of release 1.4: 85% of 45,785 um2
max = 38900
