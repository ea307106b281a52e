# hand-off views of both levels, copied from the flow's results and from sign-off

HANDOFF_OUT ?= build/handoff
HANDOFF_PART_RESULTS ?= build/flow/bpa_partition/results/ihp-sg13g2/bpa_partition/base
HANDOFF_TOP_RESULTS ?= build/flowtop/results/ihp-sg13g2/baeza_bpa/base
HANDOFF_PART_SIGNOFF ?= build/signoff/bpa_partition
HANDOFF_TOP_SIGNOFF ?= build/signoff/baeza_bpa
HANDOFF_PART_TIMING ?= $(HANDOFF_PART_SIGNOFF)/timing
HANDOFF_TOP_TIMING ?= $(HANDOFF_TOP_SIGNOFF)/timing

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIB_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

# Sign-off refers each port budget to the register nearest the mean clock
# arrival, chosen at each corner afresh. Every mode's SDC is taken at the
# setup corner.
HANDOFF_SDC_CORNER ?= slow_1p08V_125C

# level, results, sign-off folder, timing folder
handoff_inputs = $(2)/6_final.gds $(2)/$(1).lef $(foreach corner,$(HANDOFF_LIB_CORNERS),$(2)/$(1)_$(corner).lib) \
  $(3)/layout/final.v $(3)/layout/final.pg.v $(3)/report.json \
  $(foreach corner,$(HANDOFF_CORNERS),$(3)/parasitics/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(4)/$(mode)/$(HANDOFF_SDC_CORNER)/effective.sdc)

HANDOFF_INPUTS = $(call handoff_inputs,bpa_partition,$(HANDOFF_PART_RESULTS),$(HANDOFF_PART_SIGNOFF),$(HANDOFF_PART_TIMING)) \
  $(call handoff_inputs,baeza_bpa,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_TIMING))

HANDOFF_MANIFEST = $(HANDOFF_OUT)/MANIFEST.txt

# one view: level, file name, source, note
define handoff_view
	@cp $(3) $(HANDOFF_OUT)/$(1)/$(2)
	@printf '%-38s %s  %s  %s\n' $(1)/$(2) "$$(sha256sum $(HANDOFF_OUT)/$(1)/$(2) | cut -c1-64)" "$(abspath $(3))" "$(strip $(4))" >> $(HANDOFF_MANIFEST).new

endef

# sign-off's effective SDC of one mode, with a comment line that names its corner
define handoff_sdc
	@{ echo "# sign-off's effective constraints of $(2) mode, port budgets referred at $(HANDOFF_SDC_CORNER)"; cat $(3); } > $(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc
	@printf '%-38s %s  %s  %s\n' $(1)/$(1)_$(2).sdc "$$(sha256sum $(HANDOFF_OUT)/$(1)/$(1)_$(2).sdc | cut -c1-64)" "$(abspath $(3))" \
	  "read at $(HANDOFF_SDC_CORNER), reference pins of the port budgets resolved there" >> $(HANDOFF_MANIFEST).new

endef

# level, results, sign-off folder, timing folder, notes on the GDS, Liberty, netlists and SPEF
define handoff_level
	@mkdir -p $(HANDOFF_OUT)/$(1)
	@echo "$(1): sign-off verdict $$(sed -n 's/.*"verdict": *"\([A-Z]*\)".*/\1/p' $(3)/report.json | head -n 1)" >> $(HANDOFF_MANIFEST).new
	$(call handoff_view,$(1),$(1).gds,$(2)/6_final.gds,$(5))
	$(call handoff_view,$(1),$(1).lef,$(2)/$(1).lef,)
	$(foreach corner,$(HANDOFF_LIB_CORNERS),$(call handoff_view,$(1),$(1)_$(corner).lib,$(2)/$(1)_$(corner).lib,$(6)))
	$(call handoff_view,$(1),$(1).v,$(3)/layout/final.v,$(7))
	$(call handoff_view,$(1),$(1).pg.v,$(3)/layout/final.pg.v,$(7))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(1),$(1)_$(corner).spef,$(3)/parasitics/$(corner).spef,$(8)))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode),$(4)/$(mode)/$(HANDOFF_SDC_CORNER)/effective.sdc))
endef

.PHONY: handoff handoff-current selftest-handoff
# The stages that make each view, then each level's sign-off again unless its
# report was made from the present GDS (content, not dates). Set HANDOFF_DEPS
# empty to collect from a build made elsewhere.
HANDOFF_DEPS ?= gds-partition abstract-partition gds-top views-top
handoff-current: $(HANDOFF_DEPS)
	@$(PYTHON_EXE) scripts/signoff_current.py $(HANDOFF_PART_SIGNOFF)/report.json $(HANDOFF_PART_RESULTS)/6_final.gds || \
	  signoff run signoff/bpa_partition.toml --out $(HANDOFF_PART_SIGNOFF)
	@$(PYTHON_EXE) scripts/signoff_current.py $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TOP_RESULTS)/6_final.gds || \
	  signoff run signoff/baeza_bpa.toml --out $(HANDOFF_TOP_SIGNOFF)

# the staleness test must fail on a report of other content
selftest-handoff:
	@rm -rf $(HANDOFF_OUT)/selftest && mkdir -p $(HANDOFF_OUT)/selftest
	@echo one > $(HANDOFF_OUT)/selftest/view.gds
	@echo '{"inputs": {"$(HANDOFF_OUT)/selftest/view.gds": "'$$(echo two | sha256sum | cut -c1-64)'"}}' > $(HANDOFF_OUT)/selftest/report.json
	@if $(PYTHON_EXE) scripts/signoff_current.py $(HANDOFF_OUT)/selftest/report.json $(HANDOFF_OUT)/selftest/view.gds; then \
	  echo "FAIL self-test handoff: a report of other content passed"; exit 1; fi
	@echo '{"inputs": {"$(HANDOFF_OUT)/selftest/view.gds": "'$$(sha256sum $(HANDOFF_OUT)/selftest/view.gds | cut -c1-64)'"}}' > $(HANDOFF_OUT)/selftest/report.json
	@$(PYTHON_EXE) scripts/signoff_current.py $(HANDOFF_OUT)/selftest/report.json $(HANDOFF_OUT)/selftest/view.gds || \
	  { echo "FAIL self-test handoff: a report of the same content failed"; exit 1; }
	@echo "PASS self-test handoff"

handoff: handoff-current
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: missing input $$file"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "HANDOFF FAIL: inputs missing, nothing written"; exit 1; fi
	@rm -rf $(HANDOFF_OUT)/bpa_partition $(HANDOFF_OUT)/baeza_bpa $(HANDOFF_MANIFEST)
	@mkdir -p $(HANDOFF_OUT)
	@printf '%-38s %-64s  %s  %s\n' view sha256 source note > $(HANDOFF_MANIFEST).new
	$(call handoff_level,bpa_partition,$(HANDOFF_PART_RESULTS),$(HANDOFF_PART_SIGNOFF),$(HANDOFF_PART_TIMING))
	$(call handoff_level,baeza_bpa,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_TIMING),\
	  the four partitions merged,\
	  estimate: timing through the partitions rests on their Liberty abstracts,\
	  partitions as bpa_partition instances,\
	  the top's own wires only)
	@mv $(HANDOFF_MANIFEST).new $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)
	@echo "HANDOFF PASS: $$(grep -c -E ' [0-9a-f]{64} ' $(HANDOFF_MANIFEST)) views listed in $(HANDOFF_MANIFEST)"
