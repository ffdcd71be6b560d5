# Project checks beside the sign-off tool

.PHONY: check-floorplan-part check-floorplan-top check-floorplan-fault

check-floorplan-part: build/rop_part/3_place.odb
	DATABASE=$< $(OPENROAD) -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee build/rop_part/reports/check_floorplan.txt

check-floorplan-top: build/rop_top/3_place.odb build/rop_part/rop_part.lef
	DATABASE=$< EXTRA_LEF=build/rop_part/rop_part.lef $(OPENROAD) -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee build/rop_top/reports/check_floorplan.txt

# The check must fail on a partition with one bank turned the wrong way.
check-floorplan-fault: build/rop_part/3_place.odb
	mkdir -p build/faults
	DATABASE=$< BROKEN=build/faults/bank_turned.odb $(OPENROAD) -no_splash scripts/floorplan_fault.tcl > build/faults/bank_turned.log 2>&1
	if DATABASE=build/faults/bank_turned.odb $(OPENROAD) -no_splash scripts/check_floorplan.tcl > build/faults/check_bank_turned.log 2>&1; then \
	  echo "floorplan check passed a turned bank"; exit 1; \
	else \
	  grep '^FAIL bank orientation' build/faults/check_bank_turned.log; \
	fi

# checks on the final databases
# These take the files as they are and never start the flow, so a missing
# database fails the check instead of rebuilding it.
PART_DB ?= build/rop_part/6_final.odb
TOP_DB ?= build/rop_top/6_final.odb
PART_LEF ?= build/rop_part/rop_part.lef
PART_SPEF ?= $(PART_DB:.odb=.spef)
PART_REPORT ?= build/signoff/rop_part/report.json
TOP_REPORT ?= build/signoff/rop_top/report.json
CHECKS := build/checks
CHECK_OPENROAD = $(OPENROAD) -no_splash -threads 2
CHECK_CASES := tests/cases/checks

# $(1) check script, $(2) level, $(3) database, $(4) more environment
define run_check
	@mkdir -p $(CHECKS)
	@test -f $(3) || { echo "FAIL $(1) $(2): no database $(3)"; exit 1; }
	DATABASE=$(3) $(4) $(CHECK_OPENROAD) scripts/$(1).tcl 2>&1 | grep -v '^\[INFO' \
	  | tee $(CHECKS)/$(1)_$(2).txt
endef

# A fault case must fail, and on exactly the items listed beside it.
# $(1) log, $(2) file of expected items
define expect_failures
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(1) | sort | diff <(sort $(2)) - \
	  || { echo "$(1) did not fail on exactly the items of $(2)"; exit 1; }
	@echo "failed as expected on: $$(paste -sd ',' $(2))"
endef

# Run with -k to see every check when one fails.
.PHONY: checks check-final-part check-final-top check-vt check-vt-part check-vt-top
.PHONY: check-scan-chains check-scan-chains-part check-scan-chains-top check-macro-slack check-ir
checks: check-final-part check-final-top check-vt check-scan-chains check-macro-slack check-ir

check-final-part:
	$(call run_check,check_floorplan,part,$(PART_DB))

check-final-top:
	$(call run_check,check_floorplan,top,$(TOP_DB),EXTRA_LEF=$(PART_LEF))

check-vt: check-vt-part check-vt-top

check-vt-part:
	$(call run_check,check_vt,part,$(PART_DB))

check-vt-top:
	$(call run_check,check_vt,top,$(TOP_DB),EXTRA_LEF=$(PART_LEF))

check-scan-chains: check-scan-chains-part check-scan-chains-top

check-scan-chains-part:
	$(call run_check,check_scan_chains,part,$(PART_DB))

check-scan-chains-top:
	$(call run_check,check_scan_chains,top,$(TOP_DB),EXTRA_LEF=$(PART_LEF))

# one corner a session
check-macro-slack:
	$(call run_check,check_macro_slack,slow,$(PART_DB),CORNER=slow SPEF=$(PART_SPEF))
	$(call run_check,check_macro_slack,fast,$(PART_DB),CORNER=fast SPEF=$(PART_SPEF))

check-ir:
	@mkdir -p $(CHECKS)
	python3 scripts/check_ir.py --part $(PART_REPORT) --top $(TOP_REPORT) | tee $(CHECKS)/check_ir.txt

# fault cases
.PHONY: check-faults check-final-fault check-vt-fault check-scan-chains-fault check-macro-slack-fault check-ir-fault
check-faults: check-final-fault check-vt-fault check-scan-chains-fault check-macro-slack-fault check-ir-fault

