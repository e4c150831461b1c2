# REV picks the revision: base or final
REV ?= base

.PHONY: four-state four-state-broken
four-state: $(if $(filter-out base,$(REV)),rtl-$(REV))
	SIM="$(SIM)" REV=$(REV) bash tests/fourstate/run.sh part top
four-state-broken:
	SIM="$(SIM)" bash tests/fourstate/run.sh broken
