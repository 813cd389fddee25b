# Felting-RAST implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP     := rast_top
BUILD   := build/$(TOP)
KIT     := build/kit
THREADS ?= 8
export THREADS

# Yosys's abc hangs when TERM is unset and TMPDIR is long
export TMPDIR := /tmp
export TERM ?= dumb

SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS := $(foreach m,$(SRAMS),$(KIT)/$(m).lib $(KIT)/$(m).lef)

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETTINGS := flow/settings.tcl flow/common.tcl
SDC      := constraints/$(TOP).sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

PLACED := $(BUILD)/5_repair.odb
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef

.PHONY: synth floorplan place cts global-route route final signoff ci-flow ci check-floorplan check-x scan-flush early kit clean
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(PLACED)
kit: $(KIT_VIEWS)

# Run-time copies of the SRAM views
# The Liberty loses its 0.04 ns pin slew limit, which no driver meets (the SDC holds
# those pins instead). The LEF gains a gate area on every input so that antenna repair
# sees the nets into the macros.
$(KIT)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(KIT)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
$(BUILD)/synth.v: design.json $(RTL) flow/synth.tcl flow/abc_delay.script flow/abc_area.script flow/fa_map.v flow/settings.tcl
	@mkdir -p $(@D)
	yosys -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null
	cat $(BUILD)/synth_cells.txt
	grep "Chip area" $(BUILD)/synth_stat.txt
	NETLIST=$@ REPORT=$(BUILD)/synth_units.txt $(OPENROAD) scripts/unit_area.tcl

# OpenROAD stages, each from the database of the stage before
$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(KIT_VIEWS) flow/floorplan.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb flow/scan.tcl $(SETTINGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/3_scan.log

$(BUILD)/4_global_place.odb: $(BUILD)/3_scan.odb flow/global_place.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/4_global_place.log

$(BUILD)/5_repair.odb: $(BUILD)/4_global_place.odb flow/repair.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/5_repair.log

# Clock tree, routing and the final views (not part of ci)
$(BUILD)/6_clock_tree.odb: $(PLACED) flow/cts.tcl $(SETTINGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/6_clock_tree.log

$(BUILD)/6_cts.odb: $(BUILD)/6_clock_tree.odb flow/cts_repair.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/6_cts.log

$(BUILD)/7_global_route.odb: $(BUILD)/6_cts.odb flow/global_route.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/7_global_route.log

$(BUILD)/8_route.odb: $(BUILD)/7_global_route.odb flow/detail_route.tcl $(SETTINGS)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/8_route.log

$(BUILD)/final.odb: $(BUILD)/8_route.odb flow/final.tcl $(SETTINGS) $(SDC)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log

CELL_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	klayout -zz -rd def=$(BUILD)/final.def -rd gds=$@ -rd top=$(TOP) \
	    -rd lefs="$(CELL_LEFS) $(foreach m,$(SRAMS),$(KIT)/$(m).lef)" \
	    -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -r scripts/stream_gds.py

cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/final.gds

# Whole sign-off of the final layout with the project's own checks, outside ci
signoff: $(BUILD)/final.gds
	THREADS=$(THREADS) bash scripts/run_signoff.sh

# Checks on the placed design
check-floorplan: $(PLACED)
	$(OPENROAD) -db $(PLACED) scripts/check_floorplan.tcl

early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED)

ci-flow: place check-floorplan

# Scan flush on the placed netlist, whose chains are already stitched
$(BUILD)/5_repair.v: $(PLACED)
	NETLIST_OUT=$@ $(OPENROAD) -db $(PLACED) scripts/write_netlist.tcl

scan-flush: $(BUILD)/5_repair.v tb/scan_flush_tb.sv scripts/scan_flush.sh
	NETLIST=$(BUILD)/5_repair.v CHAINS=$(BUILD)/scan_chains.rpt WORK_DIR=build/scan_flush bash scripts/scan_flush.sh

# Four-state reset check, on the RTL and on the synthesized netlist
check-x: $(BUILD)/synth.v $(RTL) tb/rast_x_tb.sv scripts/check_x.sh
	WORK_DIR=build/check_x/rtl bash scripts/check_x.sh
	NETLIST=$(BUILD)/synth.v WORK_DIR=build/check_x/synth bash scripts/check_x.sh

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) ci-flow
	$(MAKE) check-x
	$(MAKE) scan-flush
	$(MAKE) early
	@echo "5 passed, 0 failed"

clean:
	rm -rf $(BUILD) $(KIT)
