DESIGN := rse
DESIGN_JSON ?= design.json
SDC := constraints/func.sdc
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
KIT := $(BUILD)/kit
STAMPS := $(BUILD)/stamps
TEMP := $(BUILD)/temp

# SETTINGS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CLOCK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
# Base layout 1 is that of releases 1.0 and 1.1, with the units where the global placer
# leaves them (BASE_LAYOUT=1 builds it). Base layout 2, the default from release 2.0,
# starts the global placer with each unit at its seed (flow/unit_seeds.py), shapes the
# density along the channel with partial blockages (UNIT_PROFILE, steps of x in um and
# the percentage of sites that may be filled), spreads from the first iteration
# (UNIT_PENALTY), and its electrical rounds read each SRAM output's load. The blockages
# raise the placer's utilization to 68%, so layout 2's target density is 0.72, which
# leaves the routability mode room to inflate cells. Layout 2 also sets: the route
# repair's setup margin to 1.1 ns (ROUTE_SETUP_MARGIN, against 0.05; the job's setup
# target is +1.0 ns at ss), buffering along the way through a gap for nets to an SRAM's
# far edge (FAR_EDGE, flow/electrical.tcl), and keepouts over the new flop's own leaf in
# the ECO (LEAF_KEEPOUT, flow/eco.py), whose branch is routed to convergence in its
# scratch copy (BRANCH_ROUTE_ITERS, flow/leaf_branch.py).
BASE_LAYOUT ?= 2
UNIT_PROFILE ?= 0:75 900:100 1080:83 1330:68 1600:50
UNIT_PENALTY ?= 1.0
PLACE_DENSITY ?= $(if $(filter 2,$(BASE_LAYOUT)),0.72,0.60)
GPL_ROUTABILITY ?= 1
# Release 3.0 settings, off until it signs off: spare cells after global placement
# (flow/spares.json), decap in the filler with a routing pass after it, and the ECO as a
# metal-only change on the spares.
SPARES ?= 0
DECAP ?= 0
ECO_METAL ?= 0
SETUP_MARGIN ?= 0.7
# Clock tree buffers other than flow/cts.tcl's own (a trial setting; empty in releases).
CTS_BUFFERS ?=
ROUTE_SETUP_MARGIN ?= $(if $(filter 2,$(BASE_LAYOUT)),1.1,0.05)
HOLD_MARGIN ?= 0.05
FINAL_HOLD_MARGIN ?= 0.1
# Layout 2 gives the router every met3 track. With a tenth of them held back, the route of
# the repaired RTL kept 57 edges over capacity above the seed map and lane 1 and detoured
# nets by hundreds of microns (trial T32). Overflow left by a route goes on to the
# detailed router and is read from the log.
GRT_ADJUST := met1 0.45 met2 0.35 met3 $(if $(filter 2,$(BASE_LAYOUT)),0.0,0.1) met4 0.1
GRT_ALLOW_CONGESTION ?= $(if $(filter 2,$(BASE_LAYOUT)),1,0)

SIGNOFF_CORES ?= 12
# --record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
PYTHON_EXE ?= /opt/eda/bin/python3

# Every OpenROAD run uses 8 threads (open.tcl) on the CPUs named here.
CPUS ?= 0-7
PIN := $(if $(CPUS),taskset -c $(CPUS))
OPENROAD := $(PIN) openroad -exit -no_init
OPENROAD_PYTHON := $(PIN) openroad -python -exit

export FLOW_DIR := $(CURDIR)/flow
export DESIGN_TOP := $(DESIGN)
export KIT_DIR := $(CURDIR)/$(KIT)
export REPORTS_DIR := $(CURDIR)/$(REPORTS)
export SDC_FILE := $(CURDIR)/$(SDC)

# A stage's stamp holds the hash of its inputs and settings and is rewritten only when
# that changes, so a stage reruns on content, not on dates.
STAMP = flow/stamp.sh $@
RUN = flow/run.sh $(LOGS)/$(1).log
FRESH = rm -f $(LOGS)/$(1).log $(LOGS)/$(1).time

COMMON_TCL := flow/platform.tcl flow/open.tcl
KIT_VIEWS := $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(KIT)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
  $(KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(KIT)/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

.PHONY: all synth floorplan pdn global_place place cts global_route route route_repair hold_repair electrical antenna fill finish layout-checks signoff report image ci-flow ci clean FORCE
all: finish

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
global_place: $(BUILD)/3_1_global.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
route_repair: $(BUILD)/5_2_repair.odb
hold_repair: $(BUILD)/5_3_repair.odb
electrical: $(BUILD)/5_3_electrical.odb
antenna: $(BUILD)/5_3_antenna.odb
fill: $(BUILD)/5_4_fill.odb

$(LOGS) $(REPORTS) $(KIT) $(STAMPS) $(TEMP):
	mkdir -p $@

# KIT VIEWS
$(STAMPS)/kit.sum: FORCE | $(STAMPS)
	@$(STAMP) "" flow/kit_views.py $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_*.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_*_TT_1p8V_25C.lib

$(KIT_VIEWS) &: $(STAMPS)/kit.sum | $(KIT)
	python3 flow/kit_views.py $(KIT)

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE $(KIT_VIEWS) | $(STAMPS)
	@$(STAMP) "$(RTL_FILES) $(CLOCK_PERIOD)" $(RTL_FILES) flow/synth.tcl flow/platform.tcl flow/unit_cells.py $(KIT_VIEWS)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum | $(LOGS) $(REPORTS)
	@$(call FRESH,synth)
	$(call RUN,synth) env RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD=$(CLOCK_PERIOD) BUILD_DIR=$(BUILD) \
	  SYNTH_NETLIST=$@ yosys -c flow/synth.tcl

# FLOORPLAN
# Outline, macros, routing-only regions, rows and pins, then taps and the scan flops.
$(STAMPS)/floorplan.sum: FORCE $(BUILD)/1_synth.v | $(STAMPS)
	@$(STAMP) "" $(BUILD)/1_synth.v flow/floorplan.py flow/floorplan.tcl flow/scan.py $(SDC) $(COMMON_TCL) $(KIT_VIEWS)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sum | $(LOGS) $(REPORTS) $(TEMP)
	@$(call FRESH,floorplan)
	$(call RUN,floorplan) env SYNTH_NETLIST=$(BUILD)/1_synth.v OUTPUT_ODB=$(TEMP)/2_1_outline.odb \
	  $(OPENROAD_PYTHON) flow/floorplan.py
	$(call RUN,floorplan) env INPUT_ODB=$(TEMP)/2_1_outline.odb OUTPUT_ODB=$(TEMP)/2_1_taps.odb \
	  $(OPENROAD) flow/floorplan.tcl
	$(call RUN,floorplan) env INPUT_ODB=$(TEMP)/2_1_taps.odb OUTPUT_ODB=$@ \
	  $(OPENROAD_PYTHON) flow/scan.py swap

# POWER GRID
$(STAMPS)/pdn.sum: FORCE $(BUILD)/2_1_floorplan.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(COMMON_TCL)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sum | $(LOGS)
	@$(call FRESH,pdn)
	$(call RUN,pdn) env INPUT_ODB=$(BUILD)/2_1_floorplan.odb OUTPUT_ODB=$@ $(OPENROAD) flow/pdn.tcl

# PLACEMENT
# Timing-driven global placement, then the chains are stitched by location. In base layout
# 2 the placer starts from each unit's seed, after its initial placement alone.
ifeq ($(BASE_LAYOUT),2)
UNIT_FILES := flow/initial_place.tcl flow/unit_seeds.py scripts/unit_picture.py
UNIT_SETTINGS := $(UNIT_PROFILE) $(UNIT_PENALTY)
GPL_INPUT := $(TEMP)/3_1_seeded.odb
GPL_SEEDED := GPL_SEED_PENALTY=$(UNIT_PENALTY)
SRAM_LOADS := 1
LOAD_FILES := flow/sram_loads.tcl
FAR_EDGE := 1
LEAF_KEEPOUT := 1
BRANCH_ROUTE_ITERS := 20
else
UNIT_FILES :=
UNIT_SETTINGS :=
GPL_INPUT := $(BUILD)/2_2_pdn.odb
GPL_SEEDED :=
SRAM_LOADS := 0
LOAD_FILES :=
FAR_EDGE := 0
LEAF_KEEPOUT := 0
BRANCH_ROUTE_ITERS := 1
endif

ifeq ($(SPARES),1)
SPARE_FILES := flow/spares.py flow/spares.json
STITCH_INPUT := $(TEMP)/3_1_spares.odb
else
SPARE_FILES :=
STITCH_INPUT := $(TEMP)/3_1_unstitched.odb
endif

$(STAMPS)/global_place.sum: FORCE $(BUILD)/2_2_pdn.odb | $(STAMPS)
	@$(STAMP) "$(PLACE_DENSITY) $(GPL_ROUTABILITY) $(BASE_LAYOUT) $(UNIT_SETTINGS) $(SPARES)" $(BUILD)/2_2_pdn.odb \
	  flow/global_place.tcl flow/scan.py $(UNIT_FILES) $(SPARE_FILES) $(SDC) $(COMMON_TCL)

$(BUILD)/3_1_global.odb: $(STAMPS)/global_place.sum | $(LOGS) $(TEMP)
	@$(call FRESH,global_place)
ifeq ($(BASE_LAYOUT),2)
	$(call RUN,global_place) env INPUT_ODB=$(BUILD)/2_2_pdn.odb OUTPUT_ODB=$(TEMP)/3_1_initial.odb \
	  PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD) flow/initial_place.tcl
	$(call RUN,global_place) env INPUT_ODB=$(TEMP)/3_1_initial.odb OUTPUT_ODB=$(TEMP)/3_1_seeded.odb \
	  UNIT_PROFILE="$(UNIT_PROFILE)" $(OPENROAD_PYTHON) flow/unit_seeds.py
