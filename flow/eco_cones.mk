# Functional ECO revisions. Each starts from the final revision's signed-off
# layouts and sign-off's parasitics of them, and takes the changed
# registers' cones from its own synthesized netlist (flow/common/eco_cones.tcl).
ECO_FROM     := final
ECO_PART     := build/pob_part/$(ECO_FROM)
ECO_TOP      := build/pob_top/$(ECO_FROM)
ECO_PART_SO  ?= build/so/pob_part-$(ECO_FROM)-parasitics
ECO_TOP_SO   ?= build/so/pob_top-$(ECO_FROM)-parasitics
ECO_FILES    := flow/common/eco_netlist.tcl flow/common/eco_cones.tcl flow/common/stage.tcl flow/common/timing.tcl $(PNR_FILES) $(EQ_DIFF_FILES)

.PHONY: part-eco-cones top-eco-cones part-eco-except top-eco-except part-eco-eq top-eco-eq
part-eco-cones: $(PB)/eco.done
top-eco-cones: $(TB)/eco.done

ifneq ($(filter $(VARIANT),$(ECO_VARIANTS)),)

# cones of the changed registers: the equivalence checker lists the points
# at which the new netlist differs from the final revision's, whose
# registers and clocks the first session writes, and the second writes the
# cones from the new netlist
ECO_DIFF_pob_part := -clock clk -hold scan_en=0
ECO_DIFF_pob_top  := -clock clk -clock reg_clk -hold scan_en=0 -lib $(PB)/pob_part_SS.lib
define eco_cones
	$(EQ_DIFF) -top $(1) -golden $(3)/synth.v -candidate $(2)/synth.v -out $(2)/eco_diff -list $(2)/eco_diff.txt $(ECO_DIFF_$(1))
	POB_LEVEL=$(1) POB_DIR=$(2) POB_PART=$(PB) POB_NETLIST=$(3)/synth.v POB_ECO_OUT=$(2)/eco_reference.txt \
	  $(PNR) -log $(2)/logs/eco_reference.log flow/common/eco_netlist.tcl > /dev/null
	POB_LEVEL=$(1) POB_DIR=$(2) POB_PART=$(PB) POB_NETLIST=$(2)/synth.v POB_ECO_REFERENCE=$(2)/eco_reference.txt \
	  POB_ECO_DIFF=$(2)/eco_diff.txt POB_ECO_OUT=$(2)/eco_cones.tcl \
	  $(PNR) -log $(2)/logs/eco_cones.log flow/common/eco_netlist.tcl > /dev/null
	@cat $(2)/reports/$(VARIANT)_cones_summary.txt
endef

$(PB)/eco.key: $(PB)/synth.done FORCE
	$(call key,$(ECO_PART)/final.odb $(ECO_PART)/synth.v $(PB)/synth.v $(ECO_PART_SO)/parasitics/SS.spef $(ECO_PART_SO)/parasitics/FF.spef $(PART_SDC) $(PART_SETUP) flow/pob_part/$(VARIANT).tcl flow/common/finish.tcl $(ECO_FILES),)
$(PB)/eco.done: $(PB)/eco.key
	$(call eco_cones,pob_part,$(PB),$(ECO_PART))
	cp $(ECO_PART)/final.odb $(PB)/final.odb
	POB_DIR=$(PB) POB_SDC=$(PART_SDC) POB_SPEF="ss $(ECO_PART_SO)/parasitics/SS.spef ff $(ECO_PART_SO)/parasitics/FF.spef" \
	  POB_ECO_CONES=$(PB)/eco_cones.tcl $(PNR) -log $(PB)/logs/$(VARIANT).log flow/pob_part/$(VARIANT).tcl > /dev/null
	@cat $(PB)/reports/$(VARIANT)_summary.txt
	cp $< $@

# the routed picture alone, since placement and global route are the final's
$(PB)/images.key: $(PB)/eco.done FORCE
	$(call key,$(PB)/final.def flow/common/image.tcl,)
$(PB)/images.done: $(PB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(PB)/final.def POB_PNG=$(PART_IMG)_route.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(PB)/logs/image_route.log 2>&1
	cp $< $@

# The top's cones stop at the partitions, whose views are the new revision's.
$(TB)/eco.key: $(TB)/synth.done FORCE
	$(call key,$(ECO_TOP)/final.odb $(ECO_TOP)/synth.v $(TB)/synth.v $(ECO_TOP_SO)/parasitics/SS.spef $(ECO_TOP_SO)/parasitics/FF.spef $(PART_STAMP) $(PART_VIEWS) $(PB)/final.gds $(TOP_SDC) $(TOP_SETUP) flow/pob_top/$(VARIANT).tcl flow/pob_top/finish.tcl flow/pob_top/constraints.tcl flow/common/finish.tcl $(ECO_FILES),)
$(TB)/eco.done: $(TB)/eco.key
	$(call eco_cones,pob_top,$(TB),$(ECO_TOP))
	cp $(ECO_TOP)/final.odb $(TB)/final.odb
	POB_DIR=$(TB) POB_PART=$(PB) POB_SDC=$(TOP_SDC) POB_SO=$(ECO_TOP_SO) POB_ECO_CONES=$(TB)/eco_cones.tcl \
	  $(PNR) -log $(TB)/logs/$(VARIANT).log flow/pob_top/$(VARIANT).tcl > /dev/null
	@cat $(TB)/reports/$(VARIANT)_summary.txt
	cp $< $@

$(TB)/images.key: $(TB)/eco.done FORCE
	$(call key,$(TB)/final.def $(PB)/pob_part.lef flow/common/image.tcl,)
$(TB)/images.done: $(TB)/images.key
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen POB_DEF=$(TB)/final.def POB_PNG=$(TOP_IMG)_route.png POB_EXTRA_LEF=$(PB)/pob_part.lef \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/image.tcl > $(TB)/logs/image_route.log 2>&1
	cp $< $@

# The [frozen] except list in the sign-off configuration must be the one
# that the ECO stage wrote (ECO_EXCEPT=write copies it there).
ECO_EXCEPT ?= check
part-eco-except: $(PB)/eco.done
	tclsh flow/common/eco_except.tcl $(ECO_EXCEPT) signoff/pob_part-$(VARIANT).toml $(PB)/reports/$(VARIANT)_except.txt
top-eco-except: $(TB)/eco.done
	tclsh flow/common/eco_except.tcl $(ECO_EXCEPT) signoff/pob_top-$(VARIANT).toml $(TB)/reports/$(VARIANT)_except.txt

# the new synthesized netlist, which sign-off's equiv takes as files.synth,
# against the patched RTL with scan_en at 0
part-eco-eq: $(PB)/synth.done
	POB_RTL="$(PART_RTL)" $(EQ) -top pob_part -netlist $(PB)/synth.v -stages $(PB)/stages -out $(PB)/eq_synth \
	  -clock clk -hold scan_en=0
top-eco-eq: $(TB)/synth.done
	POB_RTL="$(TOP_RTL)" $(EQ) -top pob_top -netlist $(TB)/synth.v -stages $(TB)/stages -out $(TB)/eq_synth \
	  -clock clk -clock reg_clk -hold scan_en=0 -blackbox pob_part

endif
