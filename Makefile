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
export FLOW_SDC ?= constraints/func.sdc
LOGS := $(BUILD)/logs

RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
RTL_PATHS := $(addprefix $(SOURCE_ROOT)/,$(RTL))

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -threads $(THREADS) -exit -python

# A constraint that names nothing is only a warning in OpenSTA, so the logs are searched for one.
define check_log
	! grep -E '\[(ERROR|WARNING STA-[0-9]+)\].*(not found|no valid objects)|\[ERROR ' $(1)
endef

.PHONY: all kit synth floorplan scan pdn place image ci clean

all: place

# macro list and run-time SRAM views
kit: $(KIT)/macros.tcl
$(KIT)/macros.tcl: scripts/make_macro_list.py
	python3 scripts/make_macro_list.py --out $(KIT)

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(KIT)/macros.tcl flow/synth.tcl flow/config.tcl flow/cell_count.py $(DESIGN_JSON) $(RTL_PATHS)
	mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log
	cat $(BUILD)/synth_cells.rpt

# outline, macros, keep-outs and pins
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/floorplan.py flow/libraries.tcl flow/checks.tcl $(FLOW_SDC) scripts/check_floorplan.py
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

# global and detailed placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl $(FLOW_SDC)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl
	$(call check_log,$(LOGS)/place.log)

# layout picture
image: $(BUILD)/place.png
$(BUILD)/place.png: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1
	test -s $@

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD) $(KIT)
