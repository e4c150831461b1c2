.PHONY: four-state four-state-broken
four-state:
	SIM="$(SIM)" bash tests/fourstate/run.sh part top
four-state-broken:
	SIM="$(SIM)" bash tests/fourstate/run.sh broken
