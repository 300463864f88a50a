# Bounds of the FCT scheduler (dll_fct), proved with SymbiYosys outside CI
BUILD ?= ../build/formal
CPU ?= 0
PROBE_CPUS ?= 0-2
PROOFS := due resend change
SBY := taskset -c $(CPU) sby -f

.PHONY: all clean probe $(PROOFS) change72

all: $(PROOFS) change72

$(BUILD):
	mkdir -p $@

# Each proof must end in PASS within an hour
$(PROOFS): | $(BUILD)
	timeout 3600 $(SBY) -d $(BUILD)/$@ fct_bound.sby $@ > $(BUILD)/$@.log 2>&1 || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'DONE (PASS' $(BUILD)/$@.log

# The bound of 72 cycles that the specification once gave must fail, with a
# counterexample trace in $(BUILD)/change72/engine_0
change72: | $(BUILD)
	timeout 1800 $(SBY) -d $(BUILD)/$@ fct_bound.sby $@ > $(BUILD)/$@.log 2>&1; \
	grep -q 'DONE (FAIL' $(BUILD)/$@.log || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'failed assertion' $(BUILD)/$@.log

# Longest FCT take over the bench runs, for the proofs' take latency (about
# 8 minutes on three CPUs)
probe:
	BUILD=$(abspath $(BUILD)) CPUS=$(PROBE_CPUS) ./fct_take_probe.sh

clean:
	rm -rf $(BUILD)
