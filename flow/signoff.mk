SIGNOFF_LOGS     := build/make-signoff
SIGNOFF_VARIANTS ?= base final

# The final revision starts from the base's layouts and an ECO revision from
# the final's, so a list without them still builds them, with no sign-off
# run of their own.
SIGNOFF_ECOS    := $(filter $(ECO_VARIANTS),$(SIGNOFF_VARIANTS))
SIGNOFF_LAYOUTS := $(filter-out $(ECO_VARIANTS),$(SIGNOFF_VARIANTS))
SIGNOFF_STARTS  := $(filter-out $(SIGNOFF_VARIANTS),$(if $(SIGNOFF_ECOS),base final,$(if $(filter final,$(SIGNOFF_LAYOUTS)),base)))
PART_PARASITIC_CHECKS := slack,electrical,clocks
TOP_PARASITIC_CHECKS  := slack,electrical

# cores of each sign-off run, and steps run side by side (the partition's
# whole run beside the top's build)
SIGNOFF_CORES ?= 6
SIGNOFF_JOBS  ?= 2
SO_RUN = signoff run -j $(SIGNOFF_CORES)
SO_RECORD ?= --record
SIGNOFF_ECO_CLOCK ?= 1

# the steps' own makes go through a variable of their own, because a recipe
# line that names $(MAKE) runs even under make -n and would start the flow
STEP_MAKE = $(MAKE) -S

# signoff exits 0 on OPEN and PARTIAL, and only SIGNOFF PASS is signed off
signoff_pass := awk '{ print } /^SIGNOFF / { verdict = $$2 } END { exit verdict != "PASS" }'

# step banners
quote = '$(subst ','\'',$(1))'

# step log and verdict, with the log lines that match DETAIL or the tail of
# a failed step's log
define signoff_step
	@echo == $(1): $(call quote,$(2))
	@log=$(SIGNOFF_LOGS)/$(1).log; \
	( $(2) ) 2>&1 | tee $$log && verdict=PASS || verdict=FAIL; \
	{ printf '%-22s %s\n' $(1) $$verdict; \
	  { $(if $(3),grep -E '$(3)' $$log,false) || { test $$verdict = FAIL && tail -n 3 $$log; }; } \
	    | tail -n 8 | sed 's/^/    /' || true; \
	} > $(SIGNOFF_LOGS)/$(1).verdict; \
	test $$verdict = PASS $(if $(filter $(SIGNOFF_BUILDS),$(lastword $(subst -, ,$(1)))),,|| true)
endef

# a failed build step stops every step that needs its layout, while a failed
# check is recorded and the steps after it still run
SIGNOFF_BUILDS := build parasitics eco
STEPS_OF = $(addprefix $(1)-,part-build part-parasitics part-eco part-gaps part-whole top-build top-parasitics \
             top-eco top-gaps top-whole top-flat block-figures scan-flush reset-runs four-state)
ECO_STEPS_OF = $(addprefix $(1)-,part-build part-whole top-build top-whole top-flat block-figures scan-flush \
                 equivalence reset-runs four-state)
# a start revision without a sign-off of its own: the layouts and their ECOs
START_STEPS_OF = $(addprefix $(1)-,part-build part-parasitics part-eco top-build \
                   $(if $(filter final,$(1)),top-parasitics top-eco))
SIGNOFF_STEPS := $(foreach v,$(SIGNOFF_STARTS),$(call START_STEPS_OF,$(v))) \
                 $(foreach v,$(SIGNOFF_LAYOUTS),$(call STEPS_OF,$(v))) \
                 $(foreach v,$(SIGNOFF_ECOS),$(call ECO_STEPS_OF,$(v)))
SIGNOFF_BUILT := $(SIGNOFF_STARTS) $(SIGNOFF_VARIANTS)

# The final revision starts from the base's floorplan and its [frozen]
# tables read the base's routed layouts, so its partition waits for the
# base's, its top's build for the base's top (whose pins it takes), and its
# top's whole run for the base's ECO.
define signoff_variant
$(1)_PART_OUT := build/signoff/pob_part-$(1)
$(1)_TOP_OUT  := build/signoff/pob_top-$(1)
$(1)_PART_SO  := build/so/pob_part-$(1)-parasitics
$(1)_TOP_SO   := build/so/pob_top-$(1)-parasitics
$(1)_MAKE      = $$(STEP_MAKE) VARIANT=$(1)

signoff-$(1)-part-build: $(if $(filter-out base,$(1)),signoff-base-part-build)
	$$(call signoff_step,$(1)-part-build,$$($(1)_MAKE) part)

signoff-$(1)-part-parasitics: signoff-$(1)-part-build
	$$(call signoff_step,$(1)-part-parasitics,$$(SO_RUN) signoff/pob_part.toml -D variant=$(1) --only $$(PART_PARASITIC_CHECKS) --out $$($(1)_PART_SO) || true; test -f $$($(1)_PART_SO)/parasitics/SS.spef && test -f $$($(1)_PART_SO)/parasitics/FF.spef,^SIGNOFF )

