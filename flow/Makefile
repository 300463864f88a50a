# Physical flow of spfi_chip, RTL to GDS

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

VC_COUNT ?= 9
RESULT_DIR ?= $(PROJECT_DIR)/build/flow
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
PHY_LEF ?= $(PROJECT_DIR)/views/serdes_phy.lef
PHY_LIB_SLOW ?= $(PROJECT_DIR)/views/serdes_phy_slow.lib
PHY_LIB_FAST ?= $(PROJECT_DIR)/views/serdes_phy_fast.lib
PHY_LIB_TYP ?= $(PROJECT_DIR)/views/serdes_phy_typ.lib
PHY_GDS ?= $(PROJECT_DIR)/build/views/serdes_phy.gds
SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# OpenROAD runs on a fixed thread count, pinned to as many CPUs, so that
# placement repeats exactly from run to run.
THREADS ?= 6
CPUS ?= 0-5
PYTHON_EXE ?= python3
export VC_COUNT RESULT_DIR RTL_FILES PHY_LEF PHY_LIB_SLOW PHY_LIB_FAST PHY_LIB_TYP PHY_GDS SDC_FILE THREADS PYTHON_EXE

YOSYS := taskset -c $(CPUS) yosys -q
OPENROAD := taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS)

PHY_VIEWS := $(PHY_LEF) $(PHY_LIB_SLOW)
PHY_CORNER_VIEWS := $(PHY_VIEWS) $(PHY_LIB_FAST)
STAGE_TCL := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/host_band.tcl

.PHONY: all flow synth floorplan scan pdn place cts grt route final gds eco views check clean FORCE
.DELETE_ON_ERROR:

all: place
flow: gds

synth: $(RESULT_DIR)/1_synth.v
floorplan: $(RESULT_DIR)/2_1_floorplan.odb
scan: $(RESULT_DIR)/2_2_scan.odb
pdn: $(RESULT_DIR)/2_3_pdn.odb
place: $(RESULT_DIR)/3_place.odb
cts: $(RESULT_DIR)/4_cts.odb
grt: $(RESULT_DIR)/5_1_grt.odb
route: $(RESULT_DIR)/5_2_route.odb
final: $(RESULT_DIR)/6_final.odb
gds: $(RESULT_DIR)/6_final.gds
eco: $(RESULT_DIR)/7_eco.gds

# Each stage depends on a stamp that holds the sha256 of its inputs. The
# stamp is rewritten only when a hash changes, so a stage reruns when the
# content of its inputs changes, never for a newer date alone.
define stamp
	@mkdir -p $(RESULT_DIR)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(RESULT_DIR)/1_synth.inputs: FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/synth.tcl $(RTL_FILES) $(PROJECT_DIR)/views/serdes_phy_stub.v $(PHY_VIEWS),VC_COUNT=$(VC_COUNT))

$(RESULT_DIR)/1_synth.v: $(RESULT_DIR)/1_synth.inputs
	$(YOSYS) -l $(RESULT_DIR)/1_synth.log -c $(FLOW_DIR)/synth.tcl

$(RESULT_DIR)/2_1_floorplan.inputs: $(RESULT_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/floorplan.tcl $< $(PHY_VIEWS))

$(RESULT_DIR)/2_1_floorplan.odb: $(RESULT_DIR)/2_1_floorplan.inputs
	$(OPENROAD) -log $(RESULT_DIR)/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(RESULT_DIR)/2_2_scan.inputs: $(RESULT_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/scan.tcl $<)

$(RESULT_DIR)/2_2_scan.odb: $(RESULT_DIR)/2_2_scan.inputs
	$(OPENROAD) -log $(RESULT_DIR)/2_2_scan.log $(FLOW_DIR)/scan.tcl

$(RESULT_DIR)/2_3_pdn.inputs: $(RESULT_DIR)/2_2_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/pdn.tcl $<)

$(RESULT_DIR)/2_3_pdn.odb: $(RESULT_DIR)/2_3_pdn.inputs
	$(OPENROAD) -log $(RESULT_DIR)/2_3_pdn.log $(FLOW_DIR)/pdn.tcl

$(RESULT_DIR)/3_place.inputs: $(RESULT_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/host_band.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/layout_image.py $< $(SDC_FILE))

$(RESULT_DIR)/3_place.odb: $(RESULT_DIR)/3_place.inputs
	$(OPENROAD) -log $(RESULT_DIR)/3_place.log $(FLOW_DIR)/place.tcl

$(RESULT_DIR)/4_cts.inputs: $(RESULT_DIR)/3_place.odb FORCE
	$(call stamp,$(STAGE_TCL) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_trees.tcl $(FLOW_DIR)/test_hold.tcl $< $(SDC_FILE) $(PROJECT_DIR)/constraints/capture.sdc $(PHY_CORNER_VIEWS))

$(RESULT_DIR)/4_cts.odb: $(RESULT_DIR)/4_cts.inputs
	$(OPENROAD) -log $(RESULT_DIR)/4_cts.log $(FLOW_DIR)/cts.tcl
	$(OPENROAD) -log $(RESULT_DIR)/4_cts_test_hold.log $(FLOW_DIR)/test_hold.tcl