endif
	$(call RUN,global_place) env INPUT_ODB=$(GPL_INPUT) OUTPUT_ODB=$(TEMP)/3_1_unstitched.odb \
	  PLACE_DENSITY=$(PLACE_DENSITY) GPL_ROUTABILITY=$(GPL_ROUTABILITY) $(GPL_SEEDED) $(OPENROAD) flow/global_place.tcl
ifeq ($(SPARES),1)
	$(call RUN,global_place) env INPUT_ODB=$(TEMP)/3_1_unstitched.odb OUTPUT_ODB=$(TEMP)/3_1_spares.odb \
	  SPARE_SPEC=flow/spares.json $(OPENROAD_PYTHON) flow/spares.py
endif
	$(call RUN,global_place) env INPUT_ODB=$(STITCH_INPUT) OUTPUT_ODB=$@ \
	  $(OPENROAD_PYTHON) flow/scan.py stitch

$(STAMPS)/place.sum: FORCE $(BUILD)/3_1_global.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/3_1_global.odb flow/detail_place.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/3_place.odb: $(STAMPS)/place.sum | $(LOGS)
	@$(call FRESH,place)
	$(call RUN,place) env INPUT_ODB=$(BUILD)/3_1_global.odb OUTPUT_ODB=$@ $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
# The tree is built from the ideal constraints; repair reads them again with the tree's
# latencies, in a session of its own.
$(STAMPS)/cts.sum: FORCE $(BUILD)/3_place.odb | $(STAMPS)
	@$(STAMP) "$(CTS_BUFFERS)" $(BUILD)/3_place.odb flow/cts.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts.sum | $(LOGS)
	@$(call FRESH,cts)
	$(call RUN,cts) env INPUT_ODB=$(BUILD)/3_place.odb OUTPUT_ODB=$@ CTS_BUFFERS="$(CTS_BUFFERS)" $(OPENROAD) flow/cts.tcl

$(STAMPS)/cts_repair.sum: FORCE $(BUILD)/4_1_cts.odb | $(STAMPS)
	@$(STAMP) "$(SETUP_MARGIN) $(HOLD_MARGIN)" $(BUILD)/4_1_cts.odb flow/cts_repair.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/4_cts.odb: $(STAMPS)/cts_repair.sum | $(LOGS)
	@$(call FRESH,cts_repair)
	$(call RUN,cts_repair) env INPUT_ODB=$(BUILD)/4_1_cts.odb OUTPUT_ODB=$@ SETUP_MARGIN=$(SETUP_MARGIN) \
	  HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/cts_repair.tcl

# ROUTING
$(STAMPS)/global_route.sum: FORCE $(BUILD)/4_cts.odb | $(STAMPS)
	@$(STAMP) "$(GRT_ADJUST) $(GRT_ALLOW_CONGESTION) $(SETUP_MARGIN) $(HOLD_MARGIN)" $(BUILD)/4_cts.odb flow/global_route.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route.sum | $(LOGS)
	@$(call FRESH,global_route)
	$(call RUN,global_route) env INPUT_ODB=$(BUILD)/4_cts.odb OUTPUT_ODB=$@ SETUP_MARGIN=$(SETUP_MARGIN) \
	  HOLD_MARGIN=$(HOLD_MARGIN) GRT_ADJUST="$(GRT_ADJUST)" GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION) $(OPENROAD) flow/global_route.tcl

$(STAMPS)/route.sum: FORCE $(BUILD)/5_1_grt.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/5_1_grt.odb flow/detail_route.tcl $(COMMON_TCL)

$(BUILD)/5_2_route.odb: $(STAMPS)/route.sum | $(LOGS)
	@$(call FRESH,route)
	$(call RUN,route) env INPUT_ODB=$(BUILD)/5_1_grt.odb OUTPUT_ODB=$@ $(OPENROAD) flow/detail_route.tcl

# Repair on the extracted wires of every corner, then the touched nets are routed again.
# Extraction runs in sessions of its own, since it leaves the wires unfit for the router.
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ROUTE_SPEFS := $(foreach corner,$(CORNERS),$(TEMP)/route_spef/$(corner).spef)
$(STAMPS)/route_spef.sum: FORCE $(BUILD)/5_2_route.odb | $(STAMPS)
	@$(STAMP) "$(CORNERS)" $(BUILD)/5_2_route.odb flow/extract.tcl $(COMMON_TCL)

$(ROUTE_SPEFS) &: $(STAMPS)/route_spef.sum | $(LOGS) $(TEMP)
	@$(call FRESH,route_spef)
	mkdir -p $(TEMP)/route_spef
	for corner in $(CORNERS); do \
	  $(call RUN,route_spef) env INPUT_ODB=$(BUILD)/5_2_route.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(TEMP)/route_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(STAMPS)/route_repair.sum: FORCE $(BUILD)/5_2_route.odb $(ROUTE_SPEFS) | $(STAMPS)
	@$(STAMP) "$(HOLD_MARGIN) $(ROUTE_SETUP_MARGIN)" $(BUILD)/5_2_route.odb $(ROUTE_SPEFS) flow/route_repair.tcl flow/tie_padding.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/5_2_repair.odb: $(STAMPS)/route_repair.sum | $(LOGS)
	@$(call FRESH,route_repair)
	$(call RUN,route_repair) env INPUT_ODB=$(BUILD)/5_2_route.odb SPEF_DIR=$(TEMP)/route_spef OUTPUT_ODB=$@ \
	  HOLD_MARGIN=$(HOLD_MARGIN) ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) $(OPENROAD) flow/route_repair.tcl

