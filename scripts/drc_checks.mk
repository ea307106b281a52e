# Minimum-area markers that the kit's extra DRC rules reported on sign-off's
# checked layout of the top, measured again in the merged top GDS with every
# via cell (tests/cases/top_extra_drc_markers.txt lists them, with the run).

DRC_MARKERS ?= tests/cases/top_extra_drc_markers.txt
DRC_MARKERS_OUT ?= build/physchecks/drc_markers

.PHONY: check-drc-markers selftest-drc-markers

check-drc-markers:
	$(PYTHON_EXE) scripts/check_drc_markers.py --gds $(TOP_GDS) --top baeza_bpa --markers $(DRC_MARKERS)

# the check must fail without a GDS, on an unparsed line, and on a copy of the
# markers' surroundings without the via cells, as sign-off's checked layout has them
selftest-drc-markers:
	@mkdir -p $(DRC_MARKERS_OUT)/selftest
	@if $(PYTHON_EXE) scripts/check_drc_markers.py --gds $(DRC_MARKERS_OUT)/selftest/missing.gds --top baeza_bpa \
	  --markers $(DRC_MARKERS) > $(DRC_MARKERS_OUT)/selftest/missing.log 2>&1; then \
	  echo "FAIL self-test drc-markers: the check passed without a GDS"; exit 1; fi
	@grep -q "no GDS at" $(DRC_MARKERS_OUT)/selftest/missing.log || { echo "FAIL self-test drc-markers: wrong message"; exit 1; }
	@echo "M3.d 30/0 0.144" > $(DRC_MARKERS_OUT)/selftest/unparsed.txt
	@if $(PYTHON_EXE) scripts/check_drc_markers.py --gds $(TOP_GDS) --top baeza_bpa \
	  --markers $(DRC_MARKERS_OUT)/selftest/unparsed.txt > $(DRC_MARKERS_OUT)/selftest/unparsed.log 2>&1; then \
	  echo "FAIL self-test drc-markers: the check passed on an unparsed line"; exit 1; fi
	@grep -q "unparsed line" $(DRC_MARKERS_OUT)/selftest/unparsed.log || { echo "FAIL self-test drc-markers: wrong message"; exit 1; }
	@$(PYTHON_EXE) scripts/check_drc_markers.py --gds $(TOP_GDS) --top baeza_bpa --markers $(DRC_MARKERS) \
	  --make-bad $(DRC_MARKERS_OUT)/selftest/no_vias.gds
	@if $(PYTHON_EXE) scripts/check_drc_markers.py --gds $(DRC_MARKERS_OUT)/selftest/no_vias.gds --top baeza_bpa \
	  --markers $(DRC_MARKERS) > $(DRC_MARKERS_OUT)/selftest/no_vias.log 2>&1; then \
	  echo "FAIL self-test drc-markers: the check passed without the via cells"; exit 1; fi
	@grep -q "under the minimum area" $(DRC_MARKERS_OUT)/selftest/no_vias.log || { echo "FAIL self-test drc-markers: wrong message"; exit 1; }
	@echo "PASS self-test drc-markers"

# The own decks that sign-off runs (signoff/decks/) on drawn cases: each must
# mark the case that breaks its rule and pass the cases that keep it.
OWN_DECKS_OUT ?= build/physchecks/own_decks

.PHONY: selftest-own-decks

selftest-own-decks:
	$(PYTHON_EXE) scripts/selftest_own_decks.py --out $(OWN_DECKS_OUT)
