# The two ECOs on the frozen design, included from the Makefile after its own rules
#
# Each ECO's RTL, model, bench and document changes are patches in eco/ECO/, applied
# to a copy of the tracked tree in build/ECO/tree. ECO 2 applies on top of ECO 1. The
# physical ECO works on the routed database of the revision before it.

# A tree is copied again only when the sources that the patches or synthesis read change
ECO_TREE_FILES := $(shell git ls-files rtl model tb tests doc design.json) \
                  flow/synth.tcl flow/synth_common.tcl flow/synth_map.tcl flow/synth_end.tcl \
                  flow/settings.tcl flow/abc_delay.script
ECO1_PATCHES   := $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES   := $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco1-rtl eco2-rtl eco-bench eco1-synth eco2-synth eco1 eco2 eco-final \
        eco1-signoff eco2-signoff eco2-scan-flush eco-patches eco-clean \
        eco1-views eco2-views eco1-views-check eco2-views-check

eco1-rtl: build/eco1/tree/.patched
eco2-rtl: build/eco2/tree/.patched

# Patched trees
# A tree's build folder holds its own synthesis and links to the kit and to the
# databases that the ECO sign-off configurations name.
define eco_tree
	rm -rf $(1)
	mkdir -p $(1)/build/rast_top
	git ls-files -z | xargs -0 cp --parents -t $(1)
	ln -s ../../../kit $(1)/build/kit
	ln -s ../../../rast_top $(1)/build/base
	ln -s ../../../eco1 $(1)/build/eco1
	ln -s ../../../eco2 $(1)/build/eco2
endef

define eco_apply
	cd $(1) && for patch in $(2); do \
	    echo "patch $$patch"; \
	    patch -p1 --forward --no-backup-if-mismatch --quiet < $(CURDIR)/$$patch || exit 1; \
	done
endef

build/eco1/tree/.patched: $(ECO_TREE_FILES) $(ECO1_PATCHES) eco/eco.mk
	$(call eco_tree,build/eco1/tree)
	$(call eco_apply,build/eco1/tree,$(ECO1_PATCHES))
	touch $@

build/eco2/tree/.patched: $(ECO_TREE_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) eco/eco.mk
	$(call eco_tree,build/eco2/tree)
	$(call eco_apply,build/eco2/tree,$(ECO1_PATCHES) $(ECO2_PATCHES))
	touch $@

# Patches refreshed against the current tree, with their case files generated again
eco-patches:
	bash eco/make_patches.sh

# Bench on both patched trees
eco-bench: build/eco1/tree/.patched build/eco2/tree/.patched
	cd build/eco1/tree && signoff run signoff/rast_top.toml --only design,bench --out ../bench -j 2
	cd build/eco2/tree && signoff run signoff/rast_top.toml --only design,bench --out ../bench -j 2

# Synthesis of each patched tree with its own copy of flow/synth.tcl, which the
# patches leave as it is
build/eco%/synth.v: build/eco%/tree/.patched
	cd build/eco$*/tree && yosys -c flow/synth.tcl -l build/rast_top/synth.log > /dev/null
	cat build/eco$*/tree/build/rast_top/synth_cells.txt
	cp build/eco$*/tree/build/rast_top/synth.v $@

eco1-synth: build/eco1/synth.v
eco2-synth: build/eco2/synth.v

# Physical ECOs
# Each starts from the routed database of the revision before it: the base's final
# database for ECO 1 and ECO 1's for ECO 2.
ECO_FLOW := flow/eco.tcl scripts/eco_netlist.py $(SETTINGS) $(SDC) $(KIT_VIEWS)

# The search is steered as in the rehearsals on g6 and g7: ECO 1 rewires the sorter's
# kept compare result first, and ECO 2 pairs each clipped alpha net with its mask.
# Each then repairs its cells with extracted parasitics and routes what that changed,
# with antenna repair after it (flow/eco_routed.tcl).
build/eco1/eco1.odb: $(BUILD)/final.odb build/eco1/synth.v $(ECO_FLOW) flow/eco_routed.tcl
	ECO=eco1 ECO_START=$(BUILD)/final.odb ECO_PREFER=u_edge_sort.first_wins \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee build/eco1/eco1.log
	ECO=eco1 $(OPENROAD) flow/eco_routed.tcl 2>&1 | tee build/eco1/eco1_routed.log

