# Felting-RAST implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP     := rast_top
BUILD   := build/$(TOP)
KIT     := build/kit
THREADS ?= 8
export THREADS
PYTHON_EXE ?= python3

# Yosys's abc hangs when TERM is unset and TMPDIR is long
export TMPDIR := /tmp
export TERM ?= dumb

SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_VIEWS := $(foreach m,$(SRAMS),$(KIT)/$(m).lib $(KIT)/$(m).lef)

RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC      := constraints/$(TOP).sdc constraints/eco_reserve.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

PLACED := $(BUILD)/5_repair.odb
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef

.PHONY: synth floorplan place cts global-route route route-repair antenna final signoff ci-flow ci-function ci check-floorplan check-area check-reserve check-scan-enable check-budget check-x check-synth-repeat scan-flush early kit adopt clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(PLACED)
kit: $(KIT_VIEWS)

# Stages
# A stage is redone when the content of its inputs changes, never for a file date.
# scripts/stamp.py writes NAME.stamp beside the stage's first output, with the hashes of
# what the stage read and wrote, and lists the stages that are out of date. A stage
# sets NAME.outputs (the first is the rule's target), NAME.inputs (Tcl files among them
# are followed through their source lines), NAME.after (the stages whose outputs it
# reads), and NAME.variables or NAME.deterministic where needed. Its rule takes
# $$(call stage,NAME) as prerequisites and runs between "$(STAMP) begin NAME" and
# "$(STAMP) end NAME".
STAMP  := python3 scripts/stamp.py
STAGES  = $(patsubst %.outputs,%,$(filter %.outputs,$(.VARIABLES)))

stage_entry = stage:$1 $(addprefix after:,$($1.after)) $(addprefix input:,$($1.inputs)) \
    $(addprefix variable:,$($1.variables)) $(addprefix output:,$($1.outputs)) $(if $($1.deterministic),deterministic)
export STAGE_TABLE = $(foreach name,$(STAGES),$(call stage_entry,$(name)))

# Out-of-date stages
# The list is made once, when the first stage rule is expanded. Second expansion puts
# that after every makefile has been read, so stages of included makefiles are checked.
.SECONDEXPANSION:
stale = $(eval stale := $$(shell $$(STAMP) stale))$(if $(filter 0,$(.SHELLSTATUS)),,$(error $(STAMP) stale failed))$(stale)
stage = $(if $(filter $1,$(stale)),FORCE) | $(foreach name,$($1.after),$(firstword $($(name).outputs)))

# Run-time copies of the SRAM views
# The Liberty loses its 0.04 ns pin slew limit, which no driver meets (the SDC holds
# those pins instead). The LEF gains a gate area on every input so that antenna repair
# sees the nets into the macros.
KIT_LIB_EDIT := /max_transition *: *0.04 *;/d
KIT_LEF_EDIT := /DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;
export KIT_LIB_EDIT KIT_LEF_EDIT

# The kit is deterministic, so a kit made again from the same inputs does not rerun the
# stages after it.
kit.inputs        := $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(m).lef)
kit.variables     := KIT_LIB_EDIT KIT_LEF_EDIT
kit.outputs       := $(KIT_VIEWS)
kit.deterministic := yes

$(KIT_VIEWS) &: $$(call stage,kit)
	$(STAMP) begin kit
	for master in $(SRAMS); do \
	    sed '$(KIT_LIB_EDIT)' $(SRAM_KIT)/lib/$${master}_TT_1p8V_25C.lib > $(KIT)/$$master.lib; \
	    sed '$(KIT_LEF_EDIT)' $(SRAM_KIT)/lef/$$master.lef > $(KIT)/$$master.lef; \
	done
	$(STAMP) end kit

# Synthesis
synth.inputs  := design.json $(RTL) flow/synth.tcl flow/synth_map.tcl flow/synth_end.tcl flow/abc_delay.script flow/abc_area.script flow/abc_area_depth.script flow/fa_map.v \
    scripts/unit_area.tcl
synth.outputs := $(BUILD)/synth.v $(BUILD)/synth_cells.txt $(BUILD)/synth_stat.txt $(BUILD)/synth_units.txt

$(BUILD)/synth.v: $$(call stage,synth)
	$(STAMP) begin synth
	yosys -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null
	cat $(BUILD)/synth_cells.txt
	grep "Chip area" $(BUILD)/synth_stat.txt
	RECORD_ONLY=1 NETLIST=$@ REPORT=$(BUILD)/synth_units.txt $(OPENROAD) scripts/unit_area.tcl
	$(STAMP) end synth

