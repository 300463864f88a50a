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

# FCT take latency of dll_tx (take_bound.sby) and the lane rates that it
# assumes (lane_rate.sby). Kept out of all until every proof here passes.
TAKE_PROOFS := take_any take_clean
TAKE_REFUTED := take_any_short take_clean_short
LANE_PROOFS := lane_tx lane_rx lane_tx_reset lane_rx_reset
LANE_REFUTED := lane_tx_debt3 lane_tx_settle1 lane_tx_settled2

.PHONY: take $(TAKE_PROOFS) $(TAKE_REFUTED) $(LANE_PROOFS) $(LANE_REFUTED)

take: $(LANE_PROOFS) $(LANE_REFUTED) $(TAKE_PROOFS) $(TAKE_REFUTED)

$(TAKE_PROOFS): | $(BUILD)
	timeout 1800 $(SBY) -d $(BUILD)/$@ take_bound.sby $(@:take_%=%) > $(BUILD)/$@.log 2>&1 || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'DONE (PASS' $(BUILD)/$@.log

# Waits of 22 cycles, and of 16 with no NACK, are reached under the lane
# rates, and these tasks must keep failing, with a trace in
# $(BUILD)/NAME/engine_0
$(TAKE_REFUTED): | $(BUILD)
	timeout 1800 $(SBY) -d $(BUILD)/$@ take_bound.sby $(@:take_%=%) > $(BUILD)/$@.log 2>&1; \
	grep -q 'DONE (FAIL' $(BUILD)/$@.log || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'failed assertion' $(BUILD)/$@.log

$(LANE_PROOFS): | $(BUILD)
	timeout 1800 $(SBY) -d $(BUILD)/$@ lane_rate.sby $(@:lane_%=%) > $(BUILD)/$@.log 2>&1 || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'DONE (PASS' $(BUILD)/$@.log

# Each lane_tx figure one step tighter must fail, from the lanes realigning
# with seven words left in the FIFO
$(LANE_REFUTED): | $(BUILD)
	timeout 1800 $(SBY) -d $(BUILD)/$@ lane_rate.sby $(@:lane_%=%) > $(BUILD)/$@.log 2>&1; \
	grep -q 'DONE (FAIL' $(BUILD)/$@.log || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'failed assertion' $(BUILD)/$@.log

# FCT take latency with dll_tx driving the real lane_tx and both clocks
# running (take_lane.sby), each task capped at 40 minutes. Kept out of all
# until the bound is proved. The realign tasks start from the lanes realigning
# with seven words in the FIFO, and waits of 16, 18 and 19 cycles reached there
# must keep failing, with a trace in $(BUILD)/NAME/engine_0.
LANE_TAKE_PROOFS := take_lane_kind24
LANE_TAKE_REFUTED := take_lane_realign16 take_lane_realign18 take_lane_realign19

.PHONY: take_lane $(LANE_TAKE_PROOFS) $(LANE_TAKE_REFUTED)

take_lane: $(LANE_TAKE_REFUTED) $(LANE_TAKE_PROOFS)

$(LANE_TAKE_PROOFS): | $(BUILD)
	timeout 2400 $(SBY) -d $(BUILD)/$@ take_lane.sby $(@:take_lane_%=%) > $(BUILD)/$@.log 2>&1 || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'DONE (PASS' $(BUILD)/$@.log

$(LANE_TAKE_REFUTED): | $(BUILD)
	timeout 2400 $(SBY) -d $(BUILD)/$@ take_lane.sby $(@:take_lane_%=%) > $(BUILD)/$@.log 2>&1; \
	grep -q 'DONE (FAIL' $(BUILD)/$@.log || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'failed assertion' $(BUILD)/$@.log

# The same take bounds of 24 and 32 cycles by ABC's PDR in place of
# k-induction, each capped at 200 minutes (make take_lane_pdr, outside
# take_lane). Neither was decided in that time on one CPU each: a time-out
# fails, as an undecided proof must.
LANE_TAKE_PDR := take_lane_pdr24 take_lane_pdr32

.PHONY: take_lane_pdr $(LANE_TAKE_PDR)

take_lane_pdr: $(LANE_TAKE_PDR)

$(LANE_TAKE_PDR): | $(BUILD)
	timeout 12000 $(SBY) -d $(BUILD)/$@ take_lane.sby $(@:take_lane_%=%) > $(BUILD)/$@.log 2>&1 || { tail -n 20 $(BUILD)/$@.log; exit 1; }
	grep 'DONE (PASS' $(BUILD)/$@.log