# the top with its west channel widened to 12 um
check-final-fault:
	@mkdir -p $(CHECKS)/faults
	DATABASE=$(TOP_DB) EXTRA_LEF=$(PART_LEF) BROKEN=$(CHECKS)/faults/channel.odb \
	  $(CHECK_OPENROAD) $(CHECK_CASES)/channel_fault.tcl > $(CHECKS)/faults/channel.log 2>&1
	if DATABASE=$(CHECKS)/faults/channel.odb EXTRA_LEF=$(PART_LEF) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECKS)/faults/check_channel.log 2>&1; then \
	  echo "floorplan check passed a 12 um channel"; exit 1; \
	fi
	$(call expect_failures,$(CHECKS)/faults/check_channel.log,$(CHECK_CASES)/channel_fault.expected)

# the partition with SLVT at 36%
check-vt-fault:
	@mkdir -p $(CHECKS)/faults
	DATABASE=$(PART_DB) BROKEN=$(CHECKS)/faults/slvt.odb \
	  $(CHECK_OPENROAD) $(CHECK_CASES)/vt_fault.tcl > $(CHECKS)/faults/slvt.log 2>&1
	if DATABASE=$(CHECKS)/faults/slvt.odb $(CHECK_OPENROAD) scripts/check_vt.tcl > $(CHECKS)/faults/check_slvt.log 2>&1; then \
	  echo "Vt check passed 36% SLVT"; exit 1; \
	fi
	$(call expect_failures,$(CHECKS)/faults/check_slvt.log,$(CHECK_CASES)/vt_fault.expected)

# the partition with chain 1 cut and chain 2 forked
check-scan-chains-fault:
	@mkdir -p $(CHECKS)/faults
	DATABASE=$(PART_DB) BROKEN=$(CHECKS)/faults/scan_cut.odb \
	  $(CHECK_OPENROAD) $(CHECK_CASES)/scan_chain_fault.tcl > $(CHECKS)/faults/scan_cut.log 2>&1
	if DATABASE=$(CHECKS)/faults/scan_cut.odb $(CHECK_OPENROAD) scripts/check_scan_chains.tcl \
	    > $(CHECKS)/faults/check_scan_cut.log 2>&1; then \
	  echo "scan chain check passed a cut chain"; exit 1; \
	fi
	$(call expect_failures,$(CHECKS)/faults/check_scan_cut.log,$(CHECK_CASES)/scan_chain_fault.expected)

# a multicycle exception on one bank's address and a slow write data bit on another
check-macro-slack-fault:
	@mkdir -p $(CHECKS)/faults
	for fault in macro_multicycle macro_late; do \
	  if DATABASE=$(PART_DB) CORNER=slow SPEF=$(PART_SPEF) EXTRA_SDC=$(CHECK_CASES)/$$fault.sdc \
	      $(CHECK_OPENROAD) scripts/check_macro_slack.tcl > $(CHECKS)/faults/check_$$fault.log 2>&1; then \
	    echo "macro slack check passed $$fault"; exit 1; \
	  fi; \
	done
	$(call expect_failures,$(CHECKS)/faults/check_macro_multicycle.log,$(CHECK_CASES)/macro_multicycle.expected)
	$(call expect_failures,$(CHECKS)/faults/check_macro_late.log,$(CHECK_CASES)/macro_late.expected)

# the parser on small reports: one within the limits, then drops over a
# level's share, over the sum, a solver error and a missing report
check-ir-fault:
	@mkdir -p $(CHECKS)/faults
	python3 scripts/check_ir.py --part $(CHECK_CASES)/ir/within/rop_part.json --top $(CHECK_CASES)/ir/within/rop_top.json
	for fault in partition_over sum_over solver_error missing; do \
	  if python3 scripts/check_ir.py --part $(CHECK_CASES)/ir/$$fault/rop_part.json --top $(CHECK_CASES)/ir/$$fault/rop_top.json \
	      > $(CHECKS)/faults/check_ir_$$fault.log 2>&1; then \
	    echo "IR check passed $$fault"; exit 1; \
	  fi; \
	done
	$(call expect_failures,$(CHECKS)/faults/check_ir_partition_over.log,$(CHECK_CASES)/ir/partition_over.expected)
	$(call expect_failures,$(CHECKS)/faults/check_ir_sum_over.log,$(CHECK_CASES)/ir/sum_over.expected)
	$(call expect_failures,$(CHECKS)/faults/check_ir_solver_error.log,$(CHECK_CASES)/ir/solver_error.expected)
	$(call expect_failures,$(CHECKS)/faults/check_ir_missing.log,$(CHECK_CASES)/ir/missing.expected)
