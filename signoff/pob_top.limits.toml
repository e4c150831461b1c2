# Thunersee-POB top (pob_top): limits from the block implementation specification.
kind = "block"
kit = "asap7"
cells = 30000                      # the top's own cells; ceiling: twice the estimate of 15,000

[limits]
ir_drop_pct = 2.5                  # static drop per rail (Targets)

[routing]
top_layer = "M7"                   # top to M7 (Targets: Layers)
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # core clock 900 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.030]    # hold 8 ps, setup 30 ps

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                    # register-port clock 200 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]                    # every port, every mode: the outside driver and load
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["gc*_vld", "gc*_data", "gc*_sb"]
modes = ["func"]
input_ns = [0.0, 0.445]            # cluster data in 445 ps

[[timing.port]]
name = ["gc*_crd"]
modes = ["func"]
output_ns = [0.0, 0.610]           # credits out 610 ps

[[timing.port]]
name = ["asg_vld", "asg_seq", "asg_cl", "asg_rdy"]
modes = ["func"]
input_ns = [0.0, 0.500]            # assignment link 500 ps
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ras_vld", "ras_data", "ras_sb", "ras_rdy"]
modes = ["func"]
input_ns = [0.0, 0.500]            # raster output 500 ps
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_req", "reg_wr", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 2.5]              # register port 2.5 ns
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_stream_gbps"       # FIGURE stream_gbps: one beat a cycle out of the owning partition
min = 230.0

[[goal]]
figure = "bench_max_handoff_cycles"   # FIGURE handoff_cycles: head-of-order advance to first beat
max = 8

[[goal]]
figure = "die_area_um2"            # frozen outline 1,218.672 x 144.72 um: the strip of about 9:1 (Targets: Outline)
min = 176366.2
max = 176366.3
