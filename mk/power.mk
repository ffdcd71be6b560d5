# bump feed points for the top's ir check, from its power grid
.PHONY: bumps
bumps: build/rop_top/2_floorplan.odb build/rop_part/rop_part.lef
	DATABASE=$< PARTITION_LEF=build/rop_part/rop_part.lef OUTPUT=signoff/rop_top.bumps.toml \
	  $(OPENROAD) -no_splash scripts/bump_sources.tcl 2>&1 | grep FLW-0130