$(RESULT_DIR)/5_1_grt.inputs: $(RESULT_DIR)/4_cts.odb FORCE
	$(call stamp,$(STAGE_TCL) $(FLOW_DIR)/grt.tcl $< $(SDC_FILE) $(PHY_CORNER_VIEWS))

$(RESULT_DIR)/5_1_grt.odb: $(RESULT_DIR)/5_1_grt.inputs
	$(OPENROAD) -log $(RESULT_DIR)/5_1_grt.log $(FLOW_DIR)/grt.tcl

$(RESULT_DIR)/5_2_route.inputs: $(RESULT_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(STAGE_TCL) $(FLOW_DIR)/route.tcl $< $(SDC_FILE) $(PHY_CORNER_VIEWS))

$(RESULT_DIR)/5_2_route.odb: $(RESULT_DIR)/5_2_route.inputs
	$(OPENROAD) -log $(RESULT_DIR)/5_2_route.log $(FLOW_DIR)/route.tcl

$(RESULT_DIR)/6_final.inputs: $(RESULT_DIR)/5_2_route.odb FORCE
	$(call stamp,$(STAGE_TCL) $(FLOW_DIR)/final.tcl $< $(SDC_FILE) $(PHY_CORNER_VIEWS))

$(RESULT_DIR)/6_final.odb: $(RESULT_DIR)/6_final.inputs
	$(OPENROAD) -log $(RESULT_DIR)/6_final.log $(FLOW_DIR)/final.tcl

$(RESULT_DIR)/7_eco.inputs: $(RESULT_DIR)/6_final.odb FORCE
	$(call stamp,$(STAGE_TCL) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_trees.tcl $< $(SDC_FILE) $(PROJECT_DIR)/constraints/capture.sdc $(PHY_CORNER_VIEWS) $(PHY_LIB_TYP))

# The ECO repairs on sign-off's own extraction, which the parasitics check
# writes, in two rounds: the first on the final database, the second on the
# first round's routed result. Each round runs eco.tcl twice, for the
# functional mode and then for the test modes with placement and routing.
ECO_EXTRACT := cd $(PROJECT_DIR) && taskset -c $(CPUS) signoff run signoff/spfi_chip.toml \
  -D result=$(RESULT_DIR) -j $(THREADS) --only parasitics

define eco_round
	$(ECO_EXTRACT) -D stage=$(2) --out $(RESULT_DIR)/7_eco_$(1)_extraction > $(RESULT_DIR)/7_eco_$(1)_extraction.log
	ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=func $(OPENROAD) -log $(RESULT_DIR)/7_eco_$(1)_func.log $(FLOW_DIR)/eco.tcl
	ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEP=test $(OPENROAD) -log $(RESULT_DIR)/7_eco_$(1)_test.log $(FLOW_DIR)/eco.tcl
endef

$(RESULT_DIR)/7_eco.odb: $(RESULT_DIR)/7_eco.inputs
	$(call eco_round,1,6_final,7_eco_1)
	$(call eco_round,2,7_eco_1,7_eco)

$(PHY_GDS): $(PHY_LEF) $(PROJECT_DIR)/scripts/gen_phy_abstract.py
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/gen_phy_abstract.py --lef $(PHY_LEF) --out $@

$(RESULT_DIR)/6_final.gds.inputs: $(RESULT_DIR)/6_final.odb $(PHY_GDS) FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill.py $(RESULT_DIR)/6_final.def $(PHY_GDS))

$(RESULT_DIR)/6_final.gds: $(RESULT_DIR)/6_final.gds.inputs
	taskset -c $(CPUS) tclsh $(FLOW_DIR)/gds.tcl > $(RESULT_DIR)/6_final_gds.log 2>&1

# GDS of the ECO's database
$(RESULT_DIR)/7_eco.gds.inputs: $(RESULT_DIR)/7_eco.odb $(PHY_GDS) FORCE
	$(call stamp,$(FLOW_DIR)/settings.tcl $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/fill.py $(RESULT_DIR)/7_eco.def $(PHY_GDS))

$(RESULT_DIR)/7_eco.gds: $(RESULT_DIR)/7_eco.gds.inputs
	GDS_STEM=7_eco taskset -c $(CPUS) tclsh $(FLOW_DIR)/gds.tcl > $(RESULT_DIR)/7_eco_gds.log 2>&1

