# scan shift and four-state reset simulations of the final netlists

PART_NETLIST ?= build/signoff/bpa_partition/layout/final.v
TOP_NETLIST ?= build/signoff/baeza_bpa/layout/final.v
CHAIN_ORDER ?= $(TOP_RESULTS)/scan_chains.txt
SIM_CHECKS = build/simchecks
SELFTEST = $(SIM_CHECKS)/selftest

.PHONY: check-scan check-xprop selftest-scan selftest-xprop

# Both levels run side by side, one thread each.
define two_levels
	@mkdir -p $(SIM_CHECKS)
	@python3 scripts/$(2).py $(PART_NETLIST) --out $(SIM_CHECKS)/$(1)_partition \
	  --report $(SIM_CHECKS)/$(1)_partition.rpt > $(SIM_CHECKS)/$(1)_partition.log 2>&1 & partition=$$!; \
	python3 scripts/$(2).py $(TOP_NETLIST) --block $(PART_NETLIST) $(3) --out $(SIM_CHECKS)/$(1)_top \
	  --report $(SIM_CHECKS)/$(1)_top.rpt > $(SIM_CHECKS)/$(1)_top.log 2>&1 & top=$$!; \
	wait $$partition; partition_status=$$?; wait $$top; top_status=$$?; \
	echo "== bpa_partition"; cat $(SIM_CHECKS)/$(1)_partition.log; \
	echo "== baeza_bpa"; cat $(SIM_CHECKS)/$(1)_top.log; \
	if [ $$partition_status = 0 ] && [ $$top_status = 0 ]; then echo "CHECK $(1) PASS"; else echo "CHECK $(1) FAIL"; exit 1; fi
endef

check-scan:
	$(call two_levels,scan,scan_shift,$(if $(CHAIN_ORDER),--order $(CHAIN_ORDER)))

check-xprop:
	$(call two_levels,xprop,xprop_reset,)

# A self-test passes only when the check fails on a damaged copy with the
# expected message.
define expect_failure
	@mkdir -p $(SELFTEST)
	@if $(2) > $(SELFTEST)/$(1).log 2>&1; then echo "FAIL self-test $(1): the check passed"; exit 1; fi; \
	if grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
	  echo "self-test $(1): $$(grep -m 1 -E '$(3)' $(SELFTEST)/$(1).log)"; \
	else \
	  echo "FAIL self-test $(1): no line matches '$(3)'"; tail -n 5 $(SELFTEST)/$(1).log; exit 1; \
	fi
endef

selftest-scan:
	@mkdir -p $(SELFTEST)
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/swapped.v swap-scan-inputs
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/unenabled.v tie-scan-enable
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/cut.v cut-scan-input
	python3 scripts/damage_netlist.py $(TOP_NETLIST) $(SELFTEST)/no_lockup.v bypass-lockup
	python3 scripts/damage_netlist.py $(TOP_NETLIST) $(SELFTEST)/top_cut.v cut-scan-input 8 --block $(PART_NETLIST)
	$(call expect_failure,scan_swapped,python3 scripts/scan_shift.py $(SELFTEST)/swapped.v \
	  --out $(SELFTEST)/scan_swapped --report $(SELFTEST)/scan_swapped.rpt,FAIL bpa_partition: [0-9]+ scan flops are on no chain)
	$(call expect_failure,scan_unenabled,python3 scripts/scan_shift.py $(SELFTEST)/unenabled.v \
	  --out $(SELFTEST)/scan_unenabled --report $(SELFTEST)/scan_unenabled.rpt,FAIL chain [0-9]+: mismatch after)
	$(call expect_failure,scan_cut,python3 scripts/scan_shift.py $(SELFTEST)/cut.v \
	  --out $(SELFTEST)/scan_cut --report $(SELFTEST)/scan_cut.rpt,FAIL chain 1: .* reaches no scan input)
	$(call expect_failure,scan_no_lockup,python3 scripts/scan_shift.py $(SELFTEST)/no_lockup.v --block $(PART_NETLIST) \
	  --trace-only --out $(SELFTEST)/scan_no_lockup --report $(SELFTEST)/scan_no_lockup.rpt,FAIL chain [0-9]+: .* with no lockup latch)
	$(call expect_failure,scan_top_cut,python3 scripts/scan_shift.py $(SELFTEST)/top_cut.v --block $(PART_NETLIST) \
	  $(if $(CHAIN_ORDER),--order $(CHAIN_ORDER)) --out $(SELFTEST)/scan_top_cut --report $(SELFTEST)/scan_top_cut.rpt,FAIL chain 8: .* reaches no scan input)
	$(call expect_failure,scan_missing,python3 scripts/scan_shift.py $(SELFTEST)/absent.v \
	  --out $(SELFTEST)/scan_missing --report $(SELFTEST)/scan_missing.rpt,FAIL missing input file)
	@echo "CHECK selftest-scan PASS"

selftest-xprop:
	@mkdir -p $(SELFTEST)
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/open_output.v cut-output ret_valid
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/no_reset.v drop-reset bc_ready
	$(call expect_failure,xprop_open_output,python3 scripts/xprop_reset.py $(SELFTEST)/open_output.v \
	  --out $(SELFTEST)/xprop_open_output --report $(SELFTEST)/xprop_open_output.rpt,FAIL ret_valid unknown)
	$(call expect_failure,xprop_no_reset,python3 scripts/xprop_reset.py $(SELFTEST)/no_reset.v \
	  --out $(SELFTEST)/xprop_no_reset --report $(SELFTEST)/xprop_no_reset.rpt,FAIL bc_ready unknown)
	$(call expect_failure,xprop_missing,python3 scripts/xprop_reset.py $(SELFTEST)/absent.v \
	  --out $(SELFTEST)/xprop_missing --report $(SELFTEST)/xprop_missing.rpt,FAIL missing input file)
	@echo "CHECK selftest-xprop PASS"

# Register port against a core reset asserted at the acknowledging reg_clk
# edge, on the top's RTL (tb/reg_port_reset_tb.sv). Its self-test runs the
# bench on tests/cases/bpa_reg_port_split_decision.sv, a port in which three
# registers sample the core reset, and expects the bench to fail.
.PHONY: check-reg-port-reset selftest-reg-port-reset

check-reg-port-reset:
	python3 scripts/reg_port_reset.py --out $(SIM_CHECKS)/reg_port_reset

selftest-reg-port-reset:
	$(call expect_failure,reg_port_split,python3 scripts/reg_port_reset.py \
	  --port tests/cases/bpa_reg_port_split_decision.sv --out $(SELFTEST)/reg_port_split,repeated after its acknowledge)
	$(call expect_failure,reg_port_missing,python3 scripts/reg_port_reset.py \
	  --port $(SELFTEST)/absent.sv --out $(SELFTEST)/reg_port_missing,missing input file)
	@echo "CHECK selftest-reg-port-reset PASS"
