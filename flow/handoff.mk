HANDOFF := build/handoff/$(VARIANT)
HANDOFF_PART := $(HANDOFF)/pob_part
HANDOFF_TOP := $(HANDOFF)/pob_top
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# parasitics come from the level's whole sign-off run if it was made on the
# layout handed off, else from a parasitics-only run of the hand-off's own.
HANDOFF_PART_RUN ?= build/signoff/pob_part-$(VARIANT)
HANDOFF_TOP_RUN ?= build/signoff/pob_top-$(VARIANT)

# $(call handoff_views,LEVEL,FOLDER): every file of a level's hand-off
handoff_views = $(foreach s,odb def gds v lef,$(2)/$(1).$(s)) \
  $(foreach c,$(HANDOFF_CORNERS),$(2)/$(1)_$(c).lib $(2)/$(1)_$(c).spef) \
  $(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(2)/$(1)_$(m)_$(c).sdc))

.PHONY: handoff handoff-all
# every revision, after make signoff has built and signed off their layouts
handoff-all:
	$(MAKE) handoff VARIANT=base
	$(MAKE) handoff VARIANT=final
	for v in $(ECO_VARIANTS); do $(MAKE) handoff VARIANT=$$v || exit 1; done

# An ECO revision's top layout comes from its ECO stage.
TOP_LAYOUT := $(if $(filter $(VARIANT),$(ECO_VARIANTS)),$(TB)/eco.done,$(TB)/route.done)
TOP_LAYOUT_GOAL := $(if $(filter $(VARIANT),$(ECO_VARIANTS)),top-eco-cones,top-route)

# the levels are built in turn: the top's stages read the partition's views
# but never start its build.
handoff:
	$(MAKE) part-views
	$(MAKE) $(TOP_LAYOUT_GOAL)
	$(MAKE) $(HANDOFF)/manifest.txt

# partition layout, with the LEF and Liberty of its views stage
$(HANDOFF_STAMPS)/part_layout.key: $(PB)/views.done FORCE
	$(call key,$(PB)/final.odb $(PB)/final.def $(PB)/final.gds $(PB)/final.v $(PB)/pob_part.lef $(foreach c,$(HANDOFF_CORNERS),$(PB)/pob_part_$(c).lib),)
$(HANDOFF_STAMPS)/part_layout.done: $(HANDOFF_STAMPS)/part_layout.key
	@mkdir -p $(HANDOFF_PART)
	for s in odb def gds v; do cp $(PB)/final.$$s $(HANDOFF_PART)/pob_part.$$s; done
	cp $(PB)/pob_part.lef $(foreach c,$(HANDOFF_CORNERS),$(PB)/pob_part_$(c).lib) $(HANDOFF_PART)/
	cp $< $@

# top layout, whose GDS holds the partitions' layout already
$(HANDOFF_STAMPS)/top_layout.key: $(TOP_LAYOUT) FORCE
	$(call key,$(TB)/final.odb $(TB)/final.def $(TB)/final.gds $(TB)/final.v,)
$(HANDOFF_STAMPS)/top_layout.done: $(HANDOFF_STAMPS)/top_layout.key
	@mkdir -p $(HANDOFF_TOP)
	for s in odb def gds v; do cp $(TB)/final.$$s $(HANDOFF_TOP)/pob_top.$$s; done
	cp $< $@

# top views, one corner a session, against the partition's handed-off Liberty.
$(HANDOFF_STAMPS)/top_views.done: $(HANDOFF_STAMPS)/top_layout.done $(HANDOFF_STAMPS)/part_layout.done \
                                  $(TOP_SDC) $(TOP_SETUP) flow/handoff/top_views.tcl flow/pob_part/abstract.tcl flow/common/check_abstract.tcl $(PNR_FILES)
	@mkdir -p $(HANDOFF)/logs
	for c in $(HANDOFF_CORNERS); do \
	  POB_DB=$(HANDOFF_TOP)/pob_top.odb POB_OUT=$(HANDOFF_TOP) POB_PART_VIEWS=$(HANDOFF_PART) POB_SDC=$(TOP_SDC) \
	  POB_CORNER=$$c \
	    $(PNR) -log $(HANDOFF)/logs/pob_top_views_$$c.log flow/handoff/top_views.tcl > /dev/null; \
	done
	tclsh flow/common/check_abstract.tcl $(HANDOFF_TOP)/pob_top.lef | tee $(HANDOFF)/logs/pob_top_abstract_check.txt
	touch $@

