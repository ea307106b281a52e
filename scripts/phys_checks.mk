# physical checks of the routed levels that signoff does not make
TOP_SO ?= build/signoff/baeza_bpa
PART_SO ?= build/signoff/bpa_partition
TOP_FINAL_ODB ?= build/flowtop/results/ihp-sg13g2/baeza_bpa/base/6_final.odb
PART_FINAL_ODB ?= build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base/6_final.odb
PHYS_OUT ?= build/physchecks
PHYS_EXPORTS = --top $(TOP_SO) --partition $(PART_SO)
PHYS_SELFTEST = $(PYTHON_EXE) scripts/phys_selftest.py --out $(PHYS_OUT)/selftest $(PHYS_EXPORTS) \
  --top-odb $(TOP_FINAL_ODB) --partition-odb $(PART_FINAL_ODB)

PHYS_CHECKS = check-flat-timing check-clock-tree check-final-floorplan check-trunk check-current-density check-flat-ir
PHYS_SELFTESTS = $(patsubst check-%,selftest-%,$(PHYS_CHECKS))

.PHONY: phys-checks phys-selftests $(PHYS_CHECKS) $(PHYS_SELFTESTS)

# Each check runs even when an earlier one fails, and the target fails if any did.
phys-checks:
	@failed=""; for check in $(PHYS_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

phys-selftests:
	@failed=""; for test in $(PHYS_SELFTESTS); do $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; done; \
	  test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# flat timing of the top with the four partitions, slow and fast in parallel
check-flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py $(PHYS_EXPORTS) --out $(PHYS_OUT)/flat_timing

# reads the clock network of the flat slow session, or runs that session again
check-clock-tree:
	$(PYTHON_EXE) scripts/check_clock_tree.py $(PHYS_EXPORTS) --out $(PHYS_OUT)/flat_timing

check-final-floorplan:
	$(PYTHON_EXE) scripts/check_final_floorplan.py --partition $(PART_FINAL_ODB) --top $(TOP_FINAL_ODB) \
	  --out $(PHYS_OUT)/final_floorplan

check-trunk:
	$(PYTHON_EXE) scripts/check_trunk.py --odb $(TOP_FINAL_ODB) --out $(PHYS_OUT)/trunk

check-current-density:
	$(PYTHON_EXE) scripts/check_current_density.py $(PHYS_EXPORTS) --out $(PHYS_OUT)/current_density

# static IR and current density of both levels' grids merged, fed only at the taps
check-flat-ir:
	OPENBLAS_NUM_THREADS=4 $(PYTHON_EXE) scripts/flat_ir.py $(PHYS_EXPORTS) --top-def $(TOP_FINAL_ODB:.odb=.def) \
	  --partition-def $(PART_FINAL_ODB:.odb=.def) --out $(PHYS_OUT)/flat_ir

# each builds a bad input under $(PHYS_OUT)/selftest and passes only if the check fails as expected
$(PHYS_SELFTESTS): selftest-%:
	$(PHYS_SELFTEST) $*