# Antenna diodes on the routed wires, and routing of the nets that take them.
$(STAMPS)/antenna.sum: FORCE $(BUILD)/5_2_repair.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/5_2_repair.odb flow/antenna.tcl $(COMMON_TCL)

$(BUILD)/5_3_antenna.odb: $(STAMPS)/antenna.sum | $(LOGS)
	@$(call FRESH,antenna)
	$(call RUN,antenna) env INPUT_ODB=$(BUILD)/5_2_repair.odb OUTPUT_ODB=$@ $(OPENROAD) flow/antenna.tcl

# The diodes and the nets routed again in the antenna rounds move hold slack (run T7:
# -0.180 ns at ss after them), so the repair runs once more on the extracted wires.
ANTENNA_SPEFS := $(foreach corner,$(CORNERS),$(TEMP)/antenna_spef/$(corner).spef)
$(STAMPS)/antenna_spef.sum: FORCE $(BUILD)/5_3_antenna.odb | $(STAMPS)
	@$(STAMP) "$(CORNERS)" $(BUILD)/5_3_antenna.odb flow/extract.tcl $(COMMON_TCL)

$(ANTENNA_SPEFS) &: $(STAMPS)/antenna_spef.sum | $(LOGS) $(TEMP)
	@$(call FRESH,antenna_spef)
	mkdir -p $(TEMP)/antenna_spef
	for corner in $(CORNERS); do \
	  $(call RUN,antenna_spef) env INPUT_ODB=$(BUILD)/5_3_antenna.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(TEMP)/antenna_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(STAMPS)/hold_repair.sum: FORCE $(BUILD)/5_3_antenna.odb $(ANTENNA_SPEFS) | $(STAMPS)
	@$(STAMP) "$(FINAL_HOLD_MARGIN)" $(BUILD)/5_3_antenna.odb $(ANTENNA_SPEFS) flow/hold_repair.tcl flow/tie_padding.tcl $(SDC) $(COMMON_TCL)

$(BUILD)/5_3_repair.odb: $(STAMPS)/hold_repair.sum | $(LOGS)
	@$(call FRESH,hold_repair)
	$(call RUN,hold_repair) env INPUT_ODB=$(BUILD)/5_3_antenna.odb SPEF_DIR=$(TEMP)/antenna_spef OUTPUT_ODB=$@ \
	  HOLD_MARGIN=$(FINAL_HOLD_MARGIN) $(OPENROAD) flow/hold_repair.tcl

# The last repair, in two rounds (three in base layout 2, below): nets still over the
# slew or load limits on the extracted wires get buffers along their length and are
# routed again (run T7: 111 pins over the slew limit at ss on ten nets after the repairs
# above, most behind detoured routes). Each round reads the wires extracted after the
# one before.
REPAIR_SPEFS := $(foreach corner,$(CORNERS),$(TEMP)/repair_spef/$(corner).spef)
$(STAMPS)/repair_spef.sum: FORCE $(BUILD)/5_3_repair.odb | $(STAMPS)
	@$(STAMP) "$(CORNERS)" $(BUILD)/5_3_repair.odb flow/extract.tcl $(COMMON_TCL)

$(REPAIR_SPEFS) &: $(STAMPS)/repair_spef.sum | $(LOGS) $(TEMP)
	@$(call FRESH,repair_spef)
	mkdir -p $(TEMP)/repair_spef
	for corner in $(CORNERS); do \
	  $(call RUN,repair_spef) env INPUT_ODB=$(BUILD)/5_3_repair.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(TEMP)/repair_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(STAMPS)/electrical_1.sum: FORCE $(BUILD)/5_3_repair.odb $(REPAIR_SPEFS) | $(STAMPS)
	@$(STAMP) "1 $(SRAM_LOADS) $(FAR_EDGE)" $(BUILD)/5_3_repair.odb $(REPAIR_SPEFS) flow/electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl \
	  $(LOAD_FILES) $(SDC) $(COMMON_TCL)

$(BUILD)/5_3_electrical_1.odb: $(STAMPS)/electrical_1.sum | $(LOGS)
	@$(call FRESH,electrical_1)
	$(call RUN,electrical_1) env ROUND=1 SRAM_LOADS=$(SRAM_LOADS) FAR_EDGE=$(FAR_EDGE) INPUT_ODB=$(BUILD)/5_3_repair.odb \
	  SPEF_DIR=$(TEMP)/repair_spef OUTPUT_ODB=$@ $(OPENROAD) flow/electrical.tcl

ELECTRICAL_SPEFS := $(foreach corner,$(CORNERS),$(TEMP)/electrical_spef/$(corner).spef)
$(STAMPS)/electrical_spef.sum: FORCE $(BUILD)/5_3_electrical_1.odb | $(STAMPS)
	@$(STAMP) "$(CORNERS)" $(BUILD)/5_3_electrical_1.odb flow/extract.tcl $(COMMON_TCL)

$(ELECTRICAL_SPEFS) &: $(STAMPS)/electrical_spef.sum | $(LOGS) $(TEMP)
	@$(call FRESH,electrical_spef)
	mkdir -p $(TEMP)/electrical_spef
	for corner in $(CORNERS); do \
	  $(call RUN,electrical_spef) env INPUT_ODB=$(BUILD)/5_3_electrical_1.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(TEMP)/electrical_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(STAMPS)/electrical.sum: FORCE $(BUILD)/5_3_electrical_1.odb $(ELECTRICAL_SPEFS) | $(STAMPS)
	@$(STAMP) "2 $(SRAM_LOADS) $(FAR_EDGE)" $(BUILD)/5_3_electrical_1.odb $(ELECTRICAL_SPEFS) flow/electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl \
	  $(LOAD_FILES) $(SDC) $(COMMON_TCL)

# Base layout 2 has a third round, the one the ECO revision runs last
# (flow/eco_electrical.tcl): a net whose loads lie far apart is split by location. The
# first two rounds move such a net's driver toward its loads' centre, which leaves the
# far loads on either side as far as before (run T34 at commit 0106d53: the scan output
# gates' enable, from x = 47 to 973 um behind one buf_8 with 1,558 um of wire, 0.847 ns
# at ss against 0.75).
ifeq ($(BASE_LAYOUT),2)
ELECTRICAL_2_ODB := $(TEMP)/5_3_electrical_2.odb
else
ELECTRICAL_2_ODB := $(BUILD)/5_3_electrical.odb
endif

$(ELECTRICAL_2_ODB): $(STAMPS)/electrical.sum | $(LOGS) $(TEMP)
	@$(call FRESH,electrical)
	$(call RUN,electrical) env ROUND=2 SRAM_LOADS=$(SRAM_LOADS) FAR_EDGE=$(FAR_EDGE) INPUT_ODB=$(BUILD)/5_3_electrical_1.odb \
	  SPEF_DIR=$(TEMP)/electrical_spef OUTPUT_ODB=$@ $(OPENROAD) flow/electrical.tcl

ifeq ($(BASE_LAYOUT),2)
ELECTRICAL_2_SPEFS := $(foreach corner,$(CORNERS),$(TEMP)/electrical_2_spef/$(corner).spef)
$(STAMPS)/electrical_2_spef.sum: FORCE $(ELECTRICAL_2_ODB) | $(STAMPS)
	@$(STAMP) "$(CORNERS)" $(ELECTRICAL_2_ODB) flow/extract.tcl $(COMMON_TCL)

