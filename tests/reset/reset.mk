.PHONY: reset-tests reset-faults
reset-tests:
	SIM="$(SIM)" bash tests/reset/run.sh pass
reset-faults:
	SIM="$(SIM)" bash tests/reset/run.sh faults
