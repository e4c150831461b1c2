# Top stages (included by the Makefile at the repository root).
# ---------------------------------------------------------------- top
top-synth: $(TB)/synth.done
top-floorplan: $(TB)/floorplan.done
top-place: $(TB)/place.done
top-images: $(TB)/images.done

$(TB)/synth.key: FORCE
	$(call key,$(TOP_RTL) $(TOP_SDC) $(TOP_SETUP) flow/common/synth.tcl flow/pob_top/synth.tcl flow/common/synth_counts.tcl,threads=$(THREADS))
$(TB)/synth.done: $(TB)/synth.key
	@mkdir -p $(TB)/logs
	POB_OUT=$(TB) POB_SDC=$(TOP_SDC) POB_RTL="$(TOP_RTL)" \
	  $(GATESYN) flow/pob_top/synth.tcl > $(TB)/logs/synth.log 2>&1 || { tail -20 $(TB)/logs/synth.log; exit 1; }
	tclsh flow/common/synth_counts.tcl $(TB)/synth_cells.txt $(TB)/synth_counts.txt
	@grep -h "FLOW-040" $(TB)/logs/synth.log; cat $(TB)/synth_counts.txt
	cp $< $@

PART_VIEWS := $(PB)/pob_part.lef $(PB)/pob_part_SS.lib $(PB)/pob_part_FF.lib

$(TB)/floorplan.key: $(TB)/synth.done $(PB)/views.done FORCE
	$(call key,$(TB)/synth.v $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/floorplan.tcl flow/common/laypnr.tcl,)
$(TB)/floorplan.done: $(TB)/floorplan.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(LAYPNR) -log $(TB)/logs/floorplan.log flow/pob_top/floorplan.tcl > /dev/null
	cp $< $@

$(TB)/place.key: $(TB)/floorplan.done FORCE
	$(call key,$(TB)/floorplan.odb $(PART_VIEWS) $(TOP_SDC) $(TOP_SETUP) flow/pob_top/place.tcl flow/common/laypnr.tcl flow/common/scan.tcl flow/common/timing.tcl,)
$(TB)/place.done: $(TB)/place.key
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) $(LAYPNR) -log $(TB)/logs/place.log flow/pob_top/place.tcl > /dev/null
	@cat $(TB)/reports/place_summary.txt
	cp $< $@

$(TB)/images.key: $(TB)/place.done FORCE
	$(call key,$(TB)/place.def $(PB)/pob_part.lef flow/common/image.tcl,)
$(TB)/images.done: $(TB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(TB)/place.def POB_PNG=doc/img/pob_top_place.png POB_EXTRA_LEF=$(PB)/pob_part.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TB)/logs/image.log 2>&1
	cp $< $@

