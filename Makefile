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

# From a clean checkout: the whole flow to GDS, its ECO and the hand-off views, then
# the sign-off command and every project script, each run whatever the one
# before it gave
signoff:
	$(MAKE) -C flow clean
	$(MAKE) -C flow eco views VC_COUNT=$(VC_COUNT)
	status=0; \
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/spfi_chip.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks SIGNOFF_DIR=$(SIGNOFF_OUT) || status=1; \
	exit $$status
