# Short-edge gaps on M1 to M3 over the whole die (flow/common/gaps.drc): the
# kit's deck passes a gap at an edge of 36 nm or less, and sign-off reads a
# large die in windows, so these gaps are measured here on every layout.
.PHONY: part-gaps top-gaps gaps-test
part-gaps:
	bash flow/common/gaps.sh $(PB)/final.gds $(PB)/reports/gaps $(THREADS)

top-gaps:
	bash flow/common/gaps.sh $(TB)/final.gds $(TB)/reports/gaps $(THREADS)

# the check on generated good and bad cases
gaps-test:
	bash tests/gaps/test.sh
