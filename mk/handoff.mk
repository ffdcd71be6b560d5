# Hand-off views for chip integration, in build/handoff

HANDOFF ?= build/handoff
HANDOFF_OPENROAD := $(OPENROAD) -no_splash -threads 2
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := slow typical fast

# inputs
# The final databases and the partition's views. None of them is a
# prerequisite, so that the hand-off never starts the flow, and a missing
# one fails the target. A trial on stage databases names them instead, for
# example HANDOFF_PART_DB=build/rop_part/4_cts.odb.
HANDOFF_PART_DB ?= build/rop_part/6_final.odb
HANDOFF_PART_GDS ?= build/rop_part/6_final.gds
HANDOFF_PART_SPEF ?= build/rop_part/6_final.spef
HANDOFF_PART_VIEWS ?= build/rop_part
HANDOFF_TOP_DB ?= build/rop_top/6_final.odb
HANDOFF_TOP_GDS ?= build/rop_top/6_final.gds

HANDOFF_PART_FILES := $(HANDOFF_PART_VIEWS)/rop_part.lef $(HANDOFF_PART_VIEWS)/rop_part_slow.latency \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEWS)/rop_part_$(corner).lib)

# extraction corners
# The top is extracted once for each NAME:MODEL of the platform's rules.
# Those rules hold a single model, which every timing corner shares, and the
# flow extracts the partition with it, so the views and constraints are
# written on that corner's SPEF.
HANDOFF_RC_CORNERS ?= nominal:0
HANDOFF_RC := $(firstword $(subst :, ,$(firstword $(HANDOFF_RC_CORNERS))))
HANDOFF_TOP_SPEF := $(HANDOFF)/rop_top_$(HANDOFF_RC).spef

# $(1) files that must exist
define require
	@for file in $(1); do test -f $$file || { echo "FAIL handoff: $$file is missing"; exit 1; }; done
endef

# $(1) log name, $(2) environment, $(3) script
define session
$(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF)/logs/$(1).log; echo "FAIL handoff: $(3) for $(1), log in $(HANDOFF)/logs/$(1).log"; exit 1; }
endef

# A hand-off SDC must stand alone, with no script sourced and no path of
# this machine in it. $(1) files
define check_sdc
	@status=0; \
	for file in $(1); do \
	  test -f $$file || { echo "FAIL handoff SDC $$file: missing"; status=1; continue; }; \
	  if grep -H -n -E 'source|/opt/|/work/|/var/' $$file; then \
	    echo "FAIL handoff SDC $$file: sources a script or names a path of this machine"; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 && echo "PASS handoff SDC: $(words $(1)) files stand alone"; \
	exit $$status
endef

.PHONY: handoff handoff-gds handoff-part handoff-top kill-pins handoff-sdc-check handoff-sdc-fault

HANDOFF_OUTPUTS := rop_part.gds rop_part.lef rop_part_slow.latency rop_part.v rop_part_$(HANDOFF_RC).spef \
  rop_top.gds rop_top.lef rop_top.v $(foreach rc,$(HANDOFF_RC_CORNERS),rop_top_$(firstword $(subst :, ,$(rc))).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),rop_part_$(corner).lib rop_top_$(corner).lib rop_top_$(corner).latency) \
  $(foreach mode,$(HANDOFF_MODES),rop_part_$(mode).sdc rop_top_$(mode).sdc) kill_pins.txt

handoff: handoff-gds handoff-part handoff-top kill-pins
	$(call require,$(addprefix $(HANDOFF)/,$(HANDOFF_OUTPUTS)))
	$(call check_sdc,$(foreach level,rop_part rop_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc)))
	ls -l $(HANDOFF)

handoff-gds:
	$(call require,$(HANDOFF_PART_GDS) $(HANDOFF_TOP_GDS))
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_PART_GDS) $(HANDOFF)/rop_part.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/rop_top.gds

