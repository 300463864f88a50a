# Release 1.1: metal-only antenna ECO on release 1.0's routed database

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ECO_DIR)/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# Release 1.0 is rebuilt by the frozen flow at the thread count of its own
# build, since placement and routing repeat only at a fixed count.
VC_COUNT ?= 9
RELEASE_THREADS ?= 12
RELEASE_CPUS ?= 0-11
RELEASE_DIR ?= $(PROJECT_DIR)/build/flow
RESULT_DIR ?= $(PROJECT_DIR)/build/eco
CPUS ?= 6-11
ANTENNA_CPUS ?= 11-14
ANTENNA_THREADS ?= 4
PYTHON_EXE ?= python3

# flow/settings.tcl reads these, for the GDS and the views
PHY_LEF := $(PROJECT_DIR)/views/serdes_phy.lef
PHY_GDS := $(PROJECT_DIR)/build/views/serdes_phy.gds
export VC_COUNT PYTHON_EXE PHY_LEF PHY_GDS
export PHY_LIB_SLOW := $(PROJECT_DIR)/views/serdes_phy_slow.lib
export PHY_LIB_FAST := $(PROJECT_DIR)/views/serdes_phy_fast.lib
export PHY_LIB_TYP := $(PROJECT_DIR)/views/serdes_phy_typ.lib
export SDC_FILE := $(PROJECT_DIR)/constraints/func.sdc
export THREADS := 1

PHY_VIEWS := $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYP) $(PHY_LIB_FAST)
OPENROAD := taskset -c $(CPUS) openroad -no_init -no_splash -exit

.PHONY: all release eco gds views image antenna-release FORCE
.DELETE_ON_ERROR:

all: gds

release:
	$(MAKE) -C $(FLOW_DIR) eco VC_COUNT=$(VC_COUNT) THREADS=$(RELEASE_THREADS) CPUS=$(RELEASE_CPUS)

# A stage reruns when the content of its inputs changes, as in the flow
define stamp
	@mkdir -p $(RESULT_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The strict antenna deck on release 1.0's GDS, whose report names the nets.
# Its markers make the check fail, which is expected here, so the ECO goes on
# from the check's verdict, not from make's status, and stops only on a run
# that the check could not judge.
ANTENNA_RELEASE := $(RESULT_DIR)/antenna_release

$(ANTENNA_RELEASE).inputs: release FORCE
	$(call stamp,$(RELEASE_DIR)/7_eco.gds $(PROJECT_DIR)/scripts/antenna_strict.py)

$(ANTENNA_RELEASE)/antenna_strict.lyrdb: $(ANTENNA_RELEASE).inputs
	-cd $(PROJECT_DIR) && $(MAKE) --no-print-directory antenna-strict CHECK_DB=$(RELEASE_DIR)/7_eco.odb \
	  CHECK_GDS=$(RELEASE_DIR)/7_eco.gds ANTENNA_OUT=$(ANTENNA_RELEASE) ANTENNA_CPUS=$(ANTENNA_CPUS) ANTENNA_THREADS=$(ANTENNA_THREADS) \
	  CHECK_CPUS=$(ANTENNA_CPUS)
	grep -Eq "^antenna_strict: (FAIL: [0-9]+ markers on|PASS, no marker)" $(ANTENNA_RELEASE)/verdict.log || \
	  { echo "eco: the strict antenna check of release 1.0 gave no verdict"; exit 1; }
	test -s $@

antenna-release: $(ANTENNA_RELEASE)/antenna_strict.lyrdb

# The ECO reads release 1.0's database and writes its edited copy here, under
# the release's stage name, so that the views and the own checks take this
# folder as they take the flow's. The netlist is unchanged.
$(RESULT_DIR)/7_eco.inputs: $(ANTENNA_RELEASE)/antenna_strict.lyrdb FORCE
	$(call stamp,$(ECO_DIR)/antenna.py $(ECO_DIR)/antenna_eco.py $(RELEASE_DIR)/7_eco.odb $< $(PHY_VIEWS))

$(RESULT_DIR)/7_eco.odb: $(RESULT_DIR)/7_eco.inputs
	cp $(RELEASE_DIR)/1_synth.v $(RELEASE_DIR)/3_place_scan.rpt $(RELEASE_DIR)/7_eco.v $(RESULT_DIR)/
	cd $(ECO_DIR) && $(OPENROAD) -log $(RESULT_DIR)/7_eco.log -python antenna_eco.py \
	  --db $(RELEASE_DIR)/7_eco.odb --lyrdb $(ANTENNA_RELEASE)/antenna_strict.lyrdb \
	  --out $(RESULT_DIR)/7_eco --report $(RESULT_DIR)/7_eco_antenna.rpt

eco: $(RESULT_DIR)/7_eco.odb

# Fill and stream with the flow's own GDS script, so that the fill of every
# layer follows the same rules as release 1.0's
$(RESULT_DIR)/7_eco.gds.inputs: $(RESULT_DIR)/7_eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill.py $(RESULT_DIR)/7_eco.def $(PHY_GDS))

$(RESULT_DIR)/7_eco.gds: $(RESULT_DIR)/7_eco.gds.inputs
	RESULT_DIR=$(RESULT_DIR) GDS_STEM=7_eco taskset -c $(CPUS) tclsh $(FLOW_DIR)/gds.tcl > $(RESULT_DIR)/7_eco_gds.log 2>&1

gds: $(RESULT_DIR)/7_eco.gds

# The flow's views, on this folder. Its GDS rule would rebuild the whole flow
# here, so make takes the ECO's GDS as it is (-o). The views check the PHY's
# against the hashes in this folder's stamps, which is why the ECO's stamp
# lists them.
views: $(RESULT_DIR)/7_eco.gds
	$(MAKE) -C $(FLOW_DIR) views RESULT_DIR=$(RESULT_DIR) VIEW_DIR=$(RESULT_DIR)/views \
	  THREADS=6 CPUS=$(CPUS) -o $(RESULT_DIR)/7_eco.gds

# Picture of the routed die, drawn as release 1.0's was
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
image: $(RESULT_DIR)/7_eco.png

$(RESULT_DIR)/7_eco.png: $(RESULT_DIR)/7_eco.odb
	taskset -c $(CPUS) $(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(RESULT_DIR)/7_eco.def $@ --width 1200 \
	  --show Metal5 TopMetal1 TopMetal2 --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef --lef $(SRAM_LEF) --lef $(PHY_LEF)
