# antenna rules of the merged top GDS, counting a diode only where the net
# reaches it at or below each layer

TOP_GDS ?= build/flowtop/results/ihp-sg13g2/baeza_bpa/base/6_final.gds
ANTENNA_OUT ?= build/physchecks/antenna_strict

.PHONY: check-antenna-strict selftest-antenna-strict

check-antenna-strict:
	$(PYTHON_EXE) scripts/check_antenna_strict.py --gds $(TOP_GDS) --top baeza_bpa --out $(ANTENNA_OUT)

# a missing input must fail the check
selftest-antenna-strict:
	@mkdir -p $(ANTENNA_OUT)/selftest
	@if $(PYTHON_EXE) scripts/check_antenna_strict.py --gds $(ANTENNA_OUT)/selftest/missing.gds --top baeza_bpa \
	  --out $(ANTENNA_OUT)/selftest > $(ANTENNA_OUT)/selftest/missing.log 2>&1; then \
	  echo "FAIL self-test antenna-strict: the check passed without a GDS"; exit 1; fi
	@grep -q "no GDS at" $(ANTENNA_OUT)/selftest/missing.log || { echo "FAIL self-test antenna-strict: wrong message"; exit 1; }
	@echo "PASS self-test antenna-strict"
