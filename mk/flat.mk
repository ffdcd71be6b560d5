# Flat timing across both levels and the clock report

FLAT_STA ?= sta -no_init -no_splash -exit
FLAT_OPENROAD ?= openroad -no_init -no_splash -exit
FLAT_JOBS ?= 2
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= SS FF
FLAT_OUTPUT ?= build/flat

# inputs
# By default the sign-off runs' layouts and extraction. FLAT_SOURCE=flow
# takes the flow's final netlists and SPEF, and FLAT_SOURCE=4_cts (or another
# stage) the netlists and placement estimates that flat-inputs writes.
FLAT_SOURCE ?= signoff
ifeq ($(FLAT_SOURCE),signoff)
FLAT_TOP_NETLIST ?= build/signoff/rop_top/layout/final.v
FLAT_PART_NETLIST ?= build/signoff/rop_part/layout/final.v
FLAT_TOP_SPEF ?= build/signoff/rop_top/parasitics/$$corner.spef
FLAT_PART_SPEF ?= build/signoff/rop_part/parasitics/$$corner.spef
else ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST ?= build/rop_top/6_final.v
FLAT_PART_NETLIST ?= build/rop_part/6_final.v
FLAT_TOP_SPEF ?= build/rop_top/6_final.spef
FLAT_PART_SPEF ?= build/rop_part/6_final.spef
else
FLAT_TOP_NETLIST ?= build/flat/$(FLAT_SOURCE)/rop_top.v
FLAT_PART_NETLIST ?= build/flat/$(FLAT_SOURCE)/rop_part.v
FLAT_TOP_SPEF ?= build/flat/$(FLAT_SOURCE)/rop_top.spef
FLAT_PART_SPEF ?= build/flat/$(FLAT_SOURCE)/rop_part.spef
endif
NO_SPEF ?= 0
FLAT_MAX_UNANNOTATED ?= 10

# Another design's top and partition module names, or one SDC for every
# mode, pass through when given.
FLAT_NAMES_ENV := $(foreach name,FLAT_TOP FLAT_PART FLAT_SDC,$(if $($(name)),$(name)=$($(name))))

.PHONY: flat-timing flat-inputs flat-timing-faults clock-report clock-report-fault