# ECO 2 rewires too many nets for an incremental route (see ECO_ROUTE_ALL in flow/eco.tcl),
# and the route of every net loses the base's antenna repair, so diodes follow in
# flow/eco_routed.tcl.
build/eco2/eco2.odb: build/eco1/eco1.odb build/eco2/synth.v $(ECO_FLOW) flow/eco_routed.tcl
	ECO=eco2 ECO_START=build/eco1/eco1.odb ECO_PAIRS=1 ECO_ROUTE_ALL=1 \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee build/eco2/eco2.log
	ECO=eco2 $(OPENROAD) flow/eco_routed.tcl 2>&1 | tee build/eco2/eco2_routed.log

build/eco%.gds: build/eco%.odb scripts/stream_gds.py
	klayout -zz -rd def=$(basename $<).def -rd gds=$@ -rd top=$(TOP) \
	    -rd lefs="$(CELL_LEFS) $(foreach m,$(SRAMS),$(KIT)/$(m).lef)" \
	    -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -r scripts/stream_gds.py

eco1: build/eco1/eco1.gds
eco2: build/eco2/eco2.gds
eco-final: eco1 eco2

# Scan flush of the ECO 2 netlist, whose chains carry the threshold's flops
eco2-scan-flush: build/eco2/eco2.odb tb/scan_flush_tb.sv scripts/scan_flush.sh
	NETLIST=build/eco2/eco2.v CHAINS=build/eco2/scan_chains.rpt WORK_DIR=build/eco2/scan_flush bash scripts/scan_flush.sh

# Sign-off of each revision, run from its patched tree so that design.json, the
# bench and the equivalence see the patched RTL. The tree takes the checkout's
# constraints and sign-off files first, which its copy may predate. The run records its
# figures as the base's does, and the revision's rows go back to the checkout's figures
# file even when the verdict fails, because its record check would otherwise find no row
# for the revision. Only those rows go back, so that rows recorded meanwhile stay.
define eco_signoff
	cp --parents -t build/$(1)/tree constraints/rast_top.sdc signoff/rast_top.limits.toml \
	    signoff/rast_top_$(1).toml signoff/pending runs/signoff.csv
	cd build/$(1)/tree && signoff run signoff/rast_top_$(1).toml -j $(THREADS) --record --out ../signoff; \
	    status=$$?; \
	    grep -v '^rast_top_$(1),' $(CURDIR)/runs/signoff.csv > $(CURDIR)/runs/signoff.csv.new; \
	    grep '^rast_top_$(1),' runs/signoff.csv >> $(CURDIR)/runs/signoff.csv.new; \
	    mv $(CURDIR)/runs/signoff.csv.new $(CURDIR)/runs/signoff.csv; exit $$status
endef

eco1-signoff: build/eco1/eco1.gds build/eco1/tree/.patched
	$(call eco_signoff,eco1)

eco2-signoff: build/eco2/eco2.gds build/eco2/tree/.patched
	$(call eco_signoff,eco2)

# Hand-off views of each revision, by the base's views targets, from the revision's
# database, netlist and GDS as they stand (make eco1 or eco2 first)
eco_views = VIEWS_DB=build/$(1)/$(1).odb VIEWS_NETLIST=build/$(1)/$(1).v VIEWS_GDS=build/$(1)/$(1).gds \
    VIEWS_DIR=build/$(1)/views

eco1-views:
	$(MAKE) views $(call eco_views,eco1)

eco2-views:
	$(MAKE) views $(call eco_views,eco2)

eco1-views-check:
	$(MAKE) views-check $(call eco_views,eco1)

eco2-views-check:
	$(MAKE) views-check $(call eco_views,eco2)

eco-clean:
	rm -rf build/eco1 build/eco2 build/eco
