# Slice tests for the observable mutant survivors, on the release and ECO RTL, and on each mutant

B ?= build

.PHONY: check-slice-gaps

check-slice-gaps:
	python3 scripts/check_slice_gaps.py --work $(B)/checks/slice_gaps --jobs 4