$(ELECTRICAL_2_SPEFS) &: $(STAMPS)/electrical_2_spef.sum | $(LOGS) $(TEMP)
	@$(call FRESH,electrical_2_spef)
	mkdir -p $(TEMP)/electrical_2_spef
	for corner in $(CORNERS); do \
	  $(call RUN,electrical_2_spef) env INPUT_ODB=$(ELECTRICAL_2_ODB) CORNER=$$corner \
	    OUTPUT_SPEF=$(TEMP)/electrical_2_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(STAMPS)/electrical_3.sum: FORCE $(ELECTRICAL_2_ODB) $(ELECTRICAL_2_SPEFS) | $(STAMPS)
	@$(STAMP) "" $(ELECTRICAL_2_ODB) $(ELECTRICAL_2_SPEFS) flow/eco_electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl $(SDC) \
	  $(COMMON_TCL) $(KIT_VIEWS)

$(BUILD)/5_3_electrical.odb: $(STAMPS)/electrical_3.sum | $(LOGS)
	@$(call FRESH,electrical_3)
	$(call RUN,electrical_3) env INPUT_ODB=$(ELECTRICAL_2_ODB) SPEF_DIR=$(TEMP)/electrical_2_spef OUTPUT_ODB=$@ \
	  $(OPENROAD) flow/eco_electrical.tcl
endif

# With DECAP=1 the filler puts decap cells in every gap of three sites or more, and a
# routing pass after it clears what the decaps' li1 meets at the cells beside them.
$(STAMPS)/fill.sum: FORCE $(BUILD)/5_3_electrical.odb | $(STAMPS)
	@$(STAMP) "$(DECAP)" $(BUILD)/5_3_electrical.odb flow/fill.tcl $(if $(filter 1,$(DECAP)),flow/fill_route.tcl) $(COMMON_TCL)

$(BUILD)/5_4_fill.odb: $(STAMPS)/fill.sum | $(LOGS) $(REPORTS)
	@$(call FRESH,fill)
ifeq ($(DECAP),1)
	$(call RUN,fill) env DECAP=1 INPUT_ODB=$(BUILD)/5_3_electrical.odb OUTPUT_ODB=$(TEMP)/5_4_decap.odb $(OPENROAD) flow/fill.tcl
	$(call RUN,fill) env INPUT_ODB=$(TEMP)/5_4_decap.odb OUTPUT_ODB=$@ $(OPENROAD) flow/fill_route.tcl
else
	$(call RUN,fill) env INPUT_ODB=$(BUILD)/5_3_electrical.odb OUTPUT_ODB=$@ $(OPENROAD) flow/fill.tcl
endif

# FINISHING
# One session writes the database, DEF, netlist, SDC, abstract and parasitics, and a
# second adds the pins' antenna data to the abstract. Each corner's timing model needs a
# session of its own.
VIEWS := $(BUILD)/views
FINAL_FILES := $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc \
  $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

finish: $(BUILD)/6_final.gds $(BUILD)/6_final_shift.sdc $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

$(STAMPS)/final.sum: FORCE $(BUILD)/5_4_fill.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/5_4_fill.odb flow/final.tcl flow/abstract_antenna.py $(SDC) $(COMMON_TCL)

$(FINAL_FILES) &: $(STAMPS)/final.sum | $(LOGS) $(REPORTS)
	@$(call FRESH,final)
	$(call RUN,final) env INPUT_ODB=$(BUILD)/5_4_fill.odb OUTPUT_ODB=$(BUILD)/6_final.odb \
	  OUTPUT_DEF=$(BUILD)/6_final.def OUTPUT_VERILOG=$(BUILD)/6_final.v OUTPUT_SDC=$(BUILD)/6_final.sdc \
	  VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/final.tcl
	$(call RUN,final) env INPUT_ODB=$(BUILD)/6_final.odb ABSTRACT_LEF=$(VIEWS)/$(DESIGN).lef \
	  $(OPENROAD_PYTHON) flow/abstract_antenna.py

$(STAMPS)/gds.sum: FORCE $(BUILD)/6_final.def | $(STAMPS)
	@$(STAMP) "" $(BUILD)/6_final.def flow/gds.py flow/kit_views.py $(KIT_VIEWS)

$(BUILD)/6_final.gds: $(STAMPS)/gds.sum | $(LOGS)
	@$(call FRESH,gds)
	$(call RUN,gds) env INPUT_DEF=$(BUILD)/6_final.def OUTPUT_GDS=$@ $(PIN) $(PYTHON_EXE) flow/gds.py

# The shift mode's constraints, resolved like the functional ones in 6_final.sdc.
$(STAMPS)/shift_sdc.sum: FORCE $(BUILD)/6_final.odb | $(STAMPS)
	@$(STAMP) "" $(BUILD)/6_final.odb $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
	  constraints/shift.sdc flow/mode_sdc.tcl $(COMMON_TCL)

$(BUILD)/6_final_shift.sdc: $(STAMPS)/shift_sdc.sum | $(LOGS)
	@$(call FRESH,shift_sdc)
	$(call RUN,shift_sdc) env INPUT_ODB=$(BUILD)/6_final.odb VIEWS_DIR=$(VIEWS) MODE_SDC=$(CURDIR)/constraints/shift.sdc \
	  OUTPUT_SDC=$@ $(OPENROAD) flow/mode_sdc.tcl

# Pattern stamps would be removed as intermediate files.
.PRECIOUS: $(STAMPS)/views_%.sum
$(STAMPS)/views_%.sum: FORCE $(BUILD)/6_final.odb | $(STAMPS)
	@$(STAMP) "$*" $(BUILD)/6_final.odb $(BUILD)/6_final.sdc $(VIEWS)/$(DESIGN)_$*.spef flow/views.tcl flow/platform.tcl

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_%.sum | $(LOGS) $(TEMP)
	@$(call FRESH,views_$*)
	$(call RUN,views_$*) env CORNER=$* INPUT_ODB=$(BUILD)/6_final.odb INPUT_SDC=$(BUILD)/6_final.sdc \
	  INPUT_SPEF=$(VIEWS)/$(DESIGN)_$*.spef OUTPUT_LIB=$@ TEMP_DIR=$(TEMP) $(OPENROAD) flow/views.tcl

# OWN CHECKS ON THE LAYOUT
# Clock arrival per domain, lane and macro at each corner, the delay cells with the hold
# endpoints that needed them, the scan shift through every chain, the four-state start of
# the final netlist, the wire of each net group and the worst setup path through it at ss.
layout-checks: finish
	@for corner in $(CORNERS); do \
	  env INPUT_ODB=$(BUILD)/6_final.odb CORNER=$$corner SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    REPORT=$(REPORTS)/clock_latency_$$corner.txt $(OPENROAD) scripts/clock_latency.tcl \
	    > $(LOGS)/clock_latency_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/clock_latency_$$corner.log; exit 1; }; \
	  cat $(REPORTS)/clock_latency_$$corner.txt; \
	done
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  env INPUT_ODB=$(BUILD)/6_final.odb CORNER=$$corner SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    REPORT=$(REPORTS)/delay_cells_$$corner.txt $(OPENROAD) scripts/delay_cells.tcl \
	    > $(LOGS)/delay_cells_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/delay_cells_$$corner.log; exit 1; }; \
	done
	python3 scripts/delay_cells.py $(REPORTS)/delay_cells_ss_100C_1v60.txt $(REPORTS)/delay_cells_ff_n40C_1v95.txt \
	  > $(REPORTS)/delay_cells.txt || { cat $(REPORTS)/delay_cells.txt; exit 1; }
	cat $(REPORTS)/delay_cells.txt
	$(PIN) python3 scripts/scan_shift.py $(BUILD)/6_final.v $(REPORTS)/scan_chains.txt --work $(BUILD)/scan_shift
	$(PIN) python3 scripts/four_state.py $(BUILD)/6_final.v --work $(BUILD)/four_state
	$(OPENROAD_PYTHON) scripts/unit_wires.py $(BUILD)/6_final.odb --report $(REPORTS)/unit_wires.txt \
	  --nets $(REPORTS)/unit_nets.txt > $(LOGS)/unit_wires.log 2>&1 || { tail -n 20 $(LOGS)/unit_wires.log; exit 1; }
	env INPUT_ODB=$(BUILD)/6_final.odb CORNER=ss_100C_1v60 SPEF=$(VIEWS)/$(DESIGN)_ss_100C_1v60.spef \
	  NETS=$(REPORTS)/unit_nets.txt REPORT=$(REPORTS)/group_slack.txt $(OPENROAD) scripts/group_slack.tcl \
	  > $(LOGS)/group_slack.log 2>&1 || { tail -n 20 $(LOGS)/group_slack.log; exit 1; }
	cat $(REPORTS)/group_slack.txt

