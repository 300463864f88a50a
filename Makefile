VC_COUNT ?= 9
SIGNOFF_OUT ?= build/signoff/spfi_chip
# The sign-off command's cores, pinned like the flow's (flow/Makefile CPUS)
SIGNOFF_CPUS ?= 0-5
SIGNOFF_JOBS ?= 6

# The project's own checks beside sign-off (scripts/checks.mk), run after
# the sign-off command on its output
include scripts/checks.mk

.DEFAULT_GOAL := test
.PHONY: test model formal cases flow place check gds views signoff

test:
	bash scripts/run_tests.sh

model:
	$(MAKE) -C model

formal:
	$(MAKE) -C formal

cases:
	python3 model/gen_cases.py

flow place check gds views:
	$(MAKE) -C flow $@ VC_COUNT=$(VC_COUNT)

# From a clean checkout: release 1.0's flow to GDS, its ECO stage and views,
# at the thread count of its own build, then release 1.1's antenna ECO on that
# database. Release 1.0's sign-off and own checks run on their own CPUs beside
# the ECO, whose strict antenna deck on release 1.0 comes first. The ECO's
# views take the parasitics of its sign-off run. Every step runs whatever the
# one before it gave.
RELEASE_THREADS ?= 12
RELEASE_CPUS ?= 0-11
ECO_OUT ?= build/signoff/spfi_chip_eco
ECO_CHECK_OUT ?= build/checks_eco
ECO_CPUS ?= 6-11
ECO_JOBS ?= 6
.PHONY: eco eco-views signoff signoff-release signoff-eco

eco:
	$(MAKE) -C eco gds

eco-views:
	$(MAKE) -C eco views

signoff:
	$(MAKE) -C flow clean
	rm -rf build/eco
	$(MAKE) -C flow eco views VC_COUNT=$(VC_COUNT) THREADS=$(RELEASE_THREADS) CPUS=$(RELEASE_CPUS)
	$(MAKE) -j2 --output-sync=target signoff-release signoff-eco

signoff-release:
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/spfi_chip.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks SIGNOFF_DIR=$(SIGNOFF_OUT) CHECK_CPUS=$(SIGNOFF_CPUS) || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(MAKE) -C eco gds CPUS=$(ECO_CPUS) ANTENNA_CPUS=12-14 ANTENNA_THREADS=3 || status=1; \
	$(MAKE) antenna-strict CHECK_DB=build/eco/7_eco.odb CHECK_GDS=build/eco/7_eco.gds CHECK_OUT=$(ECO_CHECK_OUT) \
	  ANTENNA_CPUS=12-14 ANTENNA_THREADS=3 > build/eco/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	taskset -c $(ECO_CPUS) signoff run signoff/spfi_chip_eco.toml -D result=build/eco -j $(ECO_JOBS) --out $(ECO_OUT) || status=1; \
	$(MAKE) -C eco views CPUS=$(ECO_CPUS) VIEW_SIGNOFF_RUN=$(abspath $(ECO_OUT)) || status=1; \
	$(MAKE) own-checks CHECK_DB=build/eco/7_eco.odb CHECK_GDS=build/eco/7_eco.gds SIGNOFF_DIR=$(ECO_OUT) \
	  CHECK_OUT=$(ECO_CHECK_OUT) CHECK_CPUS=$(ECO_CPUS) || status=1; \
	wait $$antenna || status=1; \
	cat build/eco/antenna_strict.log; \
	exit $$status
