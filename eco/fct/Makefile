# Release 1.2: the FCT take bound in dll_tx, as a functional ECO on release
# 1.1's routed database

FCT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FCT_DIR)/../..)
RESULT_DIR ?= $(PROJECT_DIR)/build/fct
SOURCE_DIR := $(RESULT_DIR)/src

.PHONY: all sources synth eco gds views image FORCE
.DELETE_ON_ERROR:

all: gds

# Patched copy
# rtl/, tb/ and formal/ stay as release 1.0's, and make patches a copy of
# each. The design file names the copy, relative to the project's root.
SOURCE_PATCHES := $(wildcard $(FCT_DIR)/*.patch)

$(SOURCE_DIR)/applied: $(SOURCE_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/* $(PROJECT_DIR)/tb/* $(PROJECT_DIR)/formal/*)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/formal $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $(SOURCE_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(RESULT_DIR)/design.json: $(SOURCE_DIR)/applied $(PROJECT_DIR)/design.json $(FCT_DIR)/design_json.py
	python3 $(FCT_DIR)/design_json.py $(PROJECT_DIR)/design.json \
	  $(patsubst $(PROJECT_DIR)/%,%,$(SOURCE_DIR)) $@

sources: $(RESULT_DIR)/design.json

# Synthesis of the patched copy by the frozen flow's script, for sign-off's
# equiv and the netlist of the views. The flow's stamps follow content, so it
# reruns only when the patched RTL changes.
PATCHED_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESULT_DIR)/design.json"))["files"]))'))

synth: $(RESULT_DIR)/design.json
	$(MAKE) -C $(FLOW_DIR) synth RESULT_DIR=$(RESULT_DIR)/synth RTL_FILES="$(PATCHED_RTL)" CPUS=$(CPUS)
	cmp -s $(RESULT_DIR)/synth/1_synth.v $(RESULT_DIR)/1_synth.v || cp $(RESULT_DIR)/synth/1_synth.v $(RESULT_DIR)/1_synth.v

# ECO on release 1.1's routed database
# Release 1.1's folder is made by make -C eco gds. Placement and routing
# repeat only at a fixed thread count.
FLOW_DIR := $(PROJECT_DIR)/flow
RELEASE_DIR ?= $(PROJECT_DIR)/build/eco
THREADS := 4
CPUS ?= 0-3
PYTHON_EXE ?= python3
PHY_LEF := $(PROJECT_DIR)/views/serdes_phy.lef
PHY_GDS := $(PROJECT_DIR)/build/views/serdes_phy.gds
export VC_COUNT := 9
export FLOW_DIR PYTHON_EXE PHY_LEF PHY_GDS THREADS
export PHY_LIB_SLOW := $(PROJECT_DIR)/views/serdes_phy_slow.lib
export PHY_LIB_FAST := $(PROJECT_DIR)/views/serdes_phy_fast.lib
export PHY_LIB_TYP := $(PROJECT_DIR)/views/serdes_phy_typ.lib
export SDC_FILE := $(PROJECT_DIR)/constraints/func.sdc
PHY_VIEWS := $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYP) $(PHY_LIB_FAST)

define stamp
	@mkdir -p $(RESULT_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULT_DIR)/7_eco.inputs: FORCE
	$(call stamp,$(FCT_DIR)/fct_eco.tcl $(FCT_DIR)/fct_route.py $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl $(RELEASE_DIR)/7_eco.odb \
	  $(RELEASE_DIR)/3_place_scan.rpt $(SDC_FILE) $(PHY_VIEWS))

$(RESULT_DIR)/7_eco.odb: $(RESULT_DIR)/7_eco.inputs
	cd $(FCT_DIR) && RESULT_DIR=$(RESULT_DIR) START_DB=$(RELEASE_DIR)/7_eco.odb \
	  START_SCAN_REPORT=$(RELEASE_DIR)/3_place_scan.rpt ECO_OUT=$(RESULT_DIR)/7_eco \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) -log $(RESULT_DIR)/7_eco.log fct_eco.tcl
	# A try that ends with status 3 found held wires too close to a new
	# route and added their nets to the free list, and the next try
	# routes from the placed database again with those nets left free
	rm -f $(RESULT_DIR)/7_eco_free.txt $(RESULT_DIR)/7_eco_route_*.log
	touch $(RESULT_DIR)/7_eco_free.txt
	cd $(FCT_DIR) && for try in 1 2 3; do \
	  RESULT_DIR=$(RESULT_DIR) taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -python fct_route.py --db $(RESULT_DIR)/7_eco_placed.odb --nets $(RESULT_DIR)/7_eco_nets.txt \
	    --cells $(RESULT_DIR)/7_eco_cells.txt --free $(RESULT_DIR)/7_eco_free.txt --out $(RESULT_DIR)/7_eco \
	    > $(RESULT_DIR)/7_eco_route_$$try.log 2>&1; \
	  status=$$?; \
	  cp $(RESULT_DIR)/7_eco_route_$$try.log $(RESULT_DIR)/7_eco_route.log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { echo "eco/fct: routing failed after try $$try (7_eco_route.log)"; exit 1; }
	grep -q "^ECO: antenna violations after routing: 0$$" $(RESULT_DIR)/7_eco_route.log || \
	  { echo "eco/fct: the ECO's nets break the antenna rules"; exit 1; }
	test -f $(RESULT_DIR)/7_eco_drc.rpt && ! grep -q "violation type" $(RESULT_DIR)/7_eco_drc.rpt || \
	  { echo "eco/fct: the detailed router left violations (7_eco_drc.rpt)"; exit 1; }

eco: $(RESULT_DIR)/7_eco.odb

# Fill and stream with the flow's own GDS script, as release 1.1
$(RESULT_DIR)/7_eco.gds.inputs: $(RESULT_DIR)/7_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill.py $(RESULT_DIR)/7_eco.def $(PHY_GDS))

$(RESULT_DIR)/7_eco.gds: $(RESULT_DIR)/7_eco.gds.inputs
	RESULT_DIR=$(RESULT_DIR) GDS_STEM=7_eco taskset -c $(CPUS) tclsh $(FLOW_DIR)/gds.tcl > $(RESULT_DIR)/7_eco_gds.log 2>&1

gds: $(RESULT_DIR)/7_eco.gds

# The flow's views on this folder, with the ECO's GDS as it is (-o)
views: $(RESULT_DIR)/7_eco.gds
	$(MAKE) -C $(FLOW_DIR) views RESULT_DIR=$(RESULT_DIR) VIEW_DIR=$(RESULT_DIR)/views \
	  THREADS=6 CPUS=$(CPUS) -o $(RESULT_DIR)/7_eco.gds

# Picture of the routed die, drawn as the earlier releases' were
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
IMAGE_LEFS := --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef --lef $(SRAM_LEF) --lef $(PHY_LEF)
image: $(RESULT_DIR)/7_eco.png

$(RESULT_DIR)/7_eco.png: $(RESULT_DIR)/7_eco.odb
	taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(RESULT_DIR)/7_eco.def $@ --width 1200 \
	  --show Metal5 TopMetal1 TopMetal2 $(IMAGE_LEFS)

# Proofs of the take bound and the FCT bounds on the patched copy
include $(FCT_DIR)/formal.mk
