# Hand-off views of the top for chip integration, in build/handoff

HANDOFF := build/handoff

.PHONY: handoff
handoff: build/rop_top/6_final.gds kill-pins
	mkdir -p $(HANDOFF)
	for corner in fast typical slow; do \
	  LEVEL=rop_top STAGE=6_final CORNER=$$corner $(OPENROAD) flow/abstract.tcl > build/rop_top/logs/7_view_$$corner.log 2>&1 || exit 1; \
	  cp build/rop_top/rop_top_$$corner.lib $(HANDOFF)/; \
	done
	cp build/rop_top/rop_top.lef $(HANDOFF)/
	cp build/rop_top/6_final.gds $(HANDOFF)/rop_top.gds
	cp build/rop_top/6_final.v $(HANDOFF)/rop_top.v
	cp build/rop_top/6_final.spef $(HANDOFF)/rop_top.spef
	cp build/rop_part/6_final.gds $(HANDOFF)/rop_part.gds
	cp build/rop_part/6_final.v $(HANDOFF)/rop_part.v
	cp build/rop_part/6_final.spef $(HANDOFF)/rop_part.spef
	for mode in func shift mbist; do cp constraints/rop_top/$$mode.sdc $(HANDOFF)/rop_top_$$mode.sdc; done
	ls -l $(HANDOFF)
