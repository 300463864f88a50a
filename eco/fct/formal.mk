# Proofs on the patched copy (build/fct/src/formal)
# The take bound of the patched dll_tx at W = 12 (take_owed.sby) and the FCT
# scheduler's bounds at that W (fct_bound.sby, the _w12 tasks), each in its own
# folder under FORMAL_DIR with its log beside it. make -j3 formal runs them side
# by side on the three CPUs.
FORMAL_DIR := $(RESULT_DIR)/formal
FORMAL_CPUS ?= 8-10
FORMAL_TIMEOUT ?= 1800
FORMAL_SBY = cd $(SOURCE_DIR)/formal && RELEASE_RTL=$(PROJECT_DIR)/rtl \
  timeout $(FORMAL_TIMEOUT) taskset -c $(FORMAL_CPUS) sby -f -d $(FORMAL_DIR)/$@

# The lane rates that take_owed.sby assumes are proved by lane_rate.sby on the
# lane modules, which rtl.patch leaves alone (make -C formal lane_tx).
# Run times seen with make -j3 formal on CPUs 8-10, 105 s in all: take_w12
# 8 s, due_w12 13 s, resend_w12 18 s, change_w12 38 s, take_w11 28 s,
# take_release11 6 s, change72_w12 103 s.
FORMAL_PROOFS := take_w12 due_w12 resend_w12 change_w12
FORMAL_REFUTED := take_w11 take_release11 change72_w12

.PHONY: formal $(FORMAL_PROOFS) $(FORMAL_REFUTED)

# Longest first
formal: change72_w12 change_w12 take_w11 resend_w12 due_w12 take_w12 take_release11

$(FORMAL_DIR):
	mkdir -p $@

take_w12 take_w11 take_release11: SBY_JOB = take_owed.sby $(@:take_%=%)
take_w11 take_release11: FAILED = failed assertion take_bound.take_wait
due_w12 resend_w12 change_w12 change72_w12: SBY_JOB = fct_bound.sby $@
change72_w12: FAILED = failed assertion .*g_change.change_bound

# Each proof must end in PASS
$(FORMAL_PROOFS): $(SOURCE_DIR)/applied | $(FORMAL_DIR)
	$(FORMAL_SBY) $(SBY_JOB) > $(FORMAL_DIR)/$@.log 2>&1 || { tail -n 20 $(FORMAL_DIR)/$@.log; exit 1; }
	grep 'DONE (PASS' $(FORMAL_DIR)/$@.log

# Each refutation must fail its bound's own assertion, not an invariant, with a
# trace in $(FORMAL_DIR)/NAME/engine_0. take_w11 reaches a wait of 11 cycles
# on the patched dll_tx, take_release11 a wait of 12 on release 1.1's, and
# change72_w12 a change carried 73 cycles late with takes within 12.
$(FORMAL_REFUTED): $(SOURCE_DIR)/applied | $(FORMAL_DIR)
	$(FORMAL_SBY) $(SBY_JOB) > $(FORMAL_DIR)/$@.log 2>&1; \
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/$@.log || { tail -n 20 $(FORMAL_DIR)/$@.log; exit 1; }
	grep '$(FAILED) ' $(FORMAL_DIR)/$@.log
