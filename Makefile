# mme_engine build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# The flow repeats exactly only at a fixed thread count.
THREADS := 8

export DESIGN_JSON ?= design.json
export SOURCE_ROOT ?= $(CURDIR)
export BUILD ?= build/mme_engine
export KIT ?= build/kit
# The flow reads the functional constraints with the scan enable live (constraints/flow.sdc).
export FLOW_SDC ?= constraints/flow.sdc
FLOW_SDC_FILES := $(FLOW_SDC) constraints/func.sdc
export PYTHON_EXE ?= python3
LOGS := $(BUILD)/logs

RTL := $(shell python3 flow/sources.py $(DESIGN_JSON) | sed -n 2p)
RTL_PATHS := $(addprefix $(SOURCE_ROOT)/,$(RTL))

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -exit -python

# A constraint that names nothing is only a warning in OpenSTA, so the logs are searched for one.
define check_log
	! grep -E '\[(ERROR|WARNING STA-[0-9]+)\].*(not found|no valid objects)|\[ERROR ' $(1)
endef

.PHONY: all kit synth floorplan scan pdn place stitch cts route eco reroute mend antenna final gds image final-image signoff ci clean

all: place

# macro list and run-time SRAM views
kit: $(KIT)/macros.tcl
$(KIT)/macros.tcl: scripts/make_macro_list.py
	python3 scripts/make_macro_list.py --out $(KIT)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(KIT)/macros.tcl flow/synth.tcl flow/config.tcl flow/sources.py flow/cell_count.py flow/canonical_netlist.py checks/same_netlist.py checks/netlist.py $(DESIGN_JSON) $(RTL_PATHS)
	mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log
	cat $(BUILD)/synth_cells.rpt

# trial synthesis with LANES changed in a copy of the sources, never in the main build folder
# (make synth-lanes SYNTH_LANES=6 BUILD=build/lanes6)
SYNTH_LANES ?= 6
.PHONY: synth-lanes
synth-lanes: $(KIT)/macros.tcl flow/synth.tcl flow/config.tcl flow/sources.py flow/cell_count.py flow/canonical_netlist.py checks/same_netlist.py checks/netlist.py $(DESIGN_JSON) $(RTL_PATHS)
	@test "$(BUILD)" != build/mme_engine || { echo "synth-lanes: give BUILD a folder of its own"; exit 1; }
	rm -rf $(BUILD)/source
	mkdir -p $(BUILD)/source $(LOGS)
	cp --parents $(RTL) $(BUILD)/source
	sed -i -E 's/^(\s*parameter int LANES = )[0-9]+;/\1$(SYNTH_LANES);/' $(BUILD)/source/rtl/mme_pkg.sv
	grep -q -E '^\s*parameter int LANES = $(SYNTH_LANES);' $(BUILD)/source/rtl/mme_pkg.sv
	SOURCE_ROOT=$(BUILD)/source yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log
	cat $(BUILD)/synth_cells.rpt

# outline, macros, keep-outs and pins
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/floorplan.py flow/libraries.tcl flow/checks.tcl $(FLOW_SDC_FILES) scripts/check_floorplan.py
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl
	$(call check_log,$(LOGS)/floorplan.log)
	$(OPENROAD_PYTHON) -log $(LOGS)/floorplan_macros.log flow/floorplan.py
	$(OPENROAD_PYTHON) -log $(LOGS)/floorplan_check.log scripts/check_floorplan.py --stage floorplan $@

# scan flip-flops
scan: $(BUILD)/scan.odb
$(BUILD)/scan.odb: $(BUILD)/floorplan.odb flow/scan_replace.py
	$(OPENROAD_PYTHON) -log $(LOGS)/scan.log flow/scan_replace.py

# taps and power grid
pdn: $(BUILD)/pdn.odb
$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl
	$(call check_log,$(LOGS)/pdn.log)

