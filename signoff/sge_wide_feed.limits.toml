# Mandaue-SGE, level sge_wide_feed (flat, derivative with the gradient ring in two 128x64 macros, on sge_low_power's RTL in sge's outline): the specification's limits

kind = "block"
kit = "asap7"
cells = 89000                   # ceiling: twice the 44,500 cells planned as placed at five rows

[limits]
ir_drop_pct = 2                 # static drop per rail

[routing]
top_layer = "M7"                # signal routing M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]                         # SRAM power for IR analysis
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_128x64 = 3.0       # no figure in the requirements; taken at the 256x64 figure, since an access moves the same 64 bits

# clocks: named entries ahead of the catch-alls, each with its modes
[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 1.8868              # clk divided by two
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.9434              # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# ports by edge, functional mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.38]          # west, tile buffer adjacent
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.42]          # east, NoC bridge farther
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.94]          # north, in the 1,887 ps lite_clk period
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

# scan ports in every mode, and every port in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8.0

[[goal]]
figure = "bench_indices_per_cycle"   # FIGURE indices_per_cycle from the workload run
min = 4.3                            # the wider gradient port lets the five rows bind, about 4.49 derived

[[goal]]
figure = "die_area_um2"              # sge's outline, 168.912 x 168.480 um
max = 28458.3

[[goal]]
figure = "energy_per_position_pj"    # standard-cell power on the bench workload at TT over positions per second at 1.06 GHz
value = "(clock_power_mw + sequential_power_mw + combinational_power_mw) / (bench_indices_per_cycle * 1.06)"
max = 5.55                           # sge_low_power's 21.711 mW at 3.688 positions per cycle is 5.554, rounded down