# partition
# The abstract, timing views and insertion are copies of what the flow wrote
# from the routed partition, one corner a session. The port budgets of each
# mode are written from its database.
handoff-part:
	$(call require,$(HANDOFF_PART_DB) $(HANDOFF_PART_SPEF) $(HANDOFF_PART_FILES))
	mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_PART_FILES) $(HANDOFF)/
	cp $(HANDOFF_PART_SPEF) $(HANDOFF)/rop_part_$(HANDOFF_RC).spef
	$(call session,rop_part_netlist,DATABASE=$(HANDOFF_PART_DB) NETLIST=$(HANDOFF)/rop_part.v,scripts/handoff_netlist.tcl)
	for mode in $(HANDOFF_MODES); do \
	  $(call session,rop_part_$$mode,LEVEL=rop_part MODE=$$mode DATABASE=$(HANDOFF_PART_DB) SPEF=$(HANDOFF_PART_SPEF) \
	    OUTPUT=$(HANDOFF)/rop_part_$$mode.sdc,scripts/handoff_sdc.tcl); \
	done

# top
# Netlist, parasitics per extraction corner, then the abstract, the whole
# unit's timing view and insertion per corner, and the constraints per mode.
handoff-top:
	$(call require,$(HANDOFF_TOP_DB) $(HANDOFF_PART_FILES))
	mkdir -p $(HANDOFF)/logs
	$(call session,rop_top_netlist,DATABASE=$(HANDOFF_TOP_DB) NETLIST=$(HANDOFF)/rop_top.v,scripts/handoff_netlist.tcl)
	for rc in $(HANDOFF_RC_CORNERS); do \
	  $(call session,rop_top_extract_$${rc%%:*},DATABASE=$(HANDOFF_TOP_DB) RC_CORNER=$${rc%%:*} RC_MODEL=$${rc#*:} \
	    SPEF=$(HANDOFF)/rop_top_$${rc%%:*}.spef,scripts/handoff_extract.tcl); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call session,rop_top_slews_$$corner,LEVEL=rop_top CORNER=$$corner PART_VIEWS=$(HANDOFF_PART_VIEWS) \
	    VIEWS=$(HANDOFF),flow/view_slews.tcl); \
	  $(call session,rop_top_views_$$corner,CORNER=$$corner DATABASE=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF_TOP_SPEF) \
	    PART_VIEWS=$(HANDOFF_PART_VIEWS) OUTPUT=$(HANDOFF),scripts/handoff_views.tcl); \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call session,rop_top_$$mode,LEVEL=rop_top MODE=$$mode DATABASE=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF_TOP_SPEF) \
	    PART_VIEWS=$(HANDOFF_PART_VIEWS) OUTPUT=$(HANDOFF)/rop_top_$$mode.sdc,scripts/handoff_sdc.tcl); \
	done

# kill-mask pin order for the depth unit's team
# The committed copy is doc/kill_pins.txt, which the integration notes
# include, and sign-off compares it with the one built here. Copy the new
# file there when the pins move.
kill-pins:
	$(call require,$(HANDOFF_TOP_DB))
	mkdir -p $(HANDOFF)/logs
	$(call session,kill_pins,DATABASE=$(HANDOFF_TOP_DB) OUTPUT=$(HANDOFF)/kill_pins.txt,scripts/kill_pins.tcl)
	cat $(HANDOFF)/kill_pins.txt

HANDOFF_SDC ?= $(wildcard $(HANDOFF)/*.sdc)
handoff-sdc-check:
	$(call check_sdc,$(HANDOFF_SDC))

# The check must fail on a file that sources a script.
HANDOFF_CASE := tests/cases/handoff/sourced.sdc
handoff-sdc-fault:
	mkdir -p build/faults
	if $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC=$(HANDOFF_CASE) > build/faults/handoff_sdc.log 2>&1; then \
	  echo "SDC check passed $(HANDOFF_CASE)"; exit 1; \
	fi
	cat build/faults/handoff_sdc.log
	grep -q "^FAIL handoff SDC $(HANDOFF_CASE): sources a script" build/faults/handoff_sdc.log