# global placement, half-select rows, fanout trees, repair and detailed placement
place: $(BUILD)/place.odb
$(BUILD)/global_place.odb: $(BUILD)/pdn.odb flow/global_place.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/global_place.log flow/global_place.tcl
	$(call check_log,$(LOGS)/global_place.log)

$(BUILD)/half_select.odb: $(BUILD)/global_place.odb flow/half_select.py
	$(OPENROAD_PYTHON) -log $(LOGS)/half_select.log flow/half_select.py

$(BUILD)/fanout_trees.odb: $(BUILD)/half_select.odb flow/fanout_trees.py
	$(OPENROAD_PYTHON) -log $(LOGS)/fanout_trees.log flow/fanout_trees.py

# PLACE_SOURCE=store_buffers puts a buffer at the strip end of each SRAM channel for the write
# data ahead of placement (runs route-19 and route-21); PLACE_SOURCE=stream_registers also moves
# the registers fed by a west-edge input port alone beside their pins (route-21). Neither is in
# the default flow yet.
export PLACE_SOURCE ?= fanout_trees
$(BUILD)/store_buffers.odb: $(BUILD)/fanout_trees.odb flow/store_buffers.py
	$(OPENROAD_PYTHON) -log $(LOGS)/store_buffers.log flow/store_buffers.py

$(BUILD)/stream_registers.odb: $(BUILD)/store_buffers.odb flow/stream_registers.py
	$(OPENROAD_PYTHON) -log $(LOGS)/stream_registers.log flow/stream_registers.py

$(BUILD)/place.odb: $(BUILD)/$(PLACE_SOURCE).odb flow/place.tcl flow/mirror.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl
	$(call check_log,$(LOGS)/place.log)

# scan chains stitched by location, and their netlist for check-scan before routing
stitch: $(BUILD)/stitch.odb $(BUILD)/stitch.v
$(BUILD)/stitch.odb: $(BUILD)/place.odb flow/scan_stitch.py
	$(OPENROAD_PYTHON) -log $(LOGS)/stitch.log flow/scan_stitch.py

$(BUILD)/stitch.v: $(BUILD)/stitch.odb flow/write_netlist.tcl
	NETLIST_STAGE=stitch $(OPENROAD) -log $(LOGS)/stitch_netlist.log flow/write_netlist.tcl

# clock tree, skew balance, setup and hold repair
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/stitch.odb flow/cts.tcl flow/mirror.tcl flow/clock_balance.tcl flow/clock_repair.tcl flow/wire_rc.tcl flow/config.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	$(call check_log,$(LOGS)/cts.log)

# global routing, repair on its parasitics, antenna diodes, global routing again, detailed routing
route: $(BUILD)/route.odb
$(BUILD)/global_route.odb $(BUILD)/global_route_slow.spef $(BUILD)/global_route_fast.spef &: $(BUILD)/cts.odb flow/route.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/route.log flow/route.tcl
	$(call check_log,$(LOGS)/route.log)

# clock and timing repair on the global route's parasitics
$(BUILD)/route_repair.odb: $(BUILD)/global_route.odb $(BUILD)/global_route_slow.spef flow/route_repair.tcl flow/mirror.tcl flow/clock_balance.tcl flow/clock_repair.tcl flow/wire_rc.tcl flow/config.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/route_repair.log flow/route_repair.tcl
	$(call check_log,$(LOGS)/route_repair.log)

# global routing again from scratch, of the repaired placement
$(BUILD)/global_route_repair.odb $(BUILD)/global_route_repair_slow.spef $(BUILD)/global_route_repair_fast.spef &: $(BUILD)/route_repair.odb flow/route.tcl $(FLOW_SDC_FILES)
	ROUTE_SOURCE=route_repair ROUTE_TARGET=global_route_repair $(OPENROAD) -log $(LOGS)/route_again.log flow/route.tcl
	$(call check_log,$(LOGS)/route_again.log)

