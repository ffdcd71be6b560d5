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

# hand-off: kill-mask pin order for the depth unit's team
.PHONY: kill-pins
kill-pins: build/rop_top/3_place.odb build/rop_part/rop_part.lef
	mkdir -p build/handoff
	DATABASE=$< PARTITION_LEF=build/rop_part/rop_part.lef OUTPUT=build/handoff/kill_pins.txt \
	  $(OPENROAD) -no_splash scripts/kill_pins.tcl 2>&1 | grep -v '^\[INFO'
