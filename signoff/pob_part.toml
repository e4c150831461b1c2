# Thunersee-POB partition (pob_part), as implemented. Limits: the locked
# pob_part.limits.toml (block implementation specification). The port budgets
# below are the project's own (port budgets document).
include = ["signoff/pob_part.limits.toml", "signoff/pob_part-$variant.toml"]
name = "pob_part-$variant"
design = "designs/pob_part-$variant.json"

[vars]
variant = "base"                   # base or final (project specification, section Levels and names)

[files]
synth = "build/pob_part/$variant/synth.v"
def = "build/pob_part/$variant/final.def"
gds = "build/pob_part/$variant/final.gds"

# One SDC serves both modes; signoff sets SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["flow/pob_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pob_part/func.sdc"]

[[macro]]
name = "fakeram_256x128"           # u_b0_lo, u_b0_hi, u_b1_lo, u_b1_hi

# Partition port budgets (port budgets document): every port is registered at
# the edge, so the partition owns 250 ps of the cycle at each port in
# functional mode and 2,500 ps in shift; the delay outside counts from the mean
# clock arrival at its registers.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "scan_in", "gc_vld", "gc_data", "gc_sb", "ann_vld", "ann_seq", "gnt_vld", "gnt_seq",
        "drn_stop", "cfg_en", "cfg_rsv"]
modes = ["func"]
input_ns = [0.0, 0.831]            # 1.111 - 0.030 - 0.250

[[timing.port]]
name = ["scan_out", "gc_crd", "drn_vld", "drn_data", "drn_sb", "sts_beat", "sts_drop", "sts_trunc"]
modes = ["func"]
output_ns = [0.0, 0.831]

[[timing.port]]
name = ["rst_n", "scan_in", "gc_vld", "gc_data", "gc_sb", "ann_vld", "ann_seq", "gnt_vld", "gnt_seq",
        "drn_stop", "cfg_en", "cfg_rsv"]
modes = ["shift"]
input_ns = [0.0, 7.47]             # 10.0 - 0.030 - 2.5

[[timing.port]]
name = ["scan_out", "gc_crd", "drn_vld", "drn_data", "drn_sb", "sts_beat", "sts_drop", "sts_trunc"]
modes = ["shift"]
output_ns = [0.0, 7.47]

# Scan: flops are swapped and chains stitched in layout; the RTL has the ports,
# outputs tied low (project specification, section Scan chains).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; scan_en is 0 in functional mode"

# DR-10: each level is held to its share of the 2.5% static drop per rail
# (project specification, section Power and IR drop): 1.5% inside the
# partition, 1.0% for the top's grid.
# The locked limit stays 2.5%; this goal is the project's own bar.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Coverage exclusions: code that no input can reach, by the reasons given
# (the mutants check still draws from this logic).
[[coverage.exclude]]
module = "pob_drain"
text = ["default: st_q <= IDLE;"]
reason = "st_q holds one of five state codes from reset on; no input leads to the three unused codes"
