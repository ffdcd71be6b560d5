# Netlist checks: scan shift through all 20 chains (Verilator) and memory
# BIST (Icarus) on the assembled netlist, and the four-state reset check of
# the RTL (Icarus). Other netlists go in as, for example,
#   make gate-cts-netlists
#   make scan-sim TOP_NETLIST=build/gate/cts/rop_top.v PART_NETLIST=build/gate/cts/rop_part.v
# make gate-cases runs the checks on their small cases, as CI does.

TOP_NETLIST ?= build/rop_top/6_final.v
PART_NETLIST ?= build/rop_part/6_final.v

.PHONY: scan-sim bist-gate reset-x gate-cases scan-sim-cases gate-cts-netlists

scan-sim:
	TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) bash tests/gate/gate_sim.sh scan

bist-gate:
	TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) bash tests/gate/gate_sim.sh bist

reset-x:
	python3 tests/gate/reset_x.py --design designs/rop_top.json --data tests/gate/reset_x_rop_top.txt \
	  --models tb/models/fakeram7_256x32.v tests/gate/cells.v --build build/gate/reset_x

gate-cases scan-sim-cases:
	bash tests/gate/run.sh

# Netlists of the clock tree databases. The databases are not prerequisites,
# so that this target never starts the flow.
gate-cts-netlists:
	mkdir -p build/gate/cts
	for level in rop_part rop_top; do \
	  test -f build/$$level/4_cts.odb || { echo "no build/$$level/4_cts.odb"; exit 1; }; \
	  DATABASE=build/$$level/4_cts.odb NETLIST=build/gate/cts/$$level.v \
	    $(OPENROAD) -threads 1 tests/gate/write_netlist.tcl > build/gate/cts/$$level.log 2>&1 || exit 1; \
	done