# OpenROAD stages, each from the database of the stage before
# Every stage reads the kit's Liberty, and the SDC through flow/common.tcl.
2_floorplan.after   := synth kit
2_floorplan.inputs  := flow/floorplan.tcl $(SDC)
2_floorplan.outputs := $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $$(call stage,2_floorplan)
	$(STAMP) begin 2_floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log
	$(STAMP) end 2_floorplan

3_scan.after   := 2_floorplan kit
3_scan.inputs  := flow/scan.tcl $(SDC)
3_scan.outputs := $(BUILD)/3_scan.odb

$(BUILD)/3_scan.odb: $$(call stage,3_scan)
	$(STAMP) begin 3_scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/3_scan.log
	$(STAMP) end 3_scan

4_global_place.after   := 3_scan kit
4_global_place.inputs  := flow/global_place.tcl $(SDC)
4_global_place.outputs := $(BUILD)/4_global_place.odb $(BUILD)/scan_chains.rpt

$(BUILD)/4_global_place.odb: $$(call stage,4_global_place)
	$(STAMP) begin 4_global_place
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/4_global_place.log
	$(STAMP) end 4_global_place

5_repair.after   := 4_global_place kit
5_repair.inputs  := flow/repair.tcl $(SDC)
5_repair.outputs := $(BUILD)/5_repair.odb

$(BUILD)/5_repair.odb: $$(call stage,5_repair)
	$(STAMP) begin 5_repair
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(BUILD)/5_repair.log
	$(STAMP) end 5_repair

# Clock tree, routing and the final views (not part of ci)
6_clock_tree.after   := 5_repair kit
6_clock_tree.inputs  := flow/cts.tcl $(SDC)
6_clock_tree.outputs := $(BUILD)/6_clock_tree.odb

$(BUILD)/6_clock_tree.odb: $$(call stage,6_clock_tree)
	$(STAMP) begin 6_clock_tree
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/6_clock_tree.log
	$(STAMP) end 6_clock_tree

6_cts.after   := 6_clock_tree kit
6_cts.inputs  := flow/cts_repair.tcl $(SDC)
6_cts.outputs := $(BUILD)/6_cts.odb

$(BUILD)/6_cts.odb: $$(call stage,6_cts)
	$(STAMP) begin 6_cts
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/6_cts.log
	$(STAMP) end 6_cts

7_global_route.after   := 6_cts kit
7_global_route.inputs  := flow/global_route.tcl $(SDC)
7_global_route.outputs := $(BUILD)/7_global_route.odb $(BUILD)/7_route_gate.txt

$(BUILD)/7_global_route.odb: $$(call stage,7_global_route)
	$(STAMP) begin 7_global_route
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/7_global_route.log
	$(STAMP) end 7_global_route

8_route.after   := 7_global_route kit
8_route.inputs  := flow/detail_route.tcl scripts/route_rounds.py $(SDC)
8_route.outputs := $(BUILD)/8_route.odb $(BUILD)/8_route_rounds.txt

# scripts/route_rounds.py logs the violations of each round by region and stops the
# router by the specification's rule.
$(BUILD)/8_route.odb: $$(call stage,8_route)
	$(STAMP) begin 8_route
	python3 scripts/route_rounds.py $(BUILD) -- $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD)/8_route.log
	$(STAMP) end 8_route

# Repair with extracted parasitics, then the timing-repair stage on the repaired route,
# both by flow/route_repair.tcl
9_route_repair.after   := 8_route kit
9_route_repair.inputs  := flow/route_repair.tcl flow/extract.tcl $(SDC)
9_route_repair.outputs := $(BUILD)/9_route_repair.odb

$(BUILD)/9_route_repair.odb: $$(call stage,9_route_repair)
	$(STAMP) begin 9_route_repair
	REPAIR_FROM=8_route REPAIR_STAGE=9_route_repair $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/9_route_repair.log
	$(STAMP) end 9_route_repair

10_timing_repair.after   := 9_route_repair kit
10_timing_repair.inputs  := flow/route_repair.tcl flow/extract.tcl $(SDC)
10_timing_repair.outputs := $(BUILD)/10_timing_repair.odb

$(BUILD)/10_timing_repair.odb: $$(call stage,10_timing_repair)
	$(STAMP) begin 10_timing_repair
	REPAIR_FROM=9_route_repair REPAIR_STAGE=10_timing_repair $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/10_timing_repair.log
	$(STAMP) end 10_timing_repair

11_antenna.after   := 10_timing_repair kit
11_antenna.inputs  := flow/antenna.tcl $(SDC)
11_antenna.outputs := $(BUILD)/11_antenna.odb

$(BUILD)/11_antenna.odb: $$(call stage,11_antenna)
	$(STAMP) begin 11_antenna
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD)/11_antenna.log
	$(STAMP) end 11_antenna