# SIGN-OFF
# Both revisions from synthesis to GDS, the own checks, then the whole sign-off of each.
# With make -j2 the ECO stages run beside the base revision's sign-off.
.PHONY: signoff-base signoff-eco
signoff: signoff-base signoff-eco

signoff-base: layout-checks
	signoff run signoff/rse.toml -j $(SIGNOFF_CORES) --out build/signoff/rse $(SIGNOFF_ARGS)
	python3 scripts/path_excerpts.py build/signoff/rse > $(REPORTS)/worst_paths.txt

ECO_SIGNOFF := signoff/rse_eco$(if $(filter 1,$(ECO_METAL)),_metal).toml

signoff-eco: eco-checks
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --out build/signoff/rse_eco $(SIGNOFF_ARGS)
	python3 scripts/path_excerpts.py build/signoff/rse_eco > $(ECO_REPORTS)/worst_paths.txt

# REPORTS
report: $(BUILD)/3_place.odb
	@cat $(REPORTS)/outline.txt
	@sed -n '1,/^$$/p;/^instance/,/^$$/p' $(REPORTS)/synth_cells.txt
	@cat $(REPORTS)/scan_chains.txt $(REPORTS)/place_wns.txt $(LOGS)/*.time
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.odb

image: $(REPORTS)/final.png $(REPORTS)/placement_units.png

# The GUI waits for input after an error, so the time-out ends a failed picture.
$(REPORTS)/final.png: $(BUILD)/6_final.odb
	env INPUT_ODB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen timeout 300 $(PIN) openroad -gui -no_init flow/image.tcl \
	  > $(LOGS)/image.log 2>&1 || { tail -n 20 $(LOGS)/image.log; exit 1; }
	test -s $@

# Cells coloured by unit. OpenROAD reads the boxes and KLayout draws them.
$(REPORTS)/placement_units.png: $(BUILD)/6_final.odb scripts/unit_picture.py | $(LOGS) $(REPORTS) $(TEMP)
	$(OPENROAD_PYTHON) scripts/unit_picture.py dump $< $(TEMP)/placement_units.json \
	  > $(LOGS)/placement_units.log 2>&1 || { tail -n 20 $(LOGS)/placement_units.log; exit 1; }
	$(PIN) $(PYTHON_EXE) scripts/unit_picture.py render $(TEMP)/placement_units.json $@ \
	  >> $(LOGS)/placement_units.log 2>&1 || { tail -n 20 $(LOGS)/placement_units.log; exit 1; }

# CI
# Synthesis through placement, then the constraint, supply and floorplan checks. The
# keep-out check needs legal places, so the checks read the detailed placement.
ci-flow: $(BUILD)/3_place.odb
	@$(call FRESH,ci_checks)
	$(call RUN,ci_checks) env INPUT_ODB=$(BUILD)/3_place.odb $(OPENROAD) flow/ci_checks.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/3_place.odb

clean:
	rm -rf $(BUILD)

FORCE:

# TEST COMMAND
# Function checks, then the flow through placement with its checks, and the early
# sign-off of the placed database.
ci:
	python3 tests/test_model.py
	signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci-function
	$(MAKE) ci-flow
	signoff run signoff/rse.toml --early $(BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci-early
	@echo "ci: 4 passed, 0 failed"

# LANE TAG RECURRENCE
# The RTL through 65,538 events, so that the lanes' own tag comes round to that of the
# first two. It takes minutes, so neither ci nor sign-off runs it.
.PHONY: lane-tag-check
lane-tag-check:
	$(PIN) python3 scripts/lane_tag_wrap.py

# ECO REVISION
# The patches in eco/ are applied to a copy of the frozen sources in build/eco/src, and the
# case files are generated again there by the changed model. The sustained run still compares
# with the base revision's port trace in tests/cases, since both revisions must agree while
# CONTROL[0] is clear. The patched bench reads its case files from build/eco/src.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_BUILD := build/$(DESIGN)_eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py tests/cases/*.hex)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco eco-synth
eco: $(ECO)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO)/stamps/src.sum: FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) "" $(ECO_INPUTS)

# The bench may hold twelve runs. The weight run takes the place of random seed 1, whose
# case file the backpressure and reset runs also play.
$(ECO)/design.json: $(ECO)/stamps/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ECO_SRC)/tests/test_model.py > $(ECO)/test_model.log || { cat $(ECO)/test_model.log; exit 1; }
	python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO)/gen_cases.log || { cat $(ECO)/gen_cases.log; exit 1; }
	python3 -c 'import json; \
	  design = json.load(open("design.json")); src = "$(ECO_SRC)/"; bench = design["bench"]; \
	  design["files"] = [src + name for name in design["files"]]; \
	  design["model"] = src + design["model"]; \
	  bench["files"] = [src + name for name in bench["files"]]; \
	  bench["data"] = [src + "tests/cases", "tests/cases"]; \
	  bench["plusargs"] = ["+test=weight" if run == "+test=random +seed=1" else run for run in bench["plusargs"]]; \
	  print(json.dumps(design, indent=2))' > $@.new
	mv $@.new $@

# Synthesis of the patched RTL by the base revision's script. The physical ECO stage reads
# its netlist.
$(ECO_BUILD)/stamps/synth.sum: FORCE $(ECO)/design.json $(KIT_VIEWS)
	@mkdir -p $(dir $@)
	@$(STAMP) "$(ECO_RTL_FILES) $(CLOCK_PERIOD)" $(ECO_RTL_FILES) flow/synth.tcl flow/platform.tcl flow/unit_cells.py $(KIT_VIEWS)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth.sum
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	rm -f $(ECO_BUILD)/logs/synth.log $(ECO_BUILD)/logs/synth.time
	flow/run.sh $(ECO_BUILD)/logs/synth.log env RTL_FILES="$(ECO_RTL_FILES)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	  BUILD_DIR=$(ECO_BUILD) REPORTS_DIR=$(CURDIR)/$(ECO_BUILD)/reports SYNTH_NETLIST=$@ yosys -c flow/synth.tcl

# ECO STAGE
# The ECO netlist is patched into the base revision's routed and repaired database,
# before fill. The changed nets are routed, repaired on extracted wires and finished like
# the base in the same folder as the ECO netlist.
ifeq ($(ECO_METAL),1)
ECO_BASE := $(BUILD)/6_final.odb
ECO_FINAL_INPUT := $(ECO_BUILD)/5_3_antenna.odb
else
ECO_BASE := $(BUILD)/5_3_electrical.odb
ECO_FINAL_INPUT := $(ECO_BUILD)/5_5_fill.odb
endif
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_TEMP := $(ECO_BUILD)/temp
ECO_VIEWS := $(ECO_BUILD)/views
ECO_RUN = flow/run.sh $(ECO_LOGS)/$(1).log
ECO_FRESH = rm -f $(ECO_LOGS)/$(1).log $(ECO_LOGS)/$(1).time
ECO_ENV = env REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS)
ECO_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TEMP)/route_spef/$(corner).spef)
ECO_FINAL_FILES := $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.sdc \
  $(ECO_VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).spef)

.PHONY: eco-patch eco-finish eco-checks
eco-patch: $(ECO_BUILD)/5_1_patch.odb
eco-finish: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final_shift.sdc \
  $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).lib)

$(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS) $(ECO_TEMP):
	mkdir -p $@

# The splice in each lane, the new flop on a clock leaf and in a chain with its input cone,
# the new cells placed and the changed nets routed globally. An endpoint that the splice
# does not mend gets its cone copied from the ECO netlist.
ECO_SPLICE := eco/splice.json
ECO_SPLICE_RTL := eco/lane_patch.sv
ifneq ($(ECO_METAL),1)
$(ECO_STAMPS)/patch.sum: FORCE $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE) | $(ECO_STAMPS)
	@$(STAMP) "$(GRT_ADJUST) $(LEAF_KEEPOUT) $(BRANCH_ROUTE_ITERS)" $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE) flow/eco.py flow/scan.py flow/wire_type.py flow/leaf_branch.py \
	  $(ECO_SPLICE) $(ECO_SPLICE_RTL) $(COMMON_TCL) $(KIT_VIEWS)
endif

ifeq ($(ECO_METAL),1)
# The metal-only change: the patch on spare cells of the base's final database, its fill
# and decap in place. Every net that it does not touch keeps its wire.
$(ECO_STAMPS)/patch.sum: FORCE $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE) | $(ECO_STAMPS)
	@$(STAMP) "$(GRT_ADJUST) metal" $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE) flow/eco_metal.py flow/eco.py \
	  flow/scan.py flow/wire_type.py flow/spares.json $(ECO_SPLICE) $(ECO_SPLICE_RTL) $(COMMON_TCL) $(KIT_VIEWS)

$(ECO_BUILD)/5_1_patch.odb: $(ECO_STAMPS)/patch.sum | $(ECO_LOGS) $(ECO_REPORTS) $(ECO_TEMP)
	@$(call ECO_FRESH,patch)
	$(call ECO_RUN,patch) $(ECO_ENV) INPUT_ODB=$(ECO_BASE) OUTPUT_ODB=$@ BASE_NETLIST=$(BUILD)/1_synth.v \
	  ECO_NETLIST=$(ECO_BUILD)/1_synth.v ECO_SPLICE=$(ECO_SPLICE) WORK_DIR=$(ECO_TEMP) GRT_ADJUST="$(GRT_ADJUST)" \
	  SPARE_SPEC=flow/spares.json $(OPENROAD_PYTHON) flow/eco_metal.py
else
$(ECO_BUILD)/5_1_patch.odb: $(ECO_STAMPS)/patch.sum | $(ECO_LOGS) $(ECO_REPORTS) $(ECO_TEMP)
	@$(call ECO_FRESH,patch)
	$(call ECO_RUN,patch) $(ECO_ENV) INPUT_ODB=$(ECO_BASE) OUTPUT_ODB=$@ BASE_NETLIST=$(BUILD)/1_synth.v \
	  ECO_NETLIST=$(ECO_BUILD)/1_synth.v ECO_SPLICE=$(ECO_SPLICE) WORK_DIR=$(ECO_TEMP) GRT_ADJUST="$(GRT_ADJUST)" LEAF_KEEPOUT=$(LEAF_KEEPOUT) BRANCH_ROUTE_ITERS=$(BRANCH_ROUTE_ITERS) \
	  $(OPENROAD_PYTHON) flow/eco.py
endif

$(ECO_STAMPS)/route.sum: FORCE $(ECO_BUILD)/5_1_patch.odb | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/5_1_patch.odb flow/detail_route.tcl $(COMMON_TCL)

$(ECO_BUILD)/5_2_route.odb: $(ECO_STAMPS)/route.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,route)
	$(call ECO_RUN,route) $(ECO_ENV) INPUT_ODB=$(ECO_BUILD)/5_1_patch.odb OUTPUT_ODB=$@ $(OPENROAD) flow/detail_route.tcl

# Metal-only antenna rounds: spare diodes join the nets over the ratio, which are routed
# again, three rounds at most.
$(ECO_STAMPS)/antenna.sum: FORCE $(ECO_BUILD)/5_2_route.odb | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/5_2_route.odb flow/eco_antenna.py flow/eco_metal.py flow/detail_route.tcl $(COMMON_TCL)

$(ECO_BUILD)/5_3_antenna.odb: $(ECO_STAMPS)/antenna.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,antenna)
	cp $(ECO_REPORTS)/eco_nets.txt $(ECO_TEMP)/eco_nets.txt
	rm -f $(ECO_TEMP)/antenna_clean
	input=$(ECO_BUILD)/5_2_route.odb; \
	for round in 1 2 3 4; do \
	  $(call ECO_RUN,antenna) $(ECO_ENV) ROUND=$$round INPUT_ODB=$$input OUTPUT_ODB=$(ECO_TEMP)/antenna_$$round.odb \
	    ECO_NETS=$(ECO_TEMP)/eco_nets.txt CLEAN_FLAG=$(ECO_TEMP)/antenna_clean WORK_DIR=$(ECO_TEMP) \
	    $(OPENROAD_PYTHON) flow/eco_antenna.py || exit 1; \
	  if [ -f $(ECO_TEMP)/antenna_clean ]; then cp $(ECO_TEMP)/antenna_$$round.odb $@; exit 0; fi; \
	  if [ $$round = 4 ]; then echo "eco antenna: violations left after three rounds"; exit 1; fi; \
	  $(call ECO_RUN,antenna) $(ECO_ENV) INPUT_ODB=$(ECO_TEMP)/antenna_$$round.odb OUTPUT_ODB=$(ECO_TEMP)/antenna_$${round}_routed.odb \
	    $(OPENROAD) flow/detail_route.tcl || exit 1; \
	  input=$(ECO_TEMP)/antenna_$${round}_routed.odb; \
	done

# Repair on the extracted wires of every corner, without touching the clock tree, then
# the changed nets are routed again.
$(ECO_STAMPS)/route_spef.sum: FORCE $(ECO_BUILD)/5_2_route.odb | $(ECO_STAMPS)
	@$(STAMP) "$(CORNERS)" $(ECO_BUILD)/5_2_route.odb flow/extract.tcl $(COMMON_TCL)

$(ECO_SPEFS) &: $(ECO_STAMPS)/route_spef.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,route_spef)
	mkdir -p $(ECO_TEMP)/route_spef
	for corner in $(CORNERS); do \
	  $(call ECO_RUN,route_spef) env INPUT_ODB=$(ECO_BUILD)/5_2_route.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(ECO_TEMP)/route_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(ECO_STAMPS)/repair.sum: FORCE $(ECO_BUILD)/5_2_route.odb $(ECO_SPEFS) | $(ECO_STAMPS)
	@$(STAMP) "$(HOLD_MARGIN)" $(ECO_BUILD)/5_2_route.odb $(ECO_SPEFS) flow/eco.tcl flow/clock_hold.tcl flow/tie_padding.tcl $(SDC) $(COMMON_TCL)

$(ECO_BUILD)/5_3_repair.odb: $(ECO_STAMPS)/repair.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,repair)
	$(call ECO_RUN,repair) $(ECO_ENV) INPUT_ODB=$(ECO_BUILD)/5_2_route.odb SPEF_DIR=$(ECO_TEMP)/route_spef OUTPUT_ODB=$@ \
	  HOLD_MARGIN=$(HOLD_MARGIN) $(OPENROAD) flow/eco.tcl

# The base revision's last repair in its two rounds: nets over the slew or load limits on
# the extracted wires get buffers along their length, and the antenna rounds follow the
# routing.
ECO_REPAIR_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TEMP)/repair_spef/$(corner).spef)
$(ECO_STAMPS)/repair_spef.sum: FORCE $(ECO_BUILD)/5_3_repair.odb | $(ECO_STAMPS)
	@$(STAMP) "$(CORNERS)" $(ECO_BUILD)/5_3_repair.odb flow/extract.tcl $(COMMON_TCL)

$(ECO_REPAIR_SPEFS) &: $(ECO_STAMPS)/repair_spef.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,repair_spef)
	mkdir -p $(ECO_TEMP)/repair_spef
	for corner in $(CORNERS); do \
	  $(call ECO_RUN,repair_spef) env INPUT_ODB=$(ECO_BUILD)/5_3_repair.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(ECO_TEMP)/repair_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(ECO_STAMPS)/electrical_1.sum: FORCE $(ECO_BUILD)/5_3_repair.odb $(ECO_REPAIR_SPEFS) | $(ECO_STAMPS)
	@$(STAMP) "1 $(FAR_EDGE)" $(ECO_BUILD)/5_3_repair.odb $(ECO_REPAIR_SPEFS) flow/electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl $(SDC) $(COMMON_TCL)

$(ECO_BUILD)/5_4_electrical_1.odb: $(ECO_STAMPS)/electrical_1.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,electrical_1)
	$(call ECO_RUN,electrical_1) $(ECO_ENV) ROUND=1 FAR_EDGE=$(FAR_EDGE) INPUT_ODB=$(ECO_BUILD)/5_3_repair.odb \
	  SPEF_DIR=$(ECO_TEMP)/repair_spef OUTPUT_ODB=$@ $(OPENROAD) flow/electrical.tcl

ECO_ELECTRICAL_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TEMP)/electrical_spef/$(corner).spef)
$(ECO_STAMPS)/electrical_spef.sum: FORCE $(ECO_BUILD)/5_4_electrical_1.odb | $(ECO_STAMPS)
	@$(STAMP) "$(CORNERS)" $(ECO_BUILD)/5_4_electrical_1.odb flow/extract.tcl $(COMMON_TCL)

$(ECO_ELECTRICAL_SPEFS) &: $(ECO_STAMPS)/electrical_spef.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,electrical_spef)
	mkdir -p $(ECO_TEMP)/electrical_spef
	for corner in $(CORNERS); do \
	  $(call ECO_RUN,electrical_spef) env INPUT_ODB=$(ECO_BUILD)/5_4_electrical_1.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(ECO_TEMP)/electrical_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(ECO_STAMPS)/electrical.sum: FORCE $(ECO_BUILD)/5_4_electrical_1.odb $(ECO_ELECTRICAL_SPEFS) | $(ECO_STAMPS)
	@$(STAMP) "2 $(FAR_EDGE)" $(ECO_BUILD)/5_4_electrical_1.odb $(ECO_ELECTRICAL_SPEFS) flow/electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl $(SDC) $(COMMON_TCL)

$(ECO_BUILD)/5_4_electrical.odb: $(ECO_STAMPS)/electrical.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,electrical)
	$(call ECO_RUN,electrical) $(ECO_ENV) ROUND=2 FAR_EDGE=$(FAR_EDGE) INPUT_ODB=$(ECO_BUILD)/5_4_electrical_1.odb \
	  SPEF_DIR=$(ECO_TEMP)/electrical_spef OUTPUT_ODB=$@ $(OPENROAD) flow/electrical.tcl

# A third round, as in base layout 2: nets whose loads lie far apart are split by
# location, and SRAM outputs near their load limit get a buffer beside the pin.
ECO_ELECTRICAL_2_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TEMP)/electrical_2_spef/$(corner).spef)
$(ECO_STAMPS)/electrical_2_spef.sum: FORCE $(ECO_BUILD)/5_4_electrical.odb | $(ECO_STAMPS)
	@$(STAMP) "$(CORNERS)" $(ECO_BUILD)/5_4_electrical.odb flow/extract.tcl $(COMMON_TCL)

$(ECO_ELECTRICAL_2_SPEFS) &: $(ECO_STAMPS)/electrical_2_spef.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,electrical_2_spef)
	mkdir -p $(ECO_TEMP)/electrical_2_spef
	for corner in $(CORNERS); do \
	  $(call ECO_RUN,electrical_2_spef) env INPUT_ODB=$(ECO_BUILD)/5_4_electrical.odb CORNER=$$corner \
	    OUTPUT_SPEF=$(ECO_TEMP)/electrical_2_spef/$$corner.spef $(OPENROAD) flow/extract.tcl || exit 1; \
	done

$(ECO_STAMPS)/electrical_3.sum: FORCE $(ECO_BUILD)/5_4_electrical.odb $(ECO_ELECTRICAL_2_SPEFS) | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/5_4_electrical.odb $(ECO_ELECTRICAL_2_SPEFS) flow/eco_electrical.tcl flow/clock_hold.tcl flow/tie_padding.tcl $(SDC) \
	  $(COMMON_TCL) $(KIT_VIEWS)

$(ECO_BUILD)/5_4_electrical_3.odb: $(ECO_STAMPS)/electrical_3.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,electrical_3)
	$(call ECO_RUN,electrical_3) $(ECO_ENV) INPUT_ODB=$(ECO_BUILD)/5_4_electrical.odb \
	  SPEF_DIR=$(ECO_TEMP)/electrical_2_spef OUTPUT_ODB=$@ $(OPENROAD) flow/eco_electrical.tcl

$(ECO_STAMPS)/fill.sum: FORCE $(ECO_BUILD)/5_4_electrical_3.odb | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/5_4_electrical_3.odb flow/fill.tcl $(COMMON_TCL)

$(ECO_BUILD)/5_5_fill.odb: $(ECO_STAMPS)/fill.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,fill)
	$(call ECO_RUN,fill) $(ECO_ENV) INPUT_ODB=$(ECO_BUILD)/5_4_electrical_3.odb OUTPUT_ODB=$@ $(OPENROAD) flow/fill.tcl

# Finishing, as for the base.
$(ECO_STAMPS)/final.sum: FORCE $(ECO_FINAL_INPUT) | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_FINAL_INPUT) flow/final.tcl flow/abstract_antenna.py $(SDC) $(COMMON_TCL)

$(ECO_FINAL_FILES) &: $(ECO_STAMPS)/final.sum | $(ECO_LOGS) $(ECO_REPORTS)
	@$(call ECO_FRESH,final)
	$(call ECO_RUN,final) $(ECO_ENV) INPUT_ODB=$(ECO_FINAL_INPUT) OUTPUT_ODB=$(ECO_BUILD)/6_final.odb \
	  OUTPUT_DEF=$(ECO_BUILD)/6_final.def OUTPUT_VERILOG=$(ECO_BUILD)/6_final.v OUTPUT_SDC=$(ECO_BUILD)/6_final.sdc \
	  VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) flow/final.tcl
	$(call ECO_RUN,final) $(ECO_ENV) INPUT_ODB=$(ECO_BUILD)/6_final.odb ABSTRACT_LEF=$(ECO_VIEWS)/$(DESIGN).lef \
	  $(OPENROAD_PYTHON) flow/abstract_antenna.py

$(ECO_STAMPS)/gds.sum: FORCE $(ECO_BUILD)/6_final.def | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/6_final.def flow/gds.py flow/kit_views.py $(KIT_VIEWS)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,gds)
	$(call ECO_RUN,gds) env INPUT_DEF=$(ECO_BUILD)/6_final.def OUTPUT_GDS=$@ $(PIN) $(PYTHON_EXE) flow/gds.py

$(ECO_STAMPS)/shift_sdc.sum: FORCE $(ECO_BUILD)/6_final.odb | $(ECO_STAMPS)
	@$(STAMP) "" $(ECO_BUILD)/6_final.odb $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(corner).spef) \
	  constraints/shift.sdc flow/mode_sdc.tcl $(COMMON_TCL)

$(ECO_BUILD)/6_final_shift.sdc: $(ECO_STAMPS)/shift_sdc.sum | $(ECO_LOGS)
	@$(call ECO_FRESH,shift_sdc)
	$(call ECO_RUN,shift_sdc) env INPUT_ODB=$(ECO_BUILD)/6_final.odb VIEWS_DIR=$(ECO_VIEWS) \
	  MODE_SDC=$(CURDIR)/constraints/shift.sdc OUTPUT_SDC=$@ $(OPENROAD) flow/mode_sdc.tcl

.PRECIOUS: $(ECO_STAMPS)/views_%.sum
$(ECO_STAMPS)/views_%.sum: FORCE $(ECO_BUILD)/6_final.odb | $(ECO_STAMPS)
	@$(STAMP) "$*" $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.sdc $(ECO_VIEWS)/$(DESIGN)_$*.spef flow/views.tcl flow/platform.tcl

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_STAMPS)/views_%.sum | $(ECO_LOGS) $(ECO_TEMP)
	@$(call ECO_FRESH,views_$*)
	$(call ECO_RUN,views_$*) env CORNER=$* INPUT_ODB=$(ECO_BUILD)/6_final.odb INPUT_SDC=$(ECO_BUILD)/6_final.sdc \
	  INPUT_SPEF=$(ECO_VIEWS)/$(DESIGN)_$*.spef OUTPUT_LIB=$@ TEMP_DIR=$(ECO_TEMP) $(OPENROAD) flow/views.tcl

# The ECO revision's placement with the cells that the base does not hold marked.
.PHONY: eco-image
eco-image: $(ECO_REPORTS)/placement_eco.png

ifeq ($(ECO_METAL),1)
ECO_MARK := --marked $(ECO_REPORTS)/eco_spares.txt
ECO_PICTURE_TITLE := spares used by the ECO
else
ECO_MARK := --base $(BUILD)/6_final.odb
ECO_PICTURE_TITLE := cells added by the ECO
endif

$(ECO_REPORTS)/placement_eco.png: $(ECO_BUILD)/6_final.odb $(BUILD)/6_final.odb scripts/unit_picture.py | $(ECO_LOGS) $(ECO_TEMP)
	$(OPENROAD_PYTHON) scripts/unit_picture.py dump $< $(ECO_TEMP)/placement_eco.json $(ECO_MARK) \
	  > $(ECO_LOGS)/placement_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/placement_eco.log; exit 1; }
	$(PIN) $(PYTHON_EXE) scripts/unit_picture.py render $(ECO_TEMP)/placement_eco.json $@ \
	  --title "rse ECO revision, 6_final.odb: $(ECO_PICTURE_TITLE)" \
	  >> $(ECO_LOGS)/placement_eco.log 2>&1 || { tail -n 20 $(ECO_LOGS)/placement_eco.log; exit 1; }

# Instances added, moved and removed against the base, the new flop's clock leaf and
# chain, the clock wires against the database the ECO started from (only the leaf that
# gains the new flop may change, and it keeps its old wires), and the scan shift through
# every chain of the ECO netlist. Release 1.0 (commit 87ca549) ran the clock wire check
# without stopping, since there the leaf was routed again whole; the ECO stage since then
# keeps the leaf's wires, and a failed check stops make.
ifeq ($(ECO_METAL),1)
# The metal-only change: no instance added, removed, resized or moved, fill and decap
# included; every net but the rewired ones keeps its wire; li1 and the layers below it,
# met5 and via4 equal in the two GDS files.
eco-checks: eco-finish finish
	$(OPENROAD_PYTHON) scripts/eco_report.py --metal-only $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb \
	  > $(ECO_REPORTS)/eco_report.txt || { cat $(ECO_REPORTS)/eco_report.txt; exit 1; }
	cat $(ECO_REPORTS)/eco_report.txt
	$(OPENROAD_PYTHON) scripts/net_wires.py $(ECO_BASE) $(ECO_BUILD)/6_final.odb --allow-file $(ECO_TEMP)/eco_nets.txt \
	  --report $(ECO_REPORTS)/net_wires.txt > $(ECO_LOGS)/net_wires.log 2>&1 || { tail -n 40 $(ECO_LOGS)/net_wires.log; exit 1; }
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py $(BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds \
	  --report $(ECO_REPORTS)/gds_layers.txt > $(ECO_LOGS)/gds_layers.log 2>&1 || { tail -n 40 $(ECO_LOGS)/gds_layers.log; exit 1; }
	cat $(ECO_REPORTS)/gds_layers.txt
else
eco-checks: eco-finish finish
	$(OPENROAD_PYTHON) scripts/eco_report.py $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb > $(ECO_REPORTS)/eco_report.txt \
	  || { cat $(ECO_REPORTS)/eco_report.txt; exit 1; }
	cat $(ECO_REPORTS)/eco_report.txt
	$(OPENROAD_PYTHON) scripts/clock_wires.py $(ECO_BASE) $(ECO_BUILD)/6_final.odb --report $(ECO_REPORTS)/clock_wires.txt \
	  --allow $$(sed -n 's/^clock nets touched, wires kept: //p' $(ECO_REPORTS)/eco_patch.txt | tr ',' ' ') \
	  > $(ECO_LOGS)/clock_wires.log 2>&1 || { tail -n 20 $(ECO_LOGS)/clock_wires.log; exit 1; }
endif
	@for corner in $(CORNERS); do \
	  env INPUT_ODB=$(ECO_BUILD)/6_final.odb CORNER=$$corner SPEF=$(ECO_VIEWS)/$(DESIGN)_$$corner.spef \
	    REPORT=$(ECO_REPORTS)/clock_latency_$$corner.txt $(OPENROAD) scripts/clock_latency.tcl \
	    > $(ECO_LOGS)/clock_latency_$$corner.log 2>&1 || { tail -n 20 $(ECO_LOGS)/clock_latency_$$corner.log; exit 1; }; \
	  cat $(ECO_REPORTS)/clock_latency_$$corner.txt; \
	done
	@for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  env INPUT_ODB=$(ECO_BUILD)/6_final.odb CORNER=$$corner SPEF=$(ECO_VIEWS)/$(DESIGN)_$$corner.spef \
	    REPORT=$(ECO_REPORTS)/delay_cells_$$corner.txt $(OPENROAD) scripts/delay_cells.tcl \
	    > $(ECO_LOGS)/delay_cells_$$corner.log 2>&1 || { tail -n 20 $(ECO_LOGS)/delay_cells_$$corner.log; exit 1; }; \
	done
	python3 scripts/delay_cells.py $(ECO_REPORTS)/delay_cells_ss_100C_1v60.txt $(ECO_REPORTS)/delay_cells_ff_n40C_1v95.txt \
	  > $(ECO_REPORTS)/delay_cells.txt || { cat $(ECO_REPORTS)/delay_cells.txt; exit 1; }
	cat $(ECO_REPORTS)/delay_cells.txt
	$(PIN) python3 scripts/scan_shift.py $(ECO_BUILD)/6_final.v $(ECO_REPORTS)/scan_chains.txt --work $(ECO_BUILD)/scan_shift
	$(PIN) python3 scripts/four_state.py $(ECO_BUILD)/6_final.v --work $(ECO_BUILD)/four_state