# a second round of repair, on the second global route's parasitics (signal nets only), and a third
# global route with its own antenna diodes
$(BUILD)/route_repair2.odb: $(BUILD)/global_route_repair.odb $(BUILD)/global_route_repair_slow.spef flow/route_repair.tcl flow/mirror.tcl flow/port_buffers.tcl flow/clock_repair.tcl flow/wire_rc.tcl flow/config.tcl $(FLOW_SDC_FILES)
	REPAIR_SOURCE=global_route_repair REPAIR_TARGET=route_repair2 $(OPENROAD) -log $(LOGS)/route_repair2.log flow/route_repair.tcl
	$(call check_log,$(LOGS)/route_repair2.log)

$(BUILD)/global_route_repair2.odb: $(BUILD)/route_repair2.odb flow/route.tcl $(FLOW_SDC_FILES)
	ROUTE_SOURCE=route_repair2 ROUTE_TARGET=global_route_repair2 $(OPENROAD) -log $(LOGS)/route_again2.log flow/route.tcl
	$(call check_log,$(LOGS)/route_again2.log)

$(BUILD)/route.odb: $(BUILD)/global_route_repair2.odb flow/detail_route.tcl
	$(OPENROAD) -log $(LOGS)/detail_route.log flow/detail_route.tcl
	$(call check_log,$(LOGS)/detail_route.log)

# ECO on the routed database: extraction in its own session, then the repairs that ECO_STEPS names on
# its parasitics and the changed nets routed with every other wire kept. The default flow repairs
# hold only. Setup repair by sizing and pin swaps (ECO_STEPS="setup hold") gained on signoff-5's
# routing (runs eco-7 and eco-9: -0.696 ns to -0.073 and -0.003 ns) but lost on every later layout
# once its nets were routed again: signoff-7 (-0.629 to -1.231 ns), eco-10 (-0.994 to -1.694 ns) and
# eco-12, a second round of 186 cells on signoff-7's routing (-1.219 to -1.416 ns). The slew step is
# left out, since its rebuffered read-data nets lost up to 2.4 ns once routed (runs eco-5 and eco-8).
# Hold buffers on the worst paths to failing setup endpoints are first made faster where hold keeps its
# margin (flow/hold_surplus.tcl): on cts-8's routing 48 of them took the extracted setup from -1.270
# to -1.006 ns before rerouting (run eco-13).
export ECO_STEPS ?= surplus hold
eco: $(BUILD)/route_eco.odb
$(BUILD)/eco_max.spef $(BUILD)/eco_min.spef &: $(BUILD)/route.odb flow/eco.tcl flow/config.tcl
	ECO_EXTRACT=1 $(OPENROAD) -log $(LOGS)/eco_extract.log flow/eco.tcl
	$(call check_log,$(LOGS)/eco_extract.log)

$(BUILD)/route_eco.odb: $(BUILD)/route.odb $(BUILD)/eco_max.spef $(BUILD)/eco_min.spef flow/eco.tcl flow/hold_surplus.tcl flow/port_buffers.tcl flow/clock_balance.tcl flow/clock_repair.tcl flow/route_wires.tcl
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl
	$(call check_log,$(LOGS)/eco.log)

# nets that the ECO's routing left with violations, routed again with new guides
reroute: $(BUILD)/route_reroute.odb
$(BUILD)/route_reroute.odb: $(BUILD)/route_eco.odb flow/reroute.tcl flow/route_wires.tcl flow/config.tcl
	$(OPENROAD) -log $(LOGS)/reroute.log flow/reroute.tcl
	$(call check_log,$(LOGS)/reroute.log)

