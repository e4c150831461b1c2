# The block's own figures (included by the Makefile at the repository root):
# Vt mix, clock gating, partition utilization and the static IR drop of both
# levels with their sum (design review, DR-10). Each figure names the file it
# comes from and that file's sha256. The run fails when an input or a figure
# is missing, a level's drop exceeds its share, the sum exceeds 2.5% or the
# block's SLVT share exceeds 28% of cells.
BLOCK_PART_REPORT ?= build/signoff/pob_part-base/report.json
BLOCK_TOP_REPORT  ?= build/signoff/pob_top-base/report.json
BLOCK_FIGURES     := build/reports/block_figures.txt

.PHONY: block-figures
# Phony: the check reads the sign-off reports and netlists as they stand now.
block-figures:
	@mkdir -p $(dir $(BLOCK_FIGURES))
	tclsh flow/common/block_figures.tcl -part_report $(BLOCK_PART_REPORT) -top_report $(BLOCK_TOP_REPORT) \
	  -part_netlist $(PB)/final.v -top_netlist $(TB)/final.v \
	  -part_floorplan $(PB)/reports/floorplan_summary.txt $(BLOCK_FIGURES) \
	  || { cut -d'|' -f1 $(BLOCK_FIGURES); exit 1; }
	@cut -d'|' -f1 $(BLOCK_FIGURES)