# One session for each mode and corner, FLAT_JOBS at a time. A session that
# can't read its inputs leaves no row, and the table shows it as an error.
flat-timing:
	mkdir -p $(FLAT_OUTPUT)
	rm -f $(FLAT_OUTPUT)/*.row
	status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done | \
	xargs -P $(FLAT_JOBS) -n 2 sh -c 'mode=$$0 corner=$$1; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUTPUT=$(FLAT_OUTPUT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  NO_SPEF=$(NO_SPEF) FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) $(FLAT_NAMES_ENV) \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_OUTPUT)/$${mode}_$$corner.log 2>&1; \
	  result=$$?; \
	  grep -E "^(ERROR|FAIL|PASS) " $(FLAT_OUTPUT)/$${mode}_$$corner.log || echo "ERROR $$mode $$corner, see $(FLAT_OUTPUT)/$${mode}_$$corner.log"; \
	  exit $$result' || status=1; \
	{ \
	  printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %7s %6s %s\n" mode corner "setup ps" "TNS ps" ends "hold ps" "TNS ps" ends "no RC" "time s" result; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    cat $(FLAT_OUTPUT)/$${mode}_$$corner.row 2>/dev/null || \
	      printf "%-6s %-6s %9s %11s %6s %9s %11s %6s %7s %6s %s\n" $$mode $$corner - - - - - - - - ERROR; \
	  done; done; \
	} > $(FLAT_OUTPUT)/summary.txt; \
	cat $(FLAT_OUTPUT)/summary.txt; \
	exit $$status

# Netlists and estimated parasitics of a stage database, for flat timing
# before the levels are routed (FLAT_SOURCE=4_cts).
FLAT_STAGE ?= 4_cts
flat-inputs:
	mkdir -p build/flat/$(FLAT_STAGE)
	pids=""; \
	for level in rop_part rop_top; do \
	  LEVEL=$$level STAGE=$(FLAT_STAGE) OUTPUT=build/flat/$(FLAT_STAGE) \
	    $(FLAT_OPENROAD) scripts/flat_netlist.tcl > build/flat/$(FLAT_STAGE)/$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# Clock figures of each level's database at SS and FF, and of the assembled
# unit from the flat timing inputs, against scripts/clock_plan.tcl. A plan
# figure given to make (SKEW_PS=40) overrides the file.
CLOCK_STAGE ?= 4_cts
CLOCK_OUTPUT ?= build/flat/clocks
CLOCK_LEVELS ?= rop_part rop_top flat
CLOCK_PLAN_NAMES := PART_INSERTION_PS INSERTION_TOLERANCE_PS PART_SKEW_PS SKEW_PS GATE_OFFSET_PS \
  SRAM_OFFSET_PS FLAT_OFFSET_PS
CLOCK_PLAN_ENV := $(foreach name,$(CLOCK_PLAN_NAMES),$(if $($(name)),$(name)=$($(name))))

clock-report:
	mkdir -p $(CLOCK_OUTPUT)
	status=0; \
	for level in $(CLOCK_LEVELS); do for corner in $(FLAT_CORNERS); do echo $$level $$corner; done; done | \
	xargs -P $(FLAT_JOBS) -n 2 sh -c 'level=$$0 corner=$$1; \
	  tool="$(FLAT_OPENROAD)"; [ $$level = flat ] && tool="$(FLAT_STA)"; \
	  CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_OUTPUT=$(CLOCK_OUTPUT) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) \
	  NO_SPEF=$(NO_SPEF) FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) $(FLAT_NAMES_ENV) $(CLOCK_PLAN_ENV) \
	  $$tool scripts/clock_report.tcl > $(CLOCK_OUTPUT)/$${level}_$$corner.log 2>&1; \
	  result=$$?; \
	  grep -E "^(ERROR|FAIL|PASS) clocks" $(CLOCK_OUTPUT)/$${level}_$$corner.log || echo "ERROR $$level $$corner, see $(CLOCK_OUTPUT)/$${level}_$$corner.log"; \
	  exit $$result' || status=1; \
	for level in $(CLOCK_LEVELS); do for corner in $(FLAT_CORNERS); do \
	  grep -E "^(clk|pclk|      |sram|block|unit|FAIL|ERROR)" $(CLOCK_OUTPUT)/$${level}_$$corner.log | sed "s/^/$$level $$corner  /"; \
	done; done > $(CLOCK_OUTPUT)/summary.txt; \
	exit $$status

# failure cases
# Each check must fail, for the stated reason, on an input that is wrong.
FLAT_CASE := tests/cases/flat
FLAT_CASE_ENV := FLAT_TOP=case_top FLAT_PART=case_part FLAT_SDC=$(FLAT_CASE)/case.sdc \
  FLAT_TOP_NETLIST=$(FLAT_CASE)/case_top.v FLAT_PART_NETLIST=$(FLAT_CASE)/case_part.v \
  FLAT_TOP_SPEF=$(FLAT_CASE)/case_top.spef
FLAT_FAULTS := build/flat/faults

flat-timing-faults:
	mkdir -p $(FLAT_FAULTS)
	@echo "partition registers clocked late, so the link back to the top misses setup"
	status=0; $(FLAT_CASE_ENV) FLAT_PART_SPEF=$(FLAT_CASE)/case_part.spef FLAT_OUTPUT=$(FLAT_FAULTS)/late_clock \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_FAULTS)/late_clock.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep "^FAIL flat func SS: setup" $(FLAT_FAULTS)/late_clock.log && \
	  grep -A3 "^worst setup paths" $(FLAT_FAULTS)/late_clock.log | grep -E "u_part_[ab]/capture/QN -> capture_[ab]/D"
	@echo "partition SPEF missing"
	status=0; $(FLAT_CASE_ENV) FLAT_PART_SPEF=$(FLAT_CASE)/absent.spef FLAT_OUTPUT=$(FLAT_FAULTS)/absent \
	  $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_FAULTS)/absent.log 2>&1 || status=$$?; \
	test $$status -eq 2 && grep "^ERROR SPEF $(FLAT_CASE)/absent.spef" $(FLAT_FAULTS)/absent.log
	@echo "partition SPEF without one net"
	status=0; $(FLAT_CASE_ENV) FLAT_PART_SPEF=$(FLAT_CASE)/case_part_short.spef FLAT_MAX_UNANNOTATED=0 \
	  FLAT_OUTPUT=$(FLAT_FAULTS)/short $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_FAULTS)/short.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep "^FAIL flat func SS: .*2 nets without parasitics" $(FLAT_FAULTS)/short.log

clock-report-fault:
	mkdir -p $(FLAT_FAULTS)
	@echo "partition registers 120 ps behind the top's in the assembled case"
	status=0; $(FLAT_CASE_ENV) FLAT_PART_SPEF=$(FLAT_CASE)/case_part.spef FLAT_OUTPUT=$(FLAT_FAULTS)/late_clock \
	  CLOCK_LEVEL=flat CLOCK_OUTPUT=$(FLAT_FAULTS)/clocks $(FLAT_STA) scripts/clock_report.tcl \
	  > $(FLAT_FAULTS)/clock_case.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep "^FAIL u_part_a registers against the top's" $(FLAT_FAULTS)/clock_case.log
	@echo "top's partition pins led by a partition insertion plan of 100 +/- 10 ps"
	status=0; CLOCK_LEVEL=rop_top CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_OUTPUT=$(FLAT_FAULTS)/clocks PART_INSERTION_PS=100 \
	  INSERTION_TOLERANCE_PS=10 $(FLAT_OPENROAD) scripts/clock_report.tcl > $(FLAT_FAULTS)/clock_lead.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep "^FAIL u_part_ne clk pin lead .* plan 65.0 to 135.0" $(FLAT_FAULTS)/clock_lead.log
	@echo "partition skew plan of 1 ps"
	status=0; CLOCK_LEVEL=rop_part CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_OUTPUT=$(FLAT_FAULTS)/clocks PART_SKEW_PS=1 \
	  $(FLAT_OPENROAD) scripts/clock_report.tcl > $(FLAT_FAULTS)/clock_plan.log 2>&1 || status=$$?; \
	test $$status -eq 1 && grep "^FAIL clk rop_part skew .* plan at most 1.0" $(FLAT_FAULTS)/clock_plan.log