# Hand-off views of the ECO stage's database. The ECO rounds extract their
# inputs (6_final, 7_eco_1) and never 7_eco itself, so the views run sign-off's
# extraction once more on it. VIEW_SIGNOFF_RUN may name the folder of a whole
# sign-off run of the same database instead, and its parasitics are then taken
# as they are. Either way sign-off's copy of the database must equal 7_eco.odb.
# The views share build/views with the PHY's abstract, which the flow builds
# there and the views hand over as it is, so only the other views are removed
# before a run.
VIEW_DIR ?= $(PROJECT_DIR)/build/views
CONSTRAINT_DIR ?= $(PROJECT_DIR)/constraints
VIEW_SIGNOFF_RUN ?=
VIEW_EXTRACTION := $(or $(VIEW_SIGNOFF_RUN),$(RESULT_DIR)/7_eco_views_extraction)
HANDOFF_VIEWS := spfi_chip.gds spfi_chip.lef spfi_chip.v \
  spfi_chip_slow.lib spfi_chip_typ.lib spfi_chip_fast.lib \
  spfi_chip_slow.spef spfi_chip_typ.spef spfi_chip_fast.spef \
  func.sdc shift.sdc capture.sdc \
  serdes_phy.lef serdes_phy_slow.lib serdes_phy_typ.lib serdes_phy_fast.lib serdes_phy.gds \
  spfi_chip_pads.csv spfi_chip_interface_slow.rpt spfi_chip_interface_fast.rpt spfi_chip_interface.rst

views: $(RESULT_DIR)/7_eco.gds
	mkdir -p $(VIEW_DIR)
	rm -f $(addprefix $(VIEW_DIR)/,$(filter-out $(notdir $(PHY_GDS)),$(HANDOFF_VIEWS)))
ifeq ($(VIEW_SIGNOFF_RUN),)
	$(ECO_EXTRACT) -D stage=7_eco --out $(VIEW_EXTRACTION) > $(VIEW_EXTRACTION).log
endif
	cmp $(VIEW_EXTRACTION)/layout/final.odb $(RESULT_DIR)/7_eco.odb

# PHY views: those whose hashes the ECO stage and its GDS recorded
	for pair in $(PHY_LEF):7_eco.inputs $(PHY_LIB_SLOW):7_eco.inputs $(PHY_LIB_TYP):7_eco.inputs \
	  $(PHY_LIB_FAST):7_eco.inputs $(PHY_GDS):7_eco.gds.inputs; do \
	  view=$${pair%:*}; stamp=$(RESULT_DIR)/$${pair##*:}; \
	  hash=$$(sha256sum < $$view) && grep -q "^$${hash%% *} " $$stamp || \
	    { echo "views: $$view is not the view that $$stamp records"; exit 1; }; \
	done
	cp $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYP) $(PHY_LIB_FAST) $(VIEW_DIR)/
	test $(abspath $(PHY_GDS)) -ef $(VIEW_DIR)/serdes_phy.gds || cp $(PHY_GDS) $(VIEW_DIR)/

	cp $(RESULT_DIR)/7_eco.gds $(VIEW_DIR)/spfi_chip.gds
	cp $(RESULT_DIR)/7_eco.v $(VIEW_DIR)/spfi_chip.v
	cp $(VIEW_EXTRACTION)/parasitics/slow_1p08V_125C.spef $(VIEW_DIR)/spfi_chip_slow.spef
	cp $(VIEW_EXTRACTION)/parasitics/typ_1p20V_25C.spef $(VIEW_DIR)/spfi_chip_typ.spef
	cp $(VIEW_EXTRACTION)/parasitics/fast_1p32V_m40C.spef $(VIEW_DIR)/spfi_chip_fast.spef
	cp $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc $(CONSTRAINT_DIR)/capture.sdc $(VIEW_DIR)/
	for corner in slow typ fast; do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner $(OPENROAD) -log $(RESULT_DIR)/views_$$corner.log \
	    $(FLOW_DIR)/views.tcl || exit 1; \
	done

# Interface timing. A path that misses is the own check interface-timing's to
# judge, so only a report that is missing, cut short or holds a pin without a
# path stops the views here.
	for corner in slow fast; do \
	  CHECK_DB=$(RESULT_DIR)/7_eco.odb CORNER=$$corner SPEF_FILE=$(VIEW_DIR)/spfi_chip_$$corner.spef \
	  REPORT=$(VIEW_DIR)/spfi_chip_interface_$$corner.rpt $(OPENROAD) -log $(RESULT_DIR)/views_interface_$$corner.log \
	    $(PROJECT_DIR)/scripts/interface_timing.tcl || echo "views: interface timing at $$corner has misses"; \
	done
	python3 $(PROJECT_DIR)/scripts/interface_excerpt.py $(VIEW_DIR)/spfi_chip_interface_slow.rpt \
	  $(VIEW_DIR)/spfi_chip_interface_fast.rpt --out $(VIEW_DIR)/spfi_chip_interface.rst

	$(OPENROAD) -log $(RESULT_DIR)/views_pad_list.log -python $(PROJECT_DIR)/scripts/pad_list.py \
	  $(RESULT_DIR)/7_eco.odb --csv $(VIEW_DIR)/spfi_chip_pads.csv

	for view in $(HANDOFF_VIEWS); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $(VIEW_DIR)/$$view was not written"; exit 1; }; \
	done
	ls -l $(VIEW_DIR)

check: $(RESULT_DIR)/3_place.odb
	$(OPENROAD) -log $(RESULT_DIR)/check_floorplan.log $(PROJECT_DIR)/scripts/check_floorplan.tcl

clean:
	rm -rf $(RESULT_DIR)