# capacitance, clock-slew and late-leaf mends on the rerouted wires: extraction in its own session,
# then the mends and the changed nets routed with every other wire kept
mend: $(BUILD)/route_mend.odb
$(BUILD)/mend_max.spef $(BUILD)/mend_min.spef &: $(BUILD)/route_reroute.odb flow/mend.tcl flow/config.tcl flow/mend_config.tcl
	MEND_EXTRACT=1 $(OPENROAD) -log $(LOGS)/mend_extract.log flow/mend.tcl
	$(call check_log,$(LOGS)/mend_extract.log)

$(BUILD)/route_mend_routed.odb: $(BUILD)/route_reroute.odb $(BUILD)/mend_max.spef $(BUILD)/mend_min.spef flow/mend.tcl flow/clock_balance.tcl flow/clock_repair.tcl flow/route_wires.tcl flow/wire_rc.tcl flow/config.tcl flow/mend_config.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/mend.log flow/mend.tcl
	$(call check_log,$(LOGS)/mend.log)

# nets that the mend's routing left with violations, routed again with new guides
$(BUILD)/route_mend.odb: $(BUILD)/route_mend_routed.odb flow/reroute.tcl flow/route_wires.tcl flow/config.tcl
	REROUTE_SOURCE=route_mend_routed REROUTE_REPORT=$(BUILD)/reports/mend_drc.rpt REROUTE_TARGET=route_mend \
	  $(OPENROAD) -log $(LOGS)/mend_reroute.log flow/reroute.tcl
	$(call check_log,$(LOGS)/mend_reroute.log)

# antenna diodes on the mended wires, in a session of their own, then diodes beside the gates that
# the rounds leave over the ratio, in another
antenna: $(BUILD)/route_antenna.odb
$(BUILD)/route_antenna_rounds.odb: $(BUILD)/route_mend.odb flow/antenna.tcl flow/route_wires.tcl flow/config.tcl
	ANTENNA_STEP=rounds $(OPENROAD) -log $(LOGS)/antenna.log flow/antenna.tcl
	$(call check_log,$(LOGS)/antenna.log)

$(BUILD)/route_antenna.odb: $(BUILD)/route_antenna_rounds.odb flow/antenna.tcl flow/route_wires.tcl flow/config.tcl
	ANTENNA_STEP=gates $(OPENROAD) -log $(LOGS)/antenna_gates.log flow/antenna.tcl
	$(call check_log,$(LOGS)/antenna_gates.log)

# timing of a routed database that is already built, on the ECO's extraction, for trials short of
# the final stage (make routed-timing ROUTED_DB=path/to/db.odb ROUTED_TIMING_OUT=folder)
ROUTED_DB ?= $(BUILD)/route_antenna.odb
ROUTED_TIMING_OUT ?= $(BUILD)/routed_timing
.PHONY: routed-timing
routed-timing: flow/routed_timing.tcl
	@test -s $(ROUTED_DB) || { echo "routed-timing: $(ROUTED_DB) is missing; this target builds nothing"; exit 1; }
	mkdir -p $(ROUTED_TIMING_OUT) $(LOGS)
	ROUTED_DB=$(ROUTED_DB) ROUTED_TIMING_OUT=$(ROUTED_TIMING_OUT) $(OPENROAD) -log $(LOGS)/routed_timing.log flow/routed_timing.tcl
	grep '^routed_timing:' $(LOGS)/routed_timing.log

# fill, netlist, DEF and extracted parasitics, from the antenna stage's routed database
# (FINAL_SOURCE=route_mend, route_reroute, route_eco or route reads an earlier stage: the mends, the
# rerouting, the ECO, the detailed routing)
export FINAL_SOURCE ?= route_antenna
final: $(BUILD)/final.odb
$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/final.spef &: $(BUILD)/$(FINAL_SOURCE).odb flow/finish.tcl $(FLOW_SDC_FILES)
	$(OPENROAD) -log $(LOGS)/final.log flow/finish.tcl
	$(call check_log,$(LOGS)/final.log)

