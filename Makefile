FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
SHELL = /bin/bash

BUILD = build/flow
STAMPS = $(BUILD)/stamps

.PHONY: all clean FORCE

all: place-partition

# A stage runs again when the hash of its inputs changes, never for a date
# alone. Each hash file is rewritten only when its content differs. Paths
# count from the checkout, so that a checkout elsewhere reuses the build.
define input_hash
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sed 's|  $(CURDIR)/|  |' > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

include flow/bpa_partition/rules.mk

# top level
ifneq ($(wildcard flow/baeza_bpa/rules.mk),)
include flow/baeza_bpa/rules.mk
else
place-top:
	@echo "flow/baeza_bpa/rules.mk is missing"
	@exit 1
endif

# own sign-off scripts
-include scripts/sim_checks.mk
-include scripts/phys_checks.mk
-include scripts/antenna_checks.mk
-include scripts/drc_checks.mk
-include scripts/handoff.mk
-include scripts/netlist_sims.mk

clean:
	rm -rf $(BUILD)

# Full sign-off: both levels to GDS, signoff on each level in every mode,
# then the project's own checks. Every step runs even after a failure, and
# the summary fails if any step failed. RECORD=1 renews runs/signoff.csv.
SIGNOFF_OUT = build/signoff
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
SIGNOFF_FLAGS = $(if $(RECORD),--record)
OWN_CHECKS = check-scan check-xprop check-flat-timing check-clock-tree check-final-floorplan check-trunk check-current-density \
  check-flat-ir check-antenna-strict check-drc-markers check-reg-port-reset

define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@{ $(2); } > $(SIGNOFF_STATUS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1).rc; \
	  printf '%-24s exit %s  %s\n' $(1) "$$(cat $(SIGNOFF_STATUS)/$(1).rc)" "$$(grep -h '^SIGNOFF\|^CHECK' $(SIGNOFF_STATUS)/$(1).log | tail -n 1)"
endef

.PHONY: signoff signoff-start signoff-partition signoff-top signoff-levels signoff-antenna signoff-own signoff-summary
signoff: signoff-levels signoff-own signoff-summary

signoff-start:
	@rm -rf $(SIGNOFF_STATUS)
	@mkdir -p $(SIGNOFF_STATUS)

# The partition's run needs only its own GDS, so under make -j2 it runs beside
# the top's flow. The top's run follows it, since its levels check reads the
# partition's report.
signoff-partition: signoff-start gds-partition
	$(call signoff_step,bpa_partition,signoff run signoff/bpa_partition.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bpa_partition)

signoff-top: signoff-start gds-top signoff-partition
	$(call signoff_step,baeza_bpa,signoff run signoff/baeza_bpa.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/baeza_bpa)

signoff-levels: signoff-partition signoff-top

# The strict antenna deck reads only the top's GDS and takes about as long as
# the top's sign-off, so under make -j2 it runs beside that. The rest go one
# after another, since the clock-tree check reads the flat timing session.
SIGNOFF_OWN_AFTER = $(filter-out check-antenna-strict,$(OWN_CHECKS))

signoff-antenna: signoff-start gds-top
	@$(MAKE) --no-print-directory check-antenna-strict > $(SIGNOFF_STATUS)/check-antenna-strict.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/check-antenna-strict.rc; \
	  printf '%-24s exit %s  %s\n' check-antenna-strict "$$(cat $(SIGNOFF_STATUS)/check-antenna-strict.rc)" \
	    "$$(grep -h '^SIGNOFF\|^CHECK' $(SIGNOFF_STATUS)/check-antenna-strict.log | tail -n 1)"

signoff-own: signoff-levels signoff-antenna
	@for check in $(SIGNOFF_OWN_AFTER); do \
	  $(MAKE) --no-print-directory $$check > $(SIGNOFF_STATUS)/$$check.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$$check.rc; \
	  printf '%-24s exit %s  %s\n' $$check "$$(cat $(SIGNOFF_STATUS)/$$check.rc)" \
	    "$$(grep -h '^SIGNOFF\|^CHECK' $(SIGNOFF_STATUS)/$$check.log | tail -n 1)"; \
	done

signoff-summary: signoff-own
	@cat $(SIGNOFF_STATUS)/*.rc | grep -qv '^0$$' && { echo "sign-off: some steps failed (see $(SIGNOFF_STATUS))"; exit 1; } || echo "sign-off: every step passed"

# continuous integration: models, bench, mutants, the register port's reset
# bench with its self-test, the partition through
# placement, the top placed on the placed partition's views, and the early
# sign-off of both placed levels. The top's placement rests on views with an
# ideal clock and estimated wires, so its figures are estimates.
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' rtl/bpa_pkg.sv)
CI = build/ci
CI_TOP = $(abspath $(CI))/flowtop

.PHONY: ci ci-verify ci-flow
ci: ci-verify ci-flow

ci-verify:
	python3 model/test_bpa_model.py
	python3 model/cycle_estimate.py --lanes $(LANES) --sqrt-depth 13
	signoff run signoff/baeza_bpa.toml --only lock,design,bench,coverage,mutants --out $(CI)/baeza_bpa
	signoff run signoff/bpa_partition.toml --only lock,design,bench,coverage,mutants --out $(CI)/bpa_partition
	$(MAKE) --no-print-directory check-reg-port-reset selftest-reg-port-reset selftest-own-decks

# The partition is placed, and its placement-stage views (ideal clock, wires
# estimated) stand in for the routed partition at the top. The top is taken
# only to its floorplan, which its floorplan check judges without the top's
# own chains (stitched at placement), and its constraints are judged early on
# its synthesized netlist; make signoff places, routes and judges it whole.
ci-flow: place-views-partition
	signoff run signoff/bpa_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(CI)/bpa_partition.early
	$(MAKE) --no-print-directory floorplan-top TOP_WORK=$(CI_TOP) TOP_PARTITION_VIEWS=$(PARTITION_PLACE_VIEWS) TOP_PARTITION_TARGET=
	$(PYTHON_EXE) scripts/check_top_floorplan.py --floorplan $(CI_TOP)/results/ihp-sg13g2/baeza_bpa/base/2_floorplan.odb
	signoff run signoff/baeza_bpa.toml --early $(CI_TOP)/results/ihp-sg13g2/baeza_bpa/base/1_2_yosys.v \
	  -D partition=$(PARTITION_PLACE_VIEWS) --out $(CI)/baeza_bpa.early
