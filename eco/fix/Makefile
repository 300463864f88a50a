# Release 1.3: the host-in skid count, the link restart handshake and the scan
# enable's timing, as a functional ECO on release 1.2's routed database

FIX_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FIX_DIR)/../..)
FCT_DIR := $(PROJECT_DIR)/eco/fct
RESULT_DIR ?= $(PROJECT_DIR)/build/fix
SOURCE_DIR := $(RESULT_DIR)/src

.PHONY: all sources synth eco gds views image FORCE
.DELETE_ON_ERROR:

all: gds

# Patched copy
# rtl/, tb/, formal/ and constraints/ stay as release 1.0's. make copies them
# and applies release 1.2's patches and then this release's.
SOURCE_PATCHES := $(wildcard $(FCT_DIR)/*.patch) $(wildcard $(FIX_DIR)/*.patch)

$(SOURCE_DIR)/applied: $(SOURCE_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/* $(PROJECT_DIR)/tb/* $(PROJECT_DIR)/formal/* $(PROJECT_DIR)/constraints/*)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/formal $(PROJECT_DIR)/constraints $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $(SOURCE_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(RESULT_DIR)/design.json: $(SOURCE_DIR)/applied $(PROJECT_DIR)/design.json $(FCT_DIR)/design_json.py
	python3 $(FCT_DIR)/design_json.py $(PROJECT_DIR)/design.json \
	  $(patsubst $(PROJECT_DIR)/%,%,$(SOURCE_DIR)) $@

sources: $(RESULT_DIR)/design.json

# Synthesis of the patched copy by the frozen flow's script, for sign-off's
# equiv and the netlist of the views
FLOW_DIR := $(PROJECT_DIR)/flow
CPUS ?= 0-3
PATCHED_RTL = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESULT_DIR)/design.json"))["files"]))'))

synth: $(RESULT_DIR)/design.json
	$(MAKE) -C $(FLOW_DIR) synth RESULT_DIR=$(RESULT_DIR)/synth RTL_FILES="$(PATCHED_RTL)" CPUS=$(CPUS)
	cmp -s $(RESULT_DIR)/synth/1_synth.v $(RESULT_DIR)/1_synth.v || cp $(RESULT_DIR)/synth/1_synth.v $(RESULT_DIR)/1_synth.v

# ECO on release 1.2's routed database
# Release 1.2's folder is made by make -C eco/fct gds. Placement and routing
# repeat only at a fixed thread count.
RELEASE_DIR ?= $(PROJECT_DIR)/build/fct
THREADS := 4
PYTHON_EXE ?= python3
PHY_LEF := $(PROJECT_DIR)/views/serdes_phy.lef
PHY_GDS := $(PROJECT_DIR)/build/views/serdes_phy.gds
export VC_COUNT := 9
export FLOW_DIR PYTHON_EXE PHY_LEF PHY_GDS THREADS
export PHY_LIB_SLOW := $(PROJECT_DIR)/views/serdes_phy_slow.lib
export PHY_LIB_FAST := $(PROJECT_DIR)/views/serdes_phy_fast.lib
export PHY_LIB_TYP := $(PROJECT_DIR)/views/serdes_phy_typ.lib
export SDC_FILE := $(SOURCE_DIR)/constraints/func.sdc
PHY_VIEWS := $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYP) $(PHY_LIB_FAST)

# Delay cells ahead of the scan enable's tree (fix_eco.tcl, Scan enable). Two
# dlygate4sd3 cells add about 1.2 ns at the slow corner to the 0.16 ns that
# the nearest flops missed, and take about as much from 6.1 ns of setup slack.
SCAN_ENABLE_DELAYS := 2

define stamp
	@mkdir -p $(RESULT_DIR)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Timing of scan_en on release 1.2, from sign-off's extraction of its database
START_EXTRACTION := $(RESULT_DIR)/start_extraction
$(RESULT_DIR)/start_scan_enable.inputs: $(SOURCE_DIR)/applied FORCE
	$(call stamp,$(RELEASE_DIR)/7_eco.odb $(FIX_DIR)/scan_enable_timing.tcl $(SOURCE_DIR)/constraints/capture.sdc)

$(RESULT_DIR)/start_scan_enable.rpt: $(RESULT_DIR)/start_scan_enable.inputs
	cd $(PROJECT_DIR) && taskset -c $(CPUS) signoff run signoff/spfi_chip_eco_fct.toml -D result=$(RELEASE_DIR) \
	  -j $(THREADS) --only parasitics --out $(START_EXTRACTION) > $(START_EXTRACTION).log
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  CHECK_DB=$(RELEASE_DIR)/7_eco.odb SPEF_FILE=$(START_EXTRACTION)/parasitics/$${corner#*:}.spef \
	  SDC_FILE=$(SOURCE_DIR)/constraints/capture.sdc CORNER=$${corner%:*} REPORT=$(RESULT_DIR)/start_scan_enable_$${corner%:*}.rpt \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(RESULT_DIR)/start_scan_enable_$${corner%:*}.log $(FIX_DIR)/scan_enable_timing.tcl || exit 1; \
	done
	cat $(RESULT_DIR)/start_scan_enable_slow.rpt $(RESULT_DIR)/start_scan_enable_typ.rpt $(RESULT_DIR)/start_scan_enable_fast.rpt > $@

start-timing: $(RESULT_DIR)/start_scan_enable.rpt

$(RESULT_DIR)/7_eco.inputs: FORCE
	$(call stamp,$(FIX_DIR)/fix_eco.tcl $(FIX_DIR)/fix_host.tcl $(FIX_DIR)/fix_link.tcl $(FIX_DIR)/fix_scan.tcl \
	  $(FCT_DIR)/fct_route.py $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl \
	  $(RELEASE_DIR)/7_eco.odb $(RELEASE_DIR)/3_place_scan.rpt $(SDC_FILE) $(PHY_VIEWS),SCAN_ENABLE_DELAYS=$(SCAN_ENABLE_DELAYS))

# The three changes (host band, link layer, scan enable) lie far apart, and
# release 1.2's router holds every wire in the box around the nets it routes,
# so each is made and routed in a pass of its own, each on the last one's
# database. In a pass, a try that ends with status 3 found held wires too
# close to a new route and added their nets to the free list, and the next try
# routes from the pass's placed database again with those nets left free.
REGIONS := host link scan

$(RESULT_DIR)/7_eco.odb: $(RESULT_DIR)/7_eco.inputs
	input=$(RELEASE_DIR)/7_eco.odb; \
	for region in $(REGIONS); do \
	  stem=$(RESULT_DIR)/7_eco_$$region; \
	  (cd $(FIX_DIR) && RESULT_DIR=$(RESULT_DIR) START_DB=$$input START_SCAN_REPORT=$(RELEASE_DIR)/3_place_scan.rpt \
	    ECO_OUT=$$stem ECO_REGION=$$region SCAN_ENABLE_DELAYS=$(SCAN_ENABLE_DELAYS) \
	    taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) -log $$stem.log fix_eco.tcl) || exit 1; \
	  rm -f $${stem}_free.txt $${stem}_route_*.log; \
	  touch $${stem}_free.txt; \
	  for try in 1 2 3; do \
	    (cd $(FCT_DIR) && RESULT_DIR=$(RESULT_DIR) taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	      -python fct_route.py --db $${stem}_placed.odb --nets $${stem}_nets.txt --cells $${stem}_cells.txt \
	      --free $${stem}_free.txt --out $$stem > $${stem}_route_$$try.log 2>&1); \
	    status=$$?; \
	    cp $${stem}_route_$$try.log $${stem}_route.log; \
	    [ $$status -eq 3 ] || break; \
	  done; \
	  [ $$status -eq 0 ] || { echo "eco/fix: routing of $$region failed after try $$try ($${stem}_route.log)"; exit 1; }; \
	  grep -q "^ECO: antenna violations after routing: 0$$" $${stem}_route.log || \
	    { echo "eco/fix: the $$region nets break the antenna rules"; exit 1; }; \
	  test -f $${stem}_drc.rpt && ! grep -q "violation type" $${stem}_drc.rpt || \
	    { echo "eco/fix: the detailed router left violations in $$region ($${stem}_drc.rpt)"; exit 1; }; \
	  input=$$stem.odb; \
	done
	cp $(RESULT_DIR)/7_eco_scan.odb $(RESULT_DIR)/7_eco.odb
	cp $(RESULT_DIR)/7_eco_scan.def $(RESULT_DIR)/7_eco.def
	cp $(RESULT_DIR)/7_eco_scan.v $(RESULT_DIR)/7_eco.v

eco: $(RESULT_DIR)/7_eco.odb

# Fill and stream with the flow's own GDS script, as release 1.2
$(RESULT_DIR)/7_eco.gds.inputs: $(RESULT_DIR)/7_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill.py $(RESULT_DIR)/7_eco.def $(PHY_GDS))

$(RESULT_DIR)/7_eco.gds: $(RESULT_DIR)/7_eco.gds.inputs
	RESULT_DIR=$(RESULT_DIR) GDS_STEM=7_eco taskset -c $(CPUS) tclsh $(FLOW_DIR)/gds.tcl > $(RESULT_DIR)/7_eco_gds.log 2>&1

gds: $(RESULT_DIR)/7_eco.gds

# The flow's views on this folder, with this release's constraints and the
# ECO's GDS as it is (-o)
views: $(RESULT_DIR)/7_eco.gds
	$(MAKE) -C $(FLOW_DIR) views RESULT_DIR=$(RESULT_DIR) VIEW_DIR=$(RESULT_DIR)/views \
	  CONSTRAINT_DIR=$(SOURCE_DIR)/constraints THREADS=6 CPUS=$(CPUS) -o $(RESULT_DIR)/7_eco.gds

# Picture of the routed die, drawn as the earlier releases' were
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
IMAGE_LEFS := --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef --lef $(SRAM_LEF) --lef $(PHY_LEF)
image: $(RESULT_DIR)/7_eco.png

$(RESULT_DIR)/7_eco.png: $(RESULT_DIR)/7_eco.odb
	taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(RESULT_DIR)/7_eco.def $@ --width 1200 \
	  --show Metal5 TopMetal1 TopMetal2 $(IMAGE_LEFS)

# Release 1.2's proofs of the take bound and the FCT bounds, on this copy
include $(FCT_DIR)/formal.mk
