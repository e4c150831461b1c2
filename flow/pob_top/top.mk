top-synth: $(TB)/synth.done
top-floorplan: $(TB)/floorplan.done
top-place: $(TB)/place.done
top-cts: $(TB)/cts.done
top-route: $(TB)/route.done
top-images: $(TB)/images.done

$(TB)/synth.key: FORCE
	$(call key,$(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) $(SYNTH_FILES),threads=$(THREADS))
$(TB)/synth.done: $(TB)/synth.key
	@mkdir -p $(TB)/logs
	POB_OUT=$(TB) POB_SDC=$(TOP_SDC) POB_RTL="$(TOP_RTL)" \
	  $(SYNTH) pob_top pob_part > $(TB)/logs/synth.log 2>&1 || { tail -20 $(TB)/logs/synth.log; exit 1; }
	$(SYNTH_COUNTS) $(TB)/synth_cells.txt $(TB)/synth_counts.txt
	@$(SYNTH_SUMMARY) $(TB)/logs/synth.log; cat $(TB)/synth_counts.txt
	cp $< $@

# The partition's views are inputs by content only. They belong to the
# partition's build, which the top never starts, so its views.done stamp must
# stand.
PART_VIEWS := $(PB)/pob_part.lef $(PB)/pob_part_SS.lib $(PB)/pob_part_FF.lib
PART_STAMP := $(PB)/views.done
export POB_PART_LEF := $(PB)/pob_part.lef

# The final revision's pins come from the base's floorplan.
ifeq ($(VARIANT),final)
TOP_BASE_DEF := build/pob_top/base/floorplan.def
$(TOP_BASE_DEF): FORCE
	$(MAKE) VARIANT=base top-floorplan
endif

$(TB)/floorplan.key: $(TB)/synth.done $(TOP_BASE_DEF) FORCE
	$(call key,$(PART_STAMP) $(TB)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/floorplan.tcl flow/common/frozen_pins.tcl flow/common/stage.tcl $(PNR_FILES) $(TOP_BASE_DEF),)
$(TB)/floorplan.done: $(TB)/floorplan.key
	$(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(error VARIANT=$(VARIANT) is an ECO revision, whose layout comes from its ECO stage alone))
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) POB_BASE_DEF=$(TOP_BASE_DEF) $(PNR) -log $(TB)/logs/floorplan.log flow/pob_top/floorplan.tcl > /dev/null
	@cat $(TB)/reports/floorplan_summary.txt
	cp $< $@

$(TB)/place.key: $(TB)/floorplan.done FORCE
	$(call key,$(TB)/floorplan.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/place.tcl flow/pob_top/constraints.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/scan.tcl flow/common/timing.tcl,)
$(TB)/place.done: $(TB)/place.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(PNR) -log $(TB)/logs/place.log flow/pob_top/place.tcl > /dev/null
	@cat $(TB)/reports/place_summary.txt
	cp $< $@

# clock tree and repair at SS and FF
$(TB)/cts.key: $(TB)/place.done FORCE
	$(call key,$(TB)/place.odb $(PART_VIEWS) $(PB)/reports/cts_clock.txt $(TOP_SDC) $(TOP_SETUP) flow/pob_top/cts.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/timing.tcl flow/common/clock.tcl flow/common/regions.tcl flow/pob_top/report.tcl flow/pob_top/spine.tcl flow/pob_top/constraints.tcl flow/pob_top/restitch.tcl flow/common/scan.tcl,)
$(TB)/cts.done: $(TB)/cts.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(PNR) -log $(TB)/logs/cts.log flow/pob_top/cts.tcl > /dev/null
	@cat $(TB)/reports/cts_summary.txt
	cp $< $@

# route and final files, partitions' layout merged
# The partition's GDS is an input by content.
$(TB)/route.key: $(TB)/cts.done FORCE
	$(call key,$(TB)/cts.odb $(PART_VIEWS) $(PB)/final.gds $(TOP_SDC) $(TOP_SETUP) flow/pob_top/route.tcl flow/pob_top/finish.tcl flow/pob_top/constraints.tcl flow/common/stage.tcl $(PNR_FILES) flow/common/finish.tcl flow/common/timing.tcl,)
$(TB)/route.done: $(TB)/route.key
	$(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(error VARIANT=$(VARIANT) is an ECO revision, whose layout comes from its ECO stage alone))
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(PNR) -log $(TB)/logs/route.log flow/pob_top/route.tcl > /dev/null
	@cat $(TB)/reports/route_summary.txt
	cp $< $@

TOP_IMG := doc/img/pob_top$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

# An ECO revision's pictures come from its ECO stage (flow/eco_cones.mk),
# because these prerequisites would lay the top out anew over its final.def.
ifeq ($(filter $(VARIANT),$(ECO_VARIANTS)),)
$(TB)/images.key: $(TB)/place.done $(TB)/route.done FORCE
	$(call key,$(TB)/place.def $(TB)/final.def $(TB)/groute.segs $(TB)/reports/congestion_frame.txt $(PB)/pob_part.lef flow/common/image.tcl flow/pob_top/congestion_map.tcl,)
$(TB)/images.done: $(TB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(TB)/place.def POB_PNG=$(TOP_IMG)_place.png POB_EXTRA_LEF=$(PB)/pob_part.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TB)/logs/image.log 2>&1
	QT_QPA_PLATFORM=offscreen POB_DEF=$(TB)/final.def POB_PNG=$(TOP_IMG)_route.png POB_EXTRA_LEF=$(PB)/pob_part.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TB)/logs/image_route.log 2>&1
	tclsh flow/pob_top/congestion_map.tcl $(TB)/groute.segs $(TB)/reports/congestion_frame.txt \
	  $(TOP_IMG)_congestion.png $(TB)/reports/congestion_map.tsv
	cp $< $@