# layout stream with the kit's cell and SRAM layouts
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def $(KIT)/macros.tcl flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --macros $(KIT)/macros.tcl --out $@ > $(LOGS)/gds.log 2>&1

# layout pictures, placed and routed
image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1
	test -s $@

final-image: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/image.tcl
	IMAGE_DB=$< IMAGE_PNG=$@ IMAGE_LAYERS="met1 met2 met3 met4" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/final_image.log 2>&1
	test -s $@

# whole sign-off and the own checks on the final layout; not part of CI
signoff: $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/final.spef
	status=0; signoff run signoff/mme_engine.toml -D build=$(BUILD) -D kit=$(KIT) --record || status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

# hand-off views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
export HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF)/mme_engine_%.sdc)
# the release and the run that the views come from, named in the manifest; a release sets the run
RELEASE := 1.1
HANDOFF_RUN ?= $(BUILD)

.PHONY: handoff
handoff: $(HANDOFF)/README.txt

$(HANDOFF)/mme_engine.lef $(HANDOFF)/mme_engine.v $(HANDOFF)/mme_engine_pins.csv &: $(BUILD)/final.odb flow/handoff_abstract.tcl
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/handoff_abstract.log flow/handoff_abstract.tcl
	$(call check_log,$(LOGS)/handoff_abstract.log)

$(HANDOFF)/mme_engine.gds: $(BUILD)/final.gds $(HANDOFF)/mme_engine.lef
	cp $< $@

# The block's own constraints, copied unchanged below a title line so that they follow every change
# of constraints/.
$(HANDOFF)/mme_engine_%.sdc: constraints/%.sdc $(HANDOFF)/mme_engine.lef
	{ echo "# mme_engine, $* mode: $< copied unchanged by make handoff (commit in README.txt)"; cat $<; } > $@

# one session a corner, with that corner's Liberty alone, which also extracts the corner's SPEF
define handoff_corner
$(HANDOFF)/mme_engine_$(1).lib $(HANDOFF)/mme_engine_$(2).spef &: $(HANDOFF)/mme_engine.lef $(KIT)/macros.tcl flow/handoff_timing.tcl flow/config.tcl constraints/func.sdc
	HANDOFF_CORNER=$(1) $$(OPENROAD) -log $$(LOGS)/handoff_$(1).log flow/handoff_timing.tcl
	$$(call check_log,$$(LOGS)/handoff_$(1).log)
endef
$(eval $(call handoff_corner,ss_100C_1v60,max))
$(eval $(call handoff_corner,tt_025C_1v80,nom))
$(eval $(call handoff_corner,ff_n40C_1v95,min))

# the views read together: LEF against GDS, LEF and model under a small top, netlist with SPEF
$(HANDOFF_WORK)/gds.ok: $(HANDOFF)/mme_engine.gds $(HANDOFF)/mme_engine.lef flow/handoff_gds_check.py
	$(PYTHON_EXE) flow/handoff_gds_check.py --lef $(HANDOFF)/mme_engine.lef --gds $(HANDOFF)/mme_engine.gds \
	  --cells $(HANDOFF_WORK)/cells.txt | tee $(LOGS)/handoff_gds_check.log
	touch $@

$(HANDOFF_WORK)/check_%.ok: $(HANDOFF)/mme_engine_%.lib $(HANDOFF)/mme_engine.lef $(HANDOFF)/mme_engine.v $(HANDOFF_SDCS) \
		$(KIT)/macros.tcl flow/handoff_check.tcl flow/handoff_netlist_check.tcl
	HANDOFF_CORNER=$* $(OPENROAD) -log $(LOGS)/handoff_check_$*.log flow/handoff_check.tcl
	$(call check_log,$(LOGS)/handoff_check_$*.log)
	HANDOFF_CORNER=$* $(OPENROAD) -log $(LOGS)/handoff_netlist_$*.log flow/handoff_netlist_check.tcl
	$(call check_log,$(LOGS)/handoff_netlist_$*.log)
	touch $@

