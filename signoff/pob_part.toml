include = ["signoff/pob_part.limits.toml", "signoff/pob_part-$variant.toml"]
name = "pob_part-$variant"
design = "designs/pob_part-$variant.json"

[vars]
variant = "base"                   # base, final or eco1 (project specification, section Levels and names)

[files]
synth = "build/pob_part/$variant/synth.v"
def = "build/pob_part/$variant/final.def"
gds = "build/pob_part/$variant/final.gds"

# one SDC for both modes, sign-off sets SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/pob_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pob_part/func.sdc"]

[[macro]]
name = "fakeram_256x128"           # u_b0_lo, u_b0_hi, u_b1_lo, u_b1_hi

# partition port budgets (port budgets document)
# Every port is registered at the edge, so the partition owns 250 ps of the
# cycle at each port (2,500 ps in shift), counted from the mean clock arrival.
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

# Scan flops and chains are inserted in layout, and the RTL has the ports
# with outputs tied low (project specification, section Scan chains).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; scan_en is 0 in functional mode"

# DR-10 (project specification, section Power and IR drop)
# Each level is held to its share of the 2.5% static drop per rail, 1.5%
# inside the partition and 1.0% for the top's grid. The locked limit stays
# 2.5%.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# coverage exclusions, unreachable code
# The mutants check still draws from this logic.
[[coverage.exclude]]
module = "pob_drain"
text = ["default: st_q <= IDLE;"]
reason = "st_q holds one of five state codes from reset on; no input leads to the three unused codes"