endif

# ECO from sign-off's parasitics (closing notes, ECOs), rewriting the final
# files
TOP_SO  ?= build/so/pob_top_full
ECO_CLOCK ?= 1
ECO_STAGES ?=
PART_SO ?= build/so/pob_part_full
.PHONY: top-cts top-route top-eco top-flat
# Registers that leave their leaf clock buffer after the ECO (leaf_bypass.tcl),
# where one arrives over sign-off's port-skew bound. None does on the SLVT
# tree: the final's head of chain 32, which release 1.2 moved, stood 22 ps
# early of the port registers' mean at SS once moved, and its new net broke
# the 60 ps clock slew at TT (runs/top-clock-slvt.rst).
LEAF_BYPASS ?=

top-eco: $(TB)/route.done
	@test -f $(TOP_SO)/parasitics/SS.spef || { echo "top-eco: no sign-off parasitics in $(TOP_SO)"; exit 1; }
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) POB_SO=$(TOP_SO) POB_ECO_CLOCK=$(ECO_CLOCK) POB_ECO_STAGES="$(ECO_STAGES)" \
	  $(PNR) -log $(TB)/logs/eco.log flow/pob_top/eco.tcl > /dev/null
	@cat $(TB)/reports/eco_summary.txt
	$(if $(strip $(LEAF_BYPASS)),POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) POB_LEAF_BYPASS='$(LEAF_BYPASS)' \
	  $(PNR) -log $(TB)/logs/leaf_bypass.log flow/pob_top/leaf_bypass.tcl > /dev/null && cat $(TB)/reports/bypass_summary.txt)

# flat timing across the hierarchy, both modes
top-flat:
	@mkdir -p $(TB)/reports $(TB)/logs
	for m in func shift; do \
	  POB_DIR=$(TB) POB_SDC=$(TOP_SDC) POB_SO=$(TOP_SO) POB_PART_SO=$(PART_SO) POB_MODE=$$m \
	    $(PNR) -log $(TB)/logs/flat_$$m.log flow/pob_top/flat_sta.tcl > /dev/null || st=1; \
	  cat $(TB)/reports/flat_$${m}_summary.txt 2>/dev/null || true; \
	done; exit $${st:-0}

# worst path by class on a sign-off run, both modes
.PHONY: top-margins top-cells
top-margins:
	@mkdir -p $(TB)/reports $(TB)/logs
	for m in func shift; do \
	  POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) POB_SO=$(TOP_SO) POB_MODE=$$m \
	    $(PNR) -log $(TB)/logs/margins_$$m.log flow/pob_top/margins.tcl > /dev/null; \
	  head -10 $(TB)/reports/margins_$$m.txt; \
	done

# placed cells by kind
top-cells:
	tclsh flow/pob_top/cell_kinds.tcl $(TB)/final.def $(TB)/reports/cell_kinds.txt

# report excerpts for the documents, each headed by its command
# The ECO excerpt names the run whose parasitics it read (ECO_SO).
TOP_DOC := doc/reports/pob_top
TOP_WHOLE ?= build/signoff/pob_top-base
ECO_SO ?= build/so/pob_top_timing
.PHONY: top-excerpts
top-excerpts:
	@mkdir -p $(TOP_DOC)
	for s in place cts route; do \
	  { echo "# make top-$$s   ($(TB)/reports/$${s}_summary.txt, $(TB)/reports/$${s}_classes.txt)"; \
	    cat $(TB)/reports/$${s}_summary.txt; echo; cat $(TB)/reports/$${s}_classes.txt; } > $(TOP_DOC)/$$s.txt; \
	done
	{ echo "# make top-cts   ($(TB)/reports/cts_clock.txt, hierarchy lines)"; \
	  grep -E '^(== |ss |ff )' $(TB)/reports/cts_clock.txt | tail -24; } > $(TOP_DOC)/clock.txt
	{ echo "# make top-eco TOP_SO=$(ECO_SO)   ($(TB)/reports/eco_summary.txt)"; cat $(TB)/reports/eco_summary.txt; } > $(TOP_DOC)/eco.txt
	for m in func shift; do \
	  { echo "# make top-flat TOP_SO=$(TOP_WHOLE) PART_SO=build/signoff/pob_part-base   ($(TB)/reports/flat_$${m}_summary.txt)"; \
	    cat $(TB)/reports/flat_$${m}_summary.txt; } > $(TOP_DOC)/flat_$$m.txt; done
	for m in func shift; do \
	  { echo "# make top-margins TOP_SO=$(TOP_WHOLE)   ($(TB)/reports/margins_$$m.txt, table)"; \
	    sed -n '2,10p' $(TB)/reports/margins_$$m.txt; } > $(TOP_DOC)/margins_$$m.txt; done
	{ echo "# make top-cells   ($(TB)/reports/cell_kinds.txt)"; cat $(TB)/reports/cell_kinds.txt; } > $(TOP_DOC)/cells.txt
	{ echo "# make top-gaps   ($(TB)/reports/gaps.txt)"; cat $(TB)/reports/gaps.txt; } > $(TOP_DOC)/gaps.txt
	tclsh flow/common/so_excerpt.tcl $(TOP_WHOLE)/report.json \
	  "signoff run signoff/pob_top.toml --record   (out: $(TOP_WHOLE))" \
	  $(TOP_DOC)/signoff.txt $(TOP_DOC)/timing.txt
