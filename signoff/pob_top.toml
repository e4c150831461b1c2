include = ["signoff/pob_top.limits.toml", "signoff/pob_top-$variant.toml"]
name = "pob_top-$variant"
design = "designs/pob_top-$variant.json"

[vars]
variant = "base"                   # base, final or eco1 (project specification, section Levels and names)
part_views = "build/pob_part/$variant"   # the partition's Liberty views (-D part_views=FOLDER for another set)

[files]
synth = "build/pob_top/$variant/synth.v"
def = "build/pob_top/$variant/final.def"
gds = "build/pob_top/$variant/final.gds"

# one SDC for both modes, sign-off sets SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/pob_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pob_top/func.sdc"]

[[macro]]
name = "fakeram_256x128"           # inside each partition

# The partition is hardened once and placed eight times (u_part0 to u_part7),
# with views from its own run of the same revision.
[[macro]]
name = "pob_part"
lef = "build/pob_part/$variant/pob_part.lef"
gds = "build/pob_part/$variant/final.gds"
lib = { slow = "$part_views/pob_part_SS.lib", typical = "$part_views/pob_part_TT.lib", fast = "$part_views/pob_part_FF.lib" }

# port budgets that the requirements leave open (port budgets document)
# Scan ports in functional mode get 500 ps like the other south-edge ports,
# and every port in shift gets half the 10 ns period.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# crossings (project specification, sections 9.1, 11 and pob_regs)
# rst_n is asynchronous at the pin, and a synchroniser wrapper (pob_sync)
# takes it into each domain (u_sync_rst_c on clk, u_sync_rst_r on reg_clk).
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "outside pin, asynchronous; a two-flop pob_sync in each domain, u_sync_rst_c on clk and u_sync_rst_r on reg_clk"

# The register port's crossings follow the revision's handshake, and stand
# in its own file.

# Scan flops and chains are inserted in layout, and the RTL has the ports
# with outputs tied low (project specification, section Scan chains).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; scan_en is 0 in functional mode"

# coverage exclusions, unreachable code
# The mutants check still draws from this logic.
[[coverage.exclude]]
module = "pob_drain"
text = ["default: st_q <= IDLE;"]
reason = "st_q holds one of five state codes from reset on; no input leads to the three unused codes"

# DR-10 (project specification, section Power and IR drop)
# Each level is held to its share of the 2.5% static drop per rail, 1.5%
# inside the partition and 1.0% for the top's grid. The locked limit stays
# 2.5%.
[[goal]]
figure = "ir_drop_pct"
max = 1.0
