# Thunersee-POB partition (pob_part): limits from the block implementation specification.
# Placed eight times in the top. Its port budgets follow the top's and are the project's own.
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the estimate of 21,000 cells a partition

[limits]
ir_drop_pct = 2.5                  # static drop per rail (Targets)

[routing]
top_layer = "M5"                   # partitions M1 to M5 (Targets: Layers)
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5     # each SRAM taken as accessed every cycle (Targets: Static IR drop)

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # core clock 900 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.030]    # hold 8 ps, setup 30 ps

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # frozen outline 141.696 x 114.48 um: 55% utilization with the final revision (Targets: Partitions)
min = 16221.3
max = 16221.4
