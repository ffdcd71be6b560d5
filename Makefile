export FLOW_HOME ?= /opt/orfs/flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
RTL := $(wildcard rtl/*.sv)
FLOW_LIB := flow/lib/platform.tcl flow/lib/stage.tcl

.PHONY: all synth floorplan place abstract test early
.PHONY: synth-part floorplan-part place-part abstract-part cts-part route-part final-part early-part
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top early-top

all: final-top

# A recipe that fails after its stage wrote the database must not leave it
# looking finished.
.DELETE_ON_ERROR:

synth: synth-part synth-top
floorplan: floorplan-part floorplan-top
place: place-part place-top
abstract: abstract-part
early: early-part early-top

PART := build/rop_part
TOP := build/rop_top

# stage stamps
# A stage is redone when the content of its inputs changes, not their dates,
# because a new checkout gives every source a new date while build/ is kept.
# Each stage depends on a stamp of its inputs' hashes that is rewritten only
# when a hash changes.
STAMPS := build/stamps

define stamp
$$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis reads only the sources, include folders and macros of a design
# description, so its bench list is left out of the stamp.
$(STAMPS)/%_sources.txt: designs/%.json FORCE
	@mkdir -p $(STAMPS)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "macros")}))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# partition

synth-part: $(PART)/1_synth.v
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb
abstract-part: $(PART)/rop_part.lef
cts-part: $(PART)/4_cts.odb
route-part: $(PART)/5_route.odb
final-part: $(PART)/6_final.gds

# The partition's synthesis follows only the files of its own design
# description, so a change to the top's RTL leaves it as it is.
PART_RTL := $(shell python3 -c 'import glob, json; d = json.load(open("designs/rop_part.json")); print(" ".join(n for p in d["files"] for n in sorted(glob.glob(p))))')

$(eval $(call stamp,part_synth,$(STAMPS)/rop_part_sources.txt flow/lib/synth.tcl $(PART_RTL)))
$(PART)/1_synth.v: $(STAMPS)/part_synth.sum
	mkdir -p $(PART)/logs
	LEVEL=rop_part $(YOSYS) -q -l $(PART)/logs/1_synth.log -c flow/lib/synth.tcl

$(eval $(call stamp,part_floorplan,$(PART)/1_synth.v flow/rop_part/setup.tcl flow/rop_part/floorplan.tcl flow/scan.tcl $(FLOW_LIB) constraints/rop_part/func.sdc))
$(PART)/2_floorplan.odb: $(STAMPS)/part_floorplan.sum
	LEVEL=rop_part $(OPENROAD) flow/rop_part/floorplan.tcl 2>&1 | tee $(PART)/logs/2_floorplan.log
	test -f $@

$(eval $(call stamp,part_place,$(PART)/2_floorplan.odb flow/place.tcl flow/stitch.tcl))
$(PART)/3_place.odb: $(STAMPS)/part_place.sum
	LEVEL=rop_part $(OPENROAD) flow/place.tcl 2>&1 | tee $(PART)/logs/3_place.log
	test -f $@

$(eval $(call stamp,part_cts,$(PART)/3_place.odb flow/rop_part/clock.tcl flow/lib/balance.tcl flow/lib/clock_split.tcl flow/lib/restitch.tcl))
$(PART)/4_cts.odb: $(STAMPS)/part_cts.sum
	LEVEL=rop_part $(OPENROAD) flow/rop_part/clock.tcl 2>&1 | tee $(PART)/logs/4_cts.log
	test -f $@

$(eval $(call stamp,part_grt,$(PART)/4_cts.odb flow/route.tcl))
$(PART)/5_1_grt.odb: $(STAMPS)/part_grt.sum
	LEVEL=rop_part $(OPENROAD) flow/route.tcl 2>&1 | tee $(PART)/logs/5_1_grt.log
	test -f $@

$(eval $(call stamp,part_route,$(PART)/5_1_grt.odb flow/detail_route.tcl))
$(PART)/5_route.odb: $(STAMPS)/part_route.sum
	LEVEL=rop_part $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(PART)/logs/5_route.log
	test -f $@

# Clock leaves over the slew limit get a second driver and are routed again
# incrementally; setup misses left after that are mended by flavour swaps,
# which need no new wiring, clock branches that stand too far from the free
# registers by swaps of the gate's flavour or of the buffers below it
# (flow/gate_trim.tcl), and hold paths under the level's margin by swaps toward slower
# flavours (flow/eco_hold.tcl).
$(eval $(call stamp,part_clockfix,$(PART)/5_route.odb flow/clock_fix.tcl flow/clock_fix_apply.tcl flow/lib/clock_split.tcl flow/lib/split_reroute.tcl))
$(PART)/5_2_clock.odb: $(STAMPS)/part_clockfix.sum
	LEVEL=rop_part $(OPENROAD) flow/clock_fix.tcl 2>&1 | tee $(PART)/logs/5_2_clock.log
	test -f $@

$(eval $(call stamp,part_eco,$(PART)/5_2_clock.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/gate_trim.tcl scripts/clock_plan.tcl))
$(PART)/5_eco.odb: $(STAMPS)/part_eco.sum
	LEVEL=rop_part $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PART)/logs/5_eco.log
	LEVEL=rop_part $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(PART)/logs/5_eco_hold.log
	grep -q FLW-0172 $(PART)/logs/5_eco_hold.log
	grep -q FLW-0164 $(PART)/logs/5_eco_hold.log
	test -f $@

$(eval $(call stamp,part_final,$(PART)/5_eco.odb flow/final.tcl flow/gds.sh))
$(PART)/6_final.gds: $(STAMPS)/part_final.sum
	LEVEL=rop_part $(OPENROAD) flow/final.tcl 2>&1 | tee $(PART)/logs/6_final.log
	bash flow/gds.sh rop_part 2>&1 | tee $(PART)/logs/6_gds.log
	test -f $@

# The views come from the routed partition, so that they carry the latency of
# its tree, which the top's tree balances against. Each corner's timing view
# comes from a session of its own, after a session that measures the slew of
# each input's driver (flow/view_slews.tcl): the view carries that slew but
# not the driver's delay.
$(eval $(call stamp,part_abstract,$(PART)/6_final.gds flow/abstract.tcl flow/view_slews.tcl flow/lib/view_inputs.tcl))
PART_VIEWS := rop_part.lef rop_part_slow.lib rop_part_typical.lib rop_part_fast.lib rop_part_slow.latency
$(addprefix $(PART)/,$(PART_VIEWS)) &: $(STAMPS)/part_abstract.sum
	for corner in fast typical slow; do \
	  LEVEL=rop_part CORNER=$$corner $(OPENROAD) flow/view_slews.tcl 2>&1 | tee $(PART)/logs/5_slews_$$corner.log || exit 1; \
	  LEVEL=rop_part STAGE=6_final CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/5_abstract_$$corner.log || exit 1; \
	done
	test -f $(PART)/rop_part.lef

# The final stage writes the routed partition's netlist and SPEF beside its
# GDS; the top's hold stage reads them for flat timing.
$(PART)/6_final.v $(PART)/6_final.spef: $(PART)/6_final.gds ;

# Early views, from the partition's clock tree with placement parasitics.
# Their latency is not the routed partition's (runs/019), so the top is built
# on the final views from its floorplan on. A trial of the top's stages can
# start before the partition is routed with TOP_VIEWS=$(PART)/early; from
# the clock trim stage on the abstract must then be the final one.
EARLY := $(PART)/early
$(eval $(call stamp,part_early,$(PART)/4_cts.odb flow/abstract.tcl))
$(addprefix $(EARLY)/,$(PART_VIEWS)) &: $(STAMPS)/part_early.sum
	for corner in fast typical slow; do \
	  LEVEL=rop_part STAGE=4_cts CORNER=$$corner VIEWS=$(EARLY) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(PART)/logs/4_abstract_$$corner.log || exit 1; \
	done
	test -f $(EARLY)/rop_part.lef

early-part: $(PART)/3_place.odb
	signoff run signoff/rop_part.toml --early $(PART)/3_place.odb

# top level

TOP_VIEWS ?= $(PART)

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.gds

$(eval $(call stamp,top_synth,$(STAMPS)/rop_top_sources.txt flow/lib/synth.tcl $(RTL)))
$(TOP)/1_synth.v: $(STAMPS)/top_synth.sum
	mkdir -p $(TOP)/logs
	LEVEL=rop_top $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/lib/synth.tcl

$(eval $(call stamp,top_floorplan,$(TOP)/1_synth.v $(addprefix $(TOP_VIEWS)/,$(PART_VIEWS)) flow/rop_top/setup.tcl flow/lib/split_reroute.tcl flow/rop_top/floorplan.tcl flow/scan.tcl $(FLOW_LIB) constraints/rop_top/func.sdc))
$(TOP)/2_floorplan.odb: $(STAMPS)/top_floorplan.sum
	LEVEL=rop_top PART_VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/rop_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log
	test -f $@

$(eval $(call stamp,top_place,$(TOP)/2_floorplan.odb flow/place.tcl flow/stitch.tcl))
$(TOP)/3_place.odb: $(STAMPS)/top_place.sum
	LEVEL=rop_top PART_VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log
	test -f $@

$(eval $(call stamp,top_cts,$(TOP)/3_place.odb flow/rop_top/clock.tcl flow/rop_top/trunk.tcl flow/lib/balance.tcl flow/rop_top/balance.tcl flow/lib/clock_split.tcl flow/lib/restitch.tcl scripts/clock_plan.tcl))
$(TOP)/4_cts.odb: $(STAMPS)/top_cts.sum
	LEVEL=rop_top PART_VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/rop_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts.log
	test -f $@

$(eval $(call stamp,top_grt,$(TOP)/4_cts.odb flow/route.tcl flow/rop_top/setup.tcl flow/rop_top/balance.tcl flow/lib/balance.tcl flow/lib/clock_split.tcl scripts/clock_plan.tcl))
$(TOP)/5_1_grt.odb: $(STAMPS)/top_grt.sum
	LEVEL=rop_top PART_VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log
	test -f $@

$(eval $(call stamp,top_route,$(TOP)/5_1_grt.odb flow/detail_route.tcl))
$(TOP)/5_route.odb: $(STAMPS)/top_route.sum
	LEVEL=rop_top PART_VIEWS=$(TOP_VIEWS) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_route.log
	test -f $@

# Gated branches that extraction moves outside the clock plan lose or gain
# delay buffers in front of their gates (flow/rop_top/clock_trim.tcl).
$(eval $(call stamp,top_trim,$(TOP)/5_route.odb $(addprefix $(PART)/,$(PART_VIEWS)) flow/rop_top/clock_trim.tcl flow/rop_top/clock_trim_apply.tcl flow/rop_top/balance.tcl flow/lib/balance.tcl scripts/clock_plan.tcl))
$(TOP)/5_trim.odb: $(STAMPS)/top_trim.sum
	cmp $(TOP_VIEWS)/rop_part.lef $(PART)/rop_part.lef
	LEVEL=rop_top $(OPENROAD) flow/rop_top/clock_trim.tcl 2>&1 | tee $(TOP)/logs/5_trim.log
	test -f $@

# Hold misses that routing leaves get delay buffers at their pins, and the
# level is routed again on its guides (flow/rop_top/hold_fix.tcl). The misses
# come from the top on the partition's views and from flat timing with the
# partition's netlist and SPEF, which see the partition's on-chip variation
# that the views leave out. Scan outputs over the slew limit get their
# repeaters placed by the spine in the same reroute. From here
# on the top reads the routed partition's views, after checking that the
# abstract it was routed against is the same. The partition is finished by
# then, so the full reroute takes 10 threads, beside the partition's sign-off.
$(eval $(call stamp,top_hold,$(TOP)/5_trim.odb $(addprefix $(PART)/,$(PART_VIEWS)) $(PART)/6_final.v $(PART)/6_final.spef flow/rop_top/hold_fix.tcl flow/rop_top/hold_fix_apply.tcl flow/rop_top/hold_flat.tcl flow/rop_top/scan_out_path.tcl scripts/flat_timing.tcl))
$(TOP)/5_hold.odb: $(STAMPS)/top_hold.sum
	cmp $(TOP_VIEWS)/rop_part.lef $(PART)/rop_part.lef
	LEVEL=rop_top THREADS=10 $(OPENROAD) flow/rop_top/hold_fix.tcl 2>&1 | tee $(TOP)/logs/5_hold.log
	test -f $@

# Signal drivers that the extraction of the routed top finds over the slew
# limit and that a flavour swap cannot mend get a larger size or a buffer
# (flow/slew_fix.tcl), and their nets lose their wires, so that the clock
# slew stage's reroute routes them.
$(eval $(call stamp,top_slew,$(TOP)/5_hold.odb $(addprefix $(PART)/,$(PART_VIEWS)) flow/slew_fix.tcl flow/slew_fix_apply.tcl flow/lib/clock_split.tcl))
$(TOP)/5_slew.odb: $(STAMPS)/top_slew.sum
	LEVEL=rop_top SLEW_STAGE=5_hold SLEW_OUT=5_slew SLEW_ROUTE=0 $(OPENROAD) flow/slew_fix.tcl 2>&1 | tee $(TOP)/logs/5_slew.log
	grep -q FLW-0248 $(TOP)/logs/5_slew.log
	test -f $@

# Clock leaves over the slew limit get a second driver and are routed again
# (the whole level, once a split buffer stands); nets still without wires
# then are routed (flow/rop_top/route_open.tcl); setup misses left after
# that are mended by flavour swaps, which need no new wiring.
$(eval $(call stamp,top_clockfix,$(TOP)/5_slew.odb $(addprefix $(PART)/,$(PART_VIEWS)) flow/clock_fix.tcl flow/clock_fix_apply.tcl flow/lib/clock_split.tcl flow/lib/split_reroute.tcl flow/rop_top/route_open.tcl))
$(TOP)/5_2_clock.odb: $(STAMPS)/top_clockfix.sum
	LEVEL=rop_top ROUTED_STAGE=5_slew $(OPENROAD) flow/clock_fix.tcl 2>&1 | tee $(TOP)/logs/5_2_clock.log
	LEVEL=rop_top $(OPENROAD) flow/rop_top/route_open.tcl 2>&1 | tee $(TOP)/logs/5_2_clock_open.log || \
	  LEVEL=rop_top ROUTE_OPEN_ALL=1 $(OPENROAD) flow/rop_top/route_open.tcl 2>&1 | tee $(TOP)/logs/5_2_clock_open_all.log
	grep -q -E "FLW-025[34]" $(TOP)/logs/5_2_clock_open.log
	test -f $@

$(eval $(call stamp,top_eco,$(TOP)/5_2_clock.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/gate_trim.tcl scripts/clock_plan.tcl flow/slew_fix.tcl flow/slew_fix_apply.tcl flow/lib/clock_split.tcl))
$(TOP)/5_eco.odb: $(STAMPS)/top_eco.sum
	LEVEL=rop_top $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/5_eco.log
	LEVEL=rop_top $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(TOP)/logs/5_eco_hold.log
	grep -q FLW-0172 $(TOP)/logs/5_eco_hold.log
	grep -q FLW-0164 $(TOP)/logs/5_eco_hold.log
	LEVEL=rop_top $(OPENROAD) flow/slew_fix.tcl 2>&1 | tee $(TOP)/logs/5_eco_slew.log
	grep -q FLW-0248 $(TOP)/logs/5_eco_slew.log
	test -f $@

$(eval $(call stamp,top_final,$(TOP)/5_eco.odb flow/final.tcl flow/rop_top/final_slew.tcl flow/gds.sh $(PART)/6_final.gds))
$(TOP)/6_final.gds: $(STAMPS)/top_final.sum
	LEVEL=rop_top $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log
	LEVEL=rop_top $(OPENROAD) flow/rop_top/final_slew.tcl 2>&1 | tee $(TOP)/logs/6_final_slew.log
	grep -q FLW-0257 $(TOP)/logs/6_final_slew.log
	bash flow/gds.sh rop_top 2>&1 | tee $(TOP)/logs/6_gds.log
	test -f $@

early-top: $(TOP)/3_place.odb
	signoff run signoff/rop_top.toml --early $(TOP)/3_place.odb

test:
	bash scripts/run_tests.sh

-include mk/*.mk