# sign-off parasitics of the layout handed off (the stamp names their run)
$(HANDOFF_STAMPS)/part_spef.done: $(HANDOFF_STAMPS)/part_layout.done flow/handoff/parasitics.sh flow/handoff/match_run.tcl
	bash flow/handoff/parasitics.sh signoff/pob_part.toml $(VARIANT) $(PB)/final.def $(HANDOFF_PART)/pob_part.def \
	  $(HANDOFF_PART_RUN) $(HANDOFF)/signoff/pob_part-$(VARIANT) $(HANDOFF_PART)/pob_part > $@
$(HANDOFF_STAMPS)/top_spef.done: $(HANDOFF_STAMPS)/top_layout.done $(HANDOFF_STAMPS)/part_layout.done \
                                 flow/handoff/parasitics.sh flow/handoff/match_run.tcl
	bash flow/handoff/parasitics.sh signoff/pob_top.toml $(VARIANT) $(TB)/final.def $(HANDOFF_TOP)/pob_top.def \
	  $(HANDOFF_TOP_RUN) $(HANDOFF)/signoff/pob_top-$(VARIANT) $(HANDOFF_TOP)/pob_top > $@

# constraints of each mode as sign-off reads them, one mode and corner a session.
$(HANDOFF_STAMPS)/part_sdc.done: $(HANDOFF_STAMPS)/part_spef.done $(PART_SDC) flow/common/env.tcl flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	for m in $(HANDOFF_MODES); do for c in $(HANDOFF_CORNERS); do \
	  SIGNOFF_MODE=$$m POB_CORNER=$$c POB_SDC=$(PART_SDC) POB_DB=$(HANDOFF_PART)/pob_part.odb \
	  POB_SPEF=$(HANDOFF_PART)/pob_part_$$c.spef POB_OUT=$(HANDOFF_PART)/pob_part_$${m}_$$c.sdc \
	    $(PNR) -log $(HANDOFF)/logs/pob_part_sdc_$${m}_$$c.log flow/handoff/sdc.tcl > /dev/null; \
	done; done
	touch $@
$(HANDOFF_STAMPS)/top_sdc.done: $(HANDOFF_STAMPS)/top_spef.done $(HANDOFF_STAMPS)/part_layout.done $(TOP_SDC) \
                                flow/common/env.tcl flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	for m in $(HANDOFF_MODES); do for c in $(HANDOFF_CORNERS); do \
	  SIGNOFF_MODE=$$m POB_CORNER=$$c POB_SDC=$(TOP_SDC) POB_DB=$(HANDOFF_TOP)/pob_top.odb \
	  POB_EXTRA_LIBS=$(HANDOFF_PART)/pob_part_$$c.lib \
	  POB_SPEF=$(HANDOFF_TOP)/pob_top_$$c.spef POB_OUT=$(HANDOFF_TOP)/pob_top_$${m}_$$c.sdc \
	    $(PNR) -log $(HANDOFF)/logs/pob_top_sdc_$${m}_$$c.log flow/handoff/sdc.tcl > /dev/null; \
	done; done
	touch $@

# rewritten on every call, so that a view lost since fails the target.
$(HANDOFF)/manifest.txt: $(addprefix $(HANDOFF_STAMPS)/,part_layout.done part_spef.done part_sdc.done \
                         top_layout.done top_views.done top_spef.done top_sdc.done) flow/handoff/manifest.sh FORCE
	bash flow/handoff/manifest.sh $@ \
	  "pob_part layout $(PB), parasitics $$(cat $(HANDOFF_STAMPS)/part_spef.done)" \
	  "pob_top layout $(TB), parasitics $$(cat $(HANDOFF_STAMPS)/top_spef.done)" -- \
	  $(call handoff_views,pob_part,$(HANDOFF_PART)) $(call handoff_views,pob_top,$(HANDOFF_TOP))
