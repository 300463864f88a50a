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
# at the thread count of its own build, with release 1.2's patched copy,
# synthesis and proofs beside it. Then release 1.1's antenna ECO on release
# 1.0's database, and the three sign-offs side by side, each level with its own
# CPUs: release 1.0's with its own checks, release 1.1's and release 1.2's with
# their views, own checks and strict antenna check. Release 1.2's ECO runs on
# release 1.1's database at its own fixed thread count. Every step runs
# whatever the one before it gave.
RELEASE_THREADS ?= 12
RELEASE_CPUS ?= 0-11
ECO_OUT ?= build/signoff/spfi_chip_eco
ECO_CHECK_OUT ?= build/checks_eco
ECO_CPUS ?= 3-5
ECO_JOBS ?= 3
FCT_OUT ?= build/signoff/spfi_chip_eco_fct
FCT_CHECK_OUT ?= build/checks_fct
FCT_CPUS ?= 6-8
FCT_JOBS ?= 3
FIX_OUT ?= build/signoff/spfi_chip_eco_fix
FIX_CHECK_OUT ?= build/checks_fix
FIX_CPUS ?= 9-11
FIX_JOBS ?= 3
.PHONY: eco eco-views fct fct-views fix fix-views signoff release-build fct-sources fix-sources \
  signoff-release signoff-eco signoff-fct signoff-fix

eco:
	$(MAKE) -C eco gds

eco-views:
	$(MAKE) -C eco views

fct:
	$(MAKE) -C eco/fct gds synth

fct-views:
	$(MAKE) -C eco/fct views

fix:
	$(MAKE) -C eco/fix gds synth

fix-views:
	$(MAKE) -C eco/fix views

signoff:
	$(MAKE) -C flow clean
	rm -rf build/eco build/fct build/fix
	$(MAKE) -j3 --output-sync=target release-build fct-sources fix-sources
	$(MAKE) -C eco gds CPUS=6-11 ANTENNA_CPUS=12-14 ANTENNA_THREADS=3
	$(MAKE) -C eco/fct gds synth CPUS=0-3
	$(MAKE) -j4 --output-sync=target signoff-release signoff-eco signoff-fct signoff-fix SIGNOFF_CPUS=0-2 SIGNOFF_JOBS=3

release-build:
	$(MAKE) -C flow eco views VC_COUNT=$(VC_COUNT) THREADS=$(RELEASE_THREADS) CPUS=$(RELEASE_CPUS)

fct-sources:
	$(MAKE) -C eco/fct sources synth formal CPUS=12-13 FORMAL_CPUS=12-13

fix-sources:
	$(MAKE) -C eco/fix sources synth formal CPUS=14 FORMAL_CPUS=14

signoff-release:
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/spfi_chip.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks SIGNOFF_DIR=$(SIGNOFF_OUT) CHECK_CPUS=$(SIGNOFF_CPUS) || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(MAKE) -C eco gds CPUS=$(ECO_CPUS) ANTENNA_CPUS=12 ANTENNA_THREADS=1 || status=1; \
	$(MAKE) antenna-strict CHECK_DB=build/eco/7_eco.odb CHECK_GDS=build/eco/7_eco.gds CHECK_OUT=$(ECO_CHECK_OUT) \
	  ANTENNA_CPUS=12 ANTENNA_THREADS=1 > build/eco/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	taskset -c $(ECO_CPUS) signoff run signoff/spfi_chip_eco.toml -D result=build/eco -j $(ECO_JOBS) --out $(ECO_OUT) || status=1; \
	$(MAKE) -C eco views CPUS=$(ECO_CPUS) VIEW_SIGNOFF_RUN=$(abspath $(ECO_OUT)) || status=1; \
	$(MAKE) own-checks CHECK_DB=build/eco/7_eco.odb CHECK_GDS=build/eco/7_eco.gds SIGNOFF_DIR=$(ECO_OUT) \
	  CHECK_OUT=$(ECO_CHECK_OUT) CHECK_CPUS=$(ECO_CPUS) || status=1; \
	wait $$antenna || status=1; \
	cat build/eco/antenna_strict.log; \
	exit $$status

signoff-fct:
	status=0; \
	$(MAKE) -C eco/fct gds synth CPUS=$(FCT_CPUS) || status=1; \
	$(MAKE) antenna-strict CHECK_DB=build/fct/7_eco.odb CHECK_GDS=build/fct/7_eco.gds CHECK_OUT=$(FCT_CHECK_OUT) \
	  ANTENNA_CPUS=13 ANTENNA_THREADS=1 > build/fct/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	taskset -c $(FCT_CPUS) signoff run signoff/spfi_chip_eco_fct.toml -D result=build/fct -j $(FCT_JOBS) --out $(FCT_OUT) || status=1; \
	$(MAKE) -C eco/fct views CPUS=$(FCT_CPUS) VIEW_SIGNOFF_RUN=$(abspath $(FCT_OUT)) || status=1; \
	$(MAKE) own-checks CHECK_DB=build/fct/7_eco.odb CHECK_GDS=build/fct/7_eco.gds SIGNOFF_DIR=$(FCT_OUT) \
	  CHECK_OUT=$(FCT_CHECK_OUT) CHECK_CPUS=$(FCT_CPUS) CHECK_DESIGN=build/fct/design.json || status=1; \
	wait $$antenna || status=1; \
	cat build/fct/antenna_strict.log; \
	exit $$status

signoff-fix:
	status=0; \
	$(MAKE) -C eco/fix gds synth CPUS=$(FIX_CPUS) || status=1; \
	$(MAKE) antenna-strict CHECK_DB=build/fix/7_eco.odb CHECK_GDS=build/fix/7_eco.gds CHECK_OUT=$(FIX_CHECK_OUT) \
	  ANTENNA_CPUS=14 ANTENNA_THREADS=1 > build/fix/antenna_strict.log 2>&1 & \
	antenna=$$!; \
	taskset -c $(FIX_CPUS) signoff run signoff/spfi_chip_eco_fix.toml -D result=build/fix -j $(FIX_JOBS) --out $(FIX_OUT) || status=1; \
	$(MAKE) -C eco/fix views CPUS=$(FIX_CPUS) VIEW_SIGNOFF_RUN=$(abspath $(FIX_OUT)) || status=1; \
	$(MAKE) own-checks CHECK_DB=build/fix/7_eco.odb CHECK_GDS=build/fix/7_eco.gds SIGNOFF_DIR=$(FIX_OUT) \
	  CHECK_OUT=$(FIX_CHECK_OUT) CHECK_CPUS=$(FIX_CPUS) CHECK_DESIGN=build/fix/design.json || status=1; \
	wait $$antenna || status=1; \
	cat build/fix/antenna_strict.log; \
	exit $$status
