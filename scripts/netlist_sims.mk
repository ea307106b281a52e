# memory BIST on the final netlists

PART_NETLIST ?= build/signoff/bpa_partition/layout/final.v
TOP_NETLIST ?= build/signoff/baeza_bpa/layout/final.v
NETLIST_SIMS ?= build/netlistsims
BIST_JOBS ?= 2
BIST_OPT_FAST ?= -O1

.PHONY: check-bist selftest-bist

# The levels run one after the other. Each builds its good and its stuck
# run side by side with BIST_JOBS compile jobs each.
check-bist:
	@mkdir -p $(NETLIST_SIMS)
	@python3 scripts/bist_netlist.py $(PART_NETLIST) --jobs $(BIST_JOBS) --out $(NETLIST_SIMS)/bist_partition \
	  --report $(NETLIST_SIMS)/bist_partition.rpt > $(NETLIST_SIMS)/bist_partition.log 2>&1; partition_status=$$?; \
	python3 scripts/bist_netlist.py $(TOP_NETLIST) --block $(PART_NETLIST) --jobs $(BIST_JOBS) --opt-fast=$(BIST_OPT_FAST) --out $(NETLIST_SIMS)/bist_top \
	  --report $(NETLIST_SIMS)/bist_top.rpt > $(NETLIST_SIMS)/bist_top.log 2>&1; top_status=$$?; \
	echo "== bpa_partition"; cat $(NETLIST_SIMS)/bist_partition.log; \
	echo "== baeza_bpa"; cat $(NETLIST_SIMS)/bist_top.log; \
	if [ $$partition_status = 0 ] && [ $$top_status = 0 ]; then echo "CHECK bist PASS"; else echo "CHECK bist FAIL"; exit 1; fi

# A self-test passes only when the check fails with the expected message:
# on a missing netlist, on a partition whose bist_done output is left open,
# and with a stuck bit at a word beyond the array, which no read can see.
selftest-bist:
	@mkdir -p $(SELFTEST)
	python3 scripts/damage_netlist.py $(PART_NETLIST) $(SELFTEST)/open_bist_done.v cut-output bist_done
	$(call expect_failure,bist_missing,python3 scripts/bist_netlist.py $(SELFTEST)/absent.v \
	  --out $(SELFTEST)/bist_missing --report $(SELFTEST)/bist_missing.rpt,FAIL missing input file)
	$(call expect_failure,bist_open_done,python3 scripts/bist_netlist.py $(SELFTEST)/open_bist_done.v --jobs $(BIST_JOBS) \
	  --out $(SELFTEST)/bist_open_done --report $(SELFTEST)/bist_open_done.rpt,FAIL good run)
	$(call expect_failure,bist_unseen_fault,python3 scripts/bist_netlist.py $(PART_NETLIST) --jobs $(BIST_JOBS) --stuck-address 600 \
	  --out $(SELFTEST)/bist_unseen_fault --report $(SELFTEST)/bist_unseen_fault.rpt,FAIL stuck run: bist_fail did not rise)
	@echo "CHECK selftest-bist PASS"
