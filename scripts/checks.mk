# The project's own checks beside sign-off, on the final database and a whole sign-off run

# Recipes read PIPESTATUS
SHELL := /bin/bash

CHECK_DB ?= build/flow/7_eco.odb
CHECK_GDS ?= build/flow/7_eco.gds
SCAN_REPORT ?= $(dir $(CHECK_DB))3_place_scan.rpt
SIGNOFF_DIR ?= build/signoff/spfi_chip
SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
CHECK_OUT ?= build/checks
# The design file whose RTL and bench the simulations take
CHECK_DESIGN ?= design.json
# The workload's window as the gate-level simulation dumps it, for power and IR
ACTIVITY ?= $(CHECK_OUT)/gate_sim/workload.vcd
# The PHY's digital power on VDD, the estimate of the integration notes
PHY_POWER_MW ?= 25
CHECK_CPUS ?= 0-5
PYTHON_EXE ?= python3
# The stricter antenna deck takes over half an hour, so it has CPUs and a folder of its own
ANTENNA_THREADS ?= 4
ANTENNA_CPUS ?= 11-14
ANTENNA_OUT ?= $(CHECK_OUT)/antenna_strict

# flow/settings.tcl reads these
CHECK_ENV := RESULT_DIR=$(abspath $(dir $(CHECK_DB))) THREADS=1 VC_COUNT=$(or $(VC_COUNT),8) \
  PHY_LEF=$(abspath views/serdes_phy.lef) PHY_LIB_SLOW=$(abspath views/serdes_phy_slow.lib) \
  PHY_LIB_FAST=$(abspath views/serdes_phy_fast.lib) PHY_LIB_TYP=$(abspath views/serdes_phy_typ.lib) \
  PHY_GDS=$(abspath build/views/serdes_phy.gds) \
  SDC_FILE=$(abspath constraints/func.sdc)
CHECK_RUN := taskset -c $(CHECK_CPUS)
CHECK_OPENROAD := $(CHECK_RUN) openroad -no_init -no_splash -exit
ANTENNA_RUN := taskset -c $(ANTENNA_CPUS)

OWN_CHECKS := scan-shift reset-x gate-sim power-estimate utilization keepout phy-ir floorplan-final interface-timing

.PHONY: own-checks $(OWN_CHECKS) antenna-strict

# Every check runs even when one before it fails, and the target then fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

scan-shift:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) python3 scripts/scan_shift.py --db $(CHECK_DB) --scan-report $(SCAN_REPORT) \
	  --out $(CHECK_OUT)/scan_shift 2>&1 | tee $(CHECK_OUT)/scan_shift.log; exit $${PIPESTATUS[0]}

# Every run of the bench on the final netlist, four start states each, and
# one more of the workload that writes its activity
gate-sim:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) python3 scripts/gate_sim.py --db $(CHECK_DB) --design $(CHECK_DESIGN) --out $(CHECK_OUT)/gate_sim --activity $(ACTIVITY) 2>&1 | \
	  tee $(CHECK_OUT)/gate_sim.log; exit $${PIPESTATUS[0]}

# Needs the activity of gate-sim on the same database
power-estimate:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_ENV) $(CHECK_RUN) python3 scripts/power_estimate.py --db $(CHECK_DB) --spef $(SPEF_DIR)/typ_1p20V_25C.spef \
	  --activity $(ACTIVITY) --out $(CHECK_OUT)/power --phy-power-mw $(PHY_POWER_MW) 2>&1 | \
	  tee $(CHECK_OUT)/power_estimate.log; exit $${PIPESTATUS[0]}

reset-x:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_RUN) python3 scripts/reset_x.py --design $(CHECK_DESIGN) --out $(CHECK_OUT)/reset_x 2>&1 | tee $(CHECK_OUT)/reset_x.log; \
	  exit $${PIPESTATUS[0]}

utilization:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_OPENROAD) -python scripts/check_utilization.py $(CHECK_DB) $(SIGNOFF_DIR)/report.json 2>&1 | \
	  tee $(CHECK_OUT)/utilization.log; exit $${PIPESTATUS[0]}

keepout:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_keepout.tcl 2>&1 | \
	  tee $(CHECK_OUT)/keepout.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(CHECK_RUN) $(PYTHON_EXE) scripts/check_keepout_gds.py --gds $(CHECK_GDS) 2>&1 | \
	  tee -a $(CHECK_OUT)/keepout.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

phy-ir:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) SPEF_TYP=$(SPEF_DIR)/typ_1p20V_25C.spef ACTIVITY=$(ACTIVITY) \
	  IR_OUT=$(CHECK_OUT)/phy_ir PHY_POWER_MW=$(PHY_POWER_MW) $(CHECK_OPENROAD) scripts/phy_ir.tcl 2>&1 | \
	  tee $(CHECK_OUT)/phy_ir.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	python3 scripts/check_phy_ir.py --ir $(CHECK_OUT)/phy_ir --activity $(ACTIVITY) --db $(CHECK_DB) 2>&1 | \
	  tee -a $(CHECK_OUT)/phy_ir.log; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

floorplan-final:
	@mkdir -p $(CHECK_OUT)
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(CHECK_OUT)/floorplan_final.log; exit $${PIPESTATUS[0]}

# One OpenSTA session for each corner, with that corner's SPEF
interface-timing:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  CHECK_DB=$(CHECK_DB) CORNER=$${corner%%:*} SPEF_FILE=$(SPEF_DIR)/$${corner#*:}.spef \
	  REPORT=$(CHECK_OUT)/interface_timing_$${corner%%:*}.rpt $(CHECK_OPENROAD) scripts/interface_timing.tcl 2>&1 | \
	    tee $(CHECK_OUT)/interface_timing_$${corner%%:*}.log | grep '^interface_timing'; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# The kit's antenna deck with the sign-off notes' edits, so that a diode or
# driver counts only where the layers up to the one judged join it. A kit
# whose deck no longer takes the edits would quietly run the stock rules, so
# the copy must differ from it in exactly four lines.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/antenna_strict.lyrdb $(ANTENNA_OUT)/antenna_strict.log $(ANTENNA_OUT)/verdict.log
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc >$(ANTENNA_OUT)/antenna_strict.drc
	@[ "$$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_OUT)/antenna_strict.drc | grep -c '^>')" -eq 4 ] || \
	  { echo "antenna_strict: FAIL: the edits do not change exactly four lines of $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	start=$$(date +%s); \
	$(ANTENNA_RUN) klayout -b -r $(ANTENNA_OUT)/antenna_strict.drc -rd input=$(abspath $(CHECK_GDS)) -rd topcell=spfi_chip \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna_strict.lyrdb -rd threads=$(ANTENNA_THREADS) \
	  >$(ANTENNA_OUT)/antenna_strict.log 2>&1; \
	status=$$?; \
	echo "klayout ended with status $$status after $$(( $$(date +%s) - start )) s" >>$(ANTENNA_OUT)/antenna_strict.log
	$(CHECK_OPENROAD) -python scripts/antenna_strict.py --report $(ANTENNA_OUT)/antenna_strict.lyrdb \
	  --log $(ANTENNA_OUT)/antenna_strict.log --db $(CHECK_DB) 2>&1 | tee $(ANTENNA_OUT)/verdict.log; \
	  exit $${PIPESTATUS[0]}