signoff-$(1)-part-eco: signoff-$(1)-part-parasitics
	$$(call signoff_step,$(1)-part-eco,$$($(1)_MAKE) part-eco SO=$$($(1)_PART_SO) && $$($(1)_MAKE) part-views part-images)

signoff-$(1)-part-whole: signoff-$(1)-part-eco $(if $(filter-out base,$(1)),$(if $(filter base,$(SIGNOFF_VARIANTS)),signoff-base-part-eco))
	$$(call signoff_step,$(1)-part-whole,$$(SO_RUN) $$(SO_RECORD) signoff/pob_part.toml -D variant=$(1) | $$(signoff_pass),^SIGNOFF )

signoff-$(1)-top-build: signoff-$(1)-part-eco $(if $(filter-out base,$(1)),signoff-base-top-build)
	$$(call signoff_step,$(1)-top-build,$$($(1)_MAKE) top-route)

signoff-$(1)-top-parasitics: signoff-$(1)-top-build
	$$(call signoff_step,$(1)-top-parasitics,$$(SO_RUN) signoff/pob_top.toml -D variant=$(1) --only $$(TOP_PARASITIC_CHECKS) --out $$($(1)_TOP_SO) || true; test -f $$($(1)_TOP_SO)/parasitics/SS.spef && test -f $$($(1)_TOP_SO)/parasitics/FF.spef,^SIGNOFF )

signoff-$(1)-top-eco: signoff-$(1)-top-parasitics
	$$(call signoff_step,$(1)-top-eco,$$($(1)_MAKE) top-eco TOP_SO=$$($(1)_TOP_SO) ECO_CLOCK=$$(SIGNOFF_ECO_CLOCK) && $$($(1)_MAKE) top-images)

signoff-$(1)-part-gaps: signoff-$(1)-part-eco
	$$(call signoff_step,$(1)-part-gaps,$$($(1)_MAKE) part-gaps,^(verdict|place|count M[123] [a-z_0-9]+ [1-9]))

signoff-$(1)-top-gaps: signoff-$(1)-top-eco
	$$(call signoff_step,$(1)-top-gaps,$$($(1)_MAKE) top-gaps,^(verdict|place|count M[123] [a-z_0-9]+ [1-9]))

signoff-$(1)-top-whole: signoff-$(1)-top-eco signoff-$(1)-part-whole $(if $(filter-out base,$(1)),$(if $(filter base,$(SIGNOFF_VARIANTS)),signoff-base-top-eco))
	$$(call signoff_step,$(1)-top-whole,$$(SO_RUN) $$(SO_RECORD) signoff/pob_top.toml -D variant=$(1) | $$(signoff_pass),^SIGNOFF )

signoff-$(1)-top-flat: signoff-$(1)-part-whole signoff-$(1)-top-whole
	$$(call signoff_step,$(1)-top-flat,$$($(1)_MAKE) top-flat TOP_SO=$$($(1)_TOP_OUT) PART_SO=$$($(1)_PART_OUT),^(mode|verdict|flat_(ss|ff)_skew_ps|flat_ss_partition_pin_max_ps))

signoff-$(1)-block-figures: signoff-$(1)-part-whole signoff-$(1)-top-whole
	$$(call signoff_step,$(1)-block-figures,$$($(1)_MAKE) block-figures BLOCK_PART_REPORT=$$($(1)_PART_OUT)/report.json BLOCK_TOP_REPORT=$$($(1)_TOP_OUT)/report.json BLOCK_FIGURES=build/reports/block_figures_$(1).txt,^(verdict|fail |ir_drop_sum_pct|(part|top)_ir_drop_pct|block_slvt_pct))

signoff-$(1)-scan-flush: signoff-$(1)-part-eco signoff-$(1)-top-eco
	$$(call signoff_step,$(1)-scan-flush,$$($(1)_MAKE) scan-flush,^(FAIL|scan-flush:))

signoff-$(1)-reset-runs:
	$$(call signoff_step,$(1)-reset-runs,$$(STEP_MAKE) reset-tests reset-faults REV=$(1),^(PASS|FAIL))

# after the reset runs, whose make patches the final's RTL first
signoff-$(1)-four-state: signoff-$(1)-reset-runs
	$$(call signoff_step,$(1)-four-state,$$(STEP_MAKE) four-state REV=$(1),(PASS|FAIL|No rule|rror))
endef
$(foreach v,base final,$(eval $(call signoff_variant,$(v))))

# An ECO revision's layouts come from its ECO stage on the final's signed-off
# databases, so it waits for the final's ECOs. Its ECO netlist is proved
# equal to its RTL, and its own reset runs and four-state runs take its RTL.
define signoff_eco
$(1)_PART_OUT := build/signoff/pob_part-$(1)
$(1)_TOP_OUT  := build/signoff/pob_top-$(1)
$(1)_MAKE      = $$(STEP_MAKE) VARIANT=$(1)