$(HANDOFF)/README.txt: $(HANDOFF_WORK)/gds.ok $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/check_%.ok) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --handoff $(HANDOFF) --release $(RELEASE) --run "$(HANDOFF_RUN)" --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --sdc constraints/func.sdc

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD) $(KIT)

# own checks
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_SPEF ?= $(BUILD)/final.spef
CTS_ODB ?= $(BUILD)/cts.odb
# the routed layout with its extracted parasitics (SKEW_ODB=$(CTS_ODB) SKEW_SPEF= reads the tree's
# placement parasitics instead)
SKEW_ODB ?= $(BUILD)/final.odb
SKEW_SPEF ?= $(FINAL_SPEF)
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: checks check-store check-store-final check-xreset check-xreset-rtl check-scan check-skew check-clock-ports check-power power-sources check-gating check-floorplan-final check-detour bench-lanes check-same-synth

checks: check-store check-xreset check-xreset-rtl check-gating check-scan check-skew check-clock-ports check-power check-floorplan-final check-detour

# coefficient store: eight 256x32 macros, 2,048 words, no 512x32
check-store: $(BUILD)/synth.v checks/store_check.py checks/netlist.py
	mkdir -p $(LOGS)
	python3 checks/store_check.py $(BUILD)/synth.v | tee $(LOGS)/check_store.log

check-store-final: $(FINAL_NETLIST) checks/store_check.py checks/netlist.py
	mkdir -p $(LOGS)
	python3 checks/store_check.py $(FINAL_NETLIST) | tee $(LOGS)/check_store_final.log

# no control output unknown after both resets (Icarus, four-state)
check-xreset: $(BUILD)/synth.v checks/reset_xcheck/run.py checks/reset_xcheck/reset_xcheck_tb.sv checks/simulate.py
	mkdir -p $(LOGS)
	python3 checks/reset_xcheck/run.py --netlist $(BUILD)/synth.v | tee $(LOGS)/check_xreset.log

# the same on the RTL, elaborated by Yosys since Icarus cannot read it
check-xreset-rtl: design.json checks/reset_xcheck/run.py checks/reset_xcheck/reset_xcheck_tb.sv checks/simulate.py
	mkdir -p $(LOGS)
	python3 checks/reset_xcheck/run.py --rtl | tee $(LOGS)/check_xreset_rtl.log

# shift through all nine chains of the stitched netlist
check-scan: $(FINAL_NETLIST) checks/scan_shift/scan_shift.py checks/netlist.py checks/simulate.py
	mkdir -p $(LOGS)
	python3 checks/scan_shift/scan_shift.py $(FINAL_NETLIST) | tee $(LOGS)/check_scan.log

# clk arrival spread over registers and SRAM clk0 pins, one openroad run per corner. Both corners
# always run and print their figure; the rule fails if either fails or gives no figure.
SKEW_CORNERS := ss ff
check-skew: $(SKEW_ODB) $(SKEW_SPEF) checks/clock_skew.tcl constraints/func.sdc
	mkdir -p $(LOGS)
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  SKEW_DB=$(SKEW_ODB) SKEW_SPEF=$(SKEW_SPEF) SKEW_CORNER=$$corner $(CHECK_OPENROAD) checks/clock_skew.tcl \
	    > $(LOGS)/check_skew_$$corner.log 2>&1 || status=1; \
	  grep '^clock_skew:' $(LOGS)/check_skew_$$corner.log || status=1; \
	done; \
	for corner in $(SKEW_CORNERS); do \
	  grep -h -E '^clock_skew: (spread|FAIL)' $(LOGS)/check_skew_$$corner.log \
	    || { echo "clock_skew: no figure at $$corner"; status=1; }; \
	done; \
	exit $$status

