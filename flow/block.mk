# block figures (DR-10)
BLOCK_PART_REPORT ?= build/signoff/pob_part-base/report.json
BLOCK_TOP_REPORT  ?= build/signoff/pob_top-base/report.json
BLOCK_FIGURES     := build/reports/block_figures.txt
BLOCK_PART_FLOORPLAN ?= $(PB)/reports/floorplan_summary.txt

.PHONY: block-figures
# phony, because the check reads the reports and netlists as they stand
block-figures:
	@mkdir -p $(dir $(BLOCK_FIGURES))
	tclsh flow/common/block_figures.tcl -part_report $(BLOCK_PART_REPORT) -top_report $(BLOCK_TOP_REPORT) \
	  -part_netlist $(PB)/final.v -top_netlist $(TB)/final.v \
	  -part_floorplan $(BLOCK_PART_FLOORPLAN) $(BLOCK_FIGURES) \
	  || { cut -d'|' -f1 $(BLOCK_FIGURES); exit 1; }
	@cut -d'|' -f1 $(BLOCK_FIGURES)