# The closure stage: flow/route_repair.tcl once more on the antenna stage's database, so
# that the last repair sees the diodes and the route of both stages before it, and the
# antenna stage after it
12_closure.after   := 11_antenna kit
12_closure.inputs  := flow/route_repair.tcl flow/extract.tcl $(SDC)
12_closure.outputs := $(BUILD)/12_closure.odb

$(BUILD)/12_closure.odb: $$(call stage,12_closure)
	$(STAMP) begin 12_closure
	REPAIR_FROM=11_antenna REPAIR_STAGE=12_closure $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/12_closure.log
	$(STAMP) end 12_closure

# The hold stage: flow/route_repair.tcl on the closure stage's route, repairing slew,
# capacitance and hold alone with that route extracted, since the closure stage splits
# clock leaves whose route moves the arrivals its hold repair timed
13_hold.after   := 12_closure kit
13_hold.inputs  := flow/route_repair.tcl flow/extract.tcl $(SDC)
13_hold.outputs := $(BUILD)/13_hold.odb

$(BUILD)/13_hold.odb: $$(call stage,13_hold)
	$(STAMP) begin 13_hold
	REPAIR_FROM=12_closure REPAIR_STAGE=13_hold $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/13_hold.log
	$(STAMP) end 13_hold

# The electrical stage: the drivers of what the hold stage's route left over or near the
# slew and capacitance limits are buffered and their nets routed, in one round, and in a
# second when the first buffered any (flow/electrical.tcl)
13_electrical.after   := 13_hold kit
13_electrical.inputs  := flow/electrical.tcl flow/extract.tcl $(SDC)
13_electrical.outputs := $(BUILD)/13_electrical.odb

$(BUILD)/13_electrical.odb: $$(call stage,13_electrical)
	$(STAMP) begin 13_electrical
	ELECTRICAL_ROUND=1 $(OPENROAD) flow/electrical.tcl 2>&1 | tee $(BUILD)/13_electrical_1.log
	if [ "$$(cat $(BUILD)/13_electrical_1_buffered.txt)" = 0 ]; then \
	    cp $(BUILD)/13_electrical_1.odb $@; \
	else \
	    ELECTRICAL_ROUND=2 $(OPENROAD) flow/electrical.tcl 2>&1 | tee $(BUILD)/13_electrical_2.log && \
	    cp $(BUILD)/13_electrical_2.odb $@; \
	fi
	$(STAMP) end 13_electrical

14_antenna.after   := 13_electrical kit
14_antenna.inputs  := flow/antenna.tcl $(SDC)
14_antenna.outputs := $(BUILD)/14_antenna.odb

$(BUILD)/14_antenna.odb: $$(call stage,14_antenna)
	$(STAMP) begin 14_antenna
	ANTENNA_FROM=13_electrical ANTENNA_STAGE=14_antenna $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD)/14_antenna.log
	$(STAMP) end 14_antenna

final.after   := 14_antenna kit
final.inputs  := flow/final.tcl $(SDC)
final.outputs := $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v

$(BUILD)/final.odb: $$(call stage,final)
	$(STAMP) begin final
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log
	$(STAMP) end final

CELL_LEFS := $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

final_gds.after   := final kit
final_gds.inputs  := scripts/stream_gds.py
final_gds.outputs := $(BUILD)/final.gds

$(BUILD)/final.gds: $$(call stage,final_gds)
	$(STAMP) begin final_gds
	klayout -zz -rd def=$(BUILD)/final.def -rd gds=$@ -rd top=$(TOP) \
	    -rd lefs="$(CELL_LEFS) $(foreach m,$(SRAMS),$(KIT)/$(m).lef)" \
	    -rd layouts="$(CELL_GDS) $(SRAM_GDS)" \
	    -rd map=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map -r scripts/stream_gds.py
	$(STAMP) end final_gds

cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
route: $(BUILD)/8_route.odb
route-repair: $(BUILD)/10_timing_repair.odb
antenna: $(BUILD)/11_antenna.odb
closure: $(BUILD)/14_antenna.odb
final: $(BUILD)/final.gds

# Whole sign-off of the base with the project's own checks, then of both ECO revisions,
# outside ci. Each revision is signed off even when the one before it fails, and the
# target fails when any of the three does.
signoff: $(BUILD)/final.gds
	THREADS=$(THREADS) bash scripts/run_signoff.sh; base=$$?; \
	    $(MAKE) eco1-signoff; eco1=$$?; \
	    $(MAKE) eco2-signoff; eco2=$$?; \
	    echo "sign-off: base $$base, eco1 $$eco1, eco2 $$eco2 (0 is a pass)"; \
	    test $$base -eq 0 -a $$eco1 -eq 0 -a $$eco2 -eq 0