# clock arrival at the registers on data port paths against their mean (every corner) and clock-pin
# slew (judged at tt), on the same database and parasitics as check-skew
PORTS_CORNERS := ss tt ff
check-clock-ports: $(SKEW_ODB) $(SKEW_SPEF) checks/clock_ports.tcl constraints/func.sdc
	mkdir -p $(LOGS)
	status=0; \
	for corner in $(PORTS_CORNERS); do \
	  PORTS_DB=$(SKEW_ODB) PORTS_SPEF=$(SKEW_SPEF) PORTS_CORNER=$$corner $(CHECK_OPENROAD) checks/clock_ports.tcl \
	    > $(LOGS)/check_clock_ports_$$corner.log 2>&1 || status=1; \
	  grep '^clock_ports:' $(LOGS)/check_clock_ports_$$corner.log || status=1; \
	done; \
	for corner in $(PORTS_CORNERS); do \
	  grep -h -E '^clock_ports: (.* within|clock-pin slew|FAIL)' $(LOGS)/check_clock_ports_$$corner.log \
	    || { echo "clock_ports: no figure at $$corner"; status=1; }; \
	done; \
	exit $$status

# standard-cell power halted against full load, limit 15%
check-power: $(FINAL_NETLIST) $(FINAL_SPEF) checks/idle_power.py checks/power_window.sv checks/cell_models.py
	mkdir -p $(LOGS)
	python3 checks/idle_power.py --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) | tee $(LOGS)/check_power.log

# power of the repair's buffers by the port or register that feeds them, from check-power's reports
POWER_WORK := build/checks/idle_power/$(basename $(notdir $(FINAL_NETLIST)))
power-sources: $(BUILD)/final.odb scripts/power_by_source.py
	$(CHECK_OPENROAD) -python scripts/power_by_source.py $(BUILD)/final.odb \
	  $(POWER_WORK)/power_workload_instances.rpt $(POWER_WORK)/power_halted_instances.rpt | tee $(LOGS)/power_sources.log

# floorplan, routing layers and scan chains of the final layout
check-floorplan-final: $(BUILD)/final.odb scripts/check_floorplan.py
	mkdir -p $(LOGS)
	$(CHECK_OPENROAD) -python scripts/check_floorplan.py --stage route $(BUILD)/final.odb | tee $(LOGS)/check_floorplan_final.log

# routed nets far longer than their pins' half-perimeter
check-detour: $(BUILD)/final.odb checks/route_detour.py
	mkdir -p $(LOGS)
	$(CHECK_OPENROAD) -python checks/route_detour.py $(BUILD)/final.odb | tee $(LOGS)/check_detour.log

# gated branches quiet outside steps and table accesses (the bench's clock probes, RTL)
check-gating: checks/clock_gating.py checks/cell_models.py checks/simulate.py $(RTL_PATHS) tb/mme_engine_tb.sv
	mkdir -p $(LOGS)
	python3 checks/clock_gating.py --work build/checks/clock_gating | tee $(LOGS)/check_gating.log

# the bench's runs at other lane counts, from a copy of the package (the flow builds eight lanes only)
BENCH_LANES ?= 6 7
bench-lanes: checks/lane_bench.py checks/cell_models.py checks/simulate.py $(RTL_PATHS) tb/mme_engine_tb.sv
	mkdir -p $(LOGS)
	python3 checks/lane_bench.py --lanes $(BENCH_LANES) --work build/checks/lane_bench | tee $(LOGS)/bench_lanes.log

# the synthesized netlist against another one, equal up to instance names
check-same-synth: $(BUILD)/synth.v checks/same_netlist.py checks/netlist.py
	@test -n "$(REFERENCE_SYNTH)" || { echo "check-same-synth: set REFERENCE_SYNTH to the other netlist"; exit 1; }
	mkdir -p $(LOGS)
	python3 checks/same_netlist.py $(REFERENCE_SYNTH) $(BUILD)/synth.v | tee $(LOGS)/check_same_synth.log