signoff-$(1)-part-build: signoff-final-part-eco
	$$(call signoff_step,$(1)-part-build,$$($(1)_MAKE) part-eco-cones part-views part-images part-eco-except)

signoff-$(1)-part-whole: signoff-$(1)-part-build
	$$(call signoff_step,$(1)-part-whole,$$(SO_RUN) $$(SO_RECORD) signoff/pob_part.toml -D variant=$(1) | $$(signoff_pass),^SIGNOFF )

signoff-$(1)-top-build: signoff-$(1)-part-build signoff-final-top-eco
	$$(call signoff_step,$(1)-top-build,$$($(1)_MAKE) top-eco-cones top-images top-eco-except)

signoff-$(1)-top-whole: signoff-$(1)-top-build signoff-$(1)-part-whole
	$$(call signoff_step,$(1)-top-whole,$$(SO_RUN) $$(SO_RECORD) signoff/pob_top.toml -D variant=$(1) | $$(signoff_pass),^SIGNOFF )

signoff-$(1)-top-flat: signoff-$(1)-part-whole signoff-$(1)-top-whole
	$$(call signoff_step,$(1)-top-flat,$$($(1)_MAKE) top-flat TOP_SO=$$($(1)_TOP_OUT) PART_SO=$$($(1)_PART_OUT),^(mode|verdict|flat_(ss|ff)_skew_ps|flat_ss_partition_pin_max_ps))

signoff-$(1)-block-figures: signoff-$(1)-part-whole signoff-$(1)-top-whole
	$$(call signoff_step,$(1)-block-figures,$$($(1)_MAKE) block-figures BLOCK_PART_REPORT=$$($(1)_PART_OUT)/report.json BLOCK_TOP_REPORT=$$($(1)_TOP_OUT)/report.json BLOCK_FIGURES=build/reports/block_figures_$(1).txt BLOCK_PART_FLOORPLAN=build/pob_part/final/reports/floorplan_summary.txt,^(verdict|fail |ir_drop_sum_pct|(part|top)_ir_drop_pct|block_slvt_pct))

# the chain report of an ECO revision starts from the final's traced chains
signoff-$(1)-scan-flush: signoff-$(1)-part-build signoff-$(1)-top-build signoff-final-scan-flush
	$$(call signoff_step,$(1)-scan-flush,$$($(1)_MAKE) scan-flush,^(FAIL|scan-flush:))

signoff-$(1)-equivalence: signoff-$(1)-part-build signoff-$(1)-top-build
	$$(call signoff_step,$(1)-equivalence,$$($(1)_MAKE) part-eco-eq top-eco-eq,(PASS|FAIL|rror))

signoff-$(1)-reset-runs:
	$$(call signoff_step,$(1)-reset-runs,$$(STEP_MAKE) reset-tests reset-faults REV=$(1),^(PASS|FAIL))

signoff-$(1)-four-state:
	$$(call signoff_step,$(1)-four-state,$$(STEP_MAKE) four-state REV=$(1),(PASS|FAIL|No rule|rror))
endef
$(foreach v,$(ECO_VARIANTS),$(eval $(call signoff_eco,$(v))))

# The ECO stages edit final.odb in place, so a second pass over an old build
# would repair a repaired layout. Every level and every sign-off output starts
# empty, and no step can read an older run's files.
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_STEPS))
signoff:
	rm -rf $(foreach v,$(SIGNOFF_BUILT),build/pob_part/$(v) build/pob_top/$(v) $($(v)_PART_SO) $($(v)_TOP_SO) $($(v)_PART_OUT) $($(v)_TOP_OUT)) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	tree=$$(git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo modified || echo clean); \
	echo "$$commit $$tree" > $(SIGNOFF_LOGS)/commit.txt
	-$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_STEPS))
	@read commit tree < $(SIGNOFF_LOGS)/commit.txt; \
	{ echo "make signoff on $$commit (tree $$tree at the start), variants $(SIGNOFF_VARIANTS)$(if $(SIGNOFF_STARTS), (layouts of $(SIGNOFF_STARTS) built as their start))"; \
	  printf '%-22s %s\n' step verdict; \
	  for step in $(SIGNOFF_STEPS); do \
	    cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null || printf '%-22s %s\n' $$step 'FAIL (not run: a step that it needs failed)'; \
	  done; } | tee $(SIGNOFF_LOGS)/summary.txt; \
	failed=$$(grep -cE '^[a-z0-9-]+ +FAIL' $(SIGNOFF_LOGS)/summary.txt || true); \
	echo "make signoff: $$(( $(words $(SIGNOFF_STEPS)) - failed )) passed, $$failed failed (logs in $(SIGNOFF_LOGS))" \
	  | tee -a $(SIGNOFF_LOGS)/summary.txt; \
	test $$failed = 0