# Checks on the placed design
check-floorplan: $(PLACED)
	$(OPENROAD) -db $(PLACED) scripts/check_floorplan.tcl

# Area gate of the synthesized netlist
check-area: $(BUILD)/synth.v
	NETLIST=$(BUILD)/synth.v REPORT=$(BUILD)/synth_units.txt $(OPENROAD) scripts/unit_area.tcl

# Slack of the two ECO stages beyond their reserves
check-reserve: $(PLACED)
	$(OPENROAD) -db $(PLACED) scripts/eco_reserve.tcl

# Setup and hold of scan_en in shift, which no repair of the flow times
check-scan-enable: $(PLACED)
	$(OPENROAD) -db $(PLACED) scripts/scan_enable.tcl

# Area by region and the cut count of the list region
check-budget: $(PLACED)
	$(OPENROAD) -db $(PLACED) scripts/area_budget.tcl
	$(OPENROAD) -db $(PLACED) scripts/cut_count.tcl

early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED)

ci-flow: place check-floorplan check-reserve check-scan-enable

# Scan flush on the placed netlist, whose chains are already stitched
5_repair_netlist.after   := 5_repair
5_repair_netlist.inputs  := scripts/write_netlist.tcl
5_repair_netlist.outputs := $(BUILD)/5_repair.v

$(BUILD)/5_repair.v: $$(call stage,5_repair_netlist)
	$(STAMP) begin 5_repair_netlist
	NETLIST_OUT=$@ $(OPENROAD) -db $(PLACED) scripts/write_netlist.tcl
	$(STAMP) end 5_repair_netlist

scan-flush: $(BUILD)/5_repair.v tb/scan_flush_tb.sv scripts/scan_flush.sh
	NETLIST=$(BUILD)/5_repair.v CHAINS=$(BUILD)/scan_chains.rpt WORK_DIR=build/scan_flush bash scripts/scan_flush.sh

# Synthesis again in a folder of its own, from the same files, and the two netlists compared:
# they must be the same file (see hand_over in flow/synth_common.tcl)
check-synth-repeat: $(BUILD)/synth.v
	rm -rf build/synth_repeat
	SYNTH_OUT=build/synth_repeat yosys -c flow/synth.tcl -l build/synth_repeat.log > /dev/null
	bash scripts/same_file.sh $(BUILD)/synth.v build/synth_repeat/synth.v

# Four-state reset check, on the RTL and on the synthesized netlist
check-x: $(BUILD)/synth.v $(RTL) tb/rast_x_tb.sv scripts/check_x.sh
	WORK_DIR=build/check_x/rtl bash scripts/check_x.sh
	NETLIST=$(BUILD)/synth.v WORK_DIR=build/check_x/synth bash scripts/check_x.sh

# The function checks need no build, so they run beside the flow, as do the four-state
# reset check and the second synthesis once synthesis is done, and the scan flush beside
# the early sign-off. Each
# job's output is printed whole when it ends.
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

ci:
	$(MAKE) --output-sync=target -j 4 ci-function ci-flow check-x check-synth-repeat
	$(MAKE) --output-sync=target -j 2 scan-flush early
	@echo "6 passed, 0 failed"

# Stamps for a build made before the stamps, by the flow of commit FROM
adopt: kit
	$(if $(FROM),,$(error adopt needs FROM, the commit whose flow made the build))
	$(STAMP) adopt $(FROM)

clean:
	rm -rf $(BUILD) $(KIT)

# Hand-off views of a routed database
# GDS, abstract LEF, netlists with and without supplies, SPEF and Liberty for each corner
# and the SDC for each mode, written into VIEWS_DIR by scripts/views.sh. The target takes
# the database as it stands and never asks for the flow's stages, so it serves a build
# copied or made elsewhere: make the final views first (make final, or the ECO's own
# target), then make views, or make views VIEWS_DB=... VIEWS_NETLIST=... VIEWS_GDS=...
# VIEWS_DIR=... for another revision. views-check reads the views back.
VIEWS_DB      ?= $(BUILD)/final.odb
VIEWS_NETLIST ?= $(BUILD)/final.v
VIEWS_GDS     ?= $(BUILD)/final.gds
VIEWS_DIR     ?= $(BUILD)/views

.PHONY: views views-check
views: flow/views.tcl scripts/views.sh
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_GDS=$(VIEWS_GDS) VIEWS_DIR=$(VIEWS_DIR) \
	    bash scripts/views.sh

# The read-back needs KLayout's Python module, which $(PYTHON_EXE) has.
views-check: scripts/views_check.py scripts/views_check.tcl
	VIEWS_DIR=$(VIEWS_DIR) $(PYTHON_EXE) scripts/views_check.py

# The two ECOs (eco/README.rst)
include eco/eco.mk
