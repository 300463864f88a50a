# Release 1.2: the FCT take bound in dll_tx, as a functional ECO on release
# 1.1's routed database

FCT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FCT_DIR)/../..)
RESULT_DIR ?= $(PROJECT_DIR)/build/fct
SOURCE_DIR := $(RESULT_DIR)/src

.PHONY: all sources FORCE
.DELETE_ON_ERROR:

all: sources

# Patched copy
# rtl/, tb/ and formal/ stay as release 1.0's, and make patches a copy of
# each. The design file names the copy, relative to the project's root.
SOURCE_PATCHES := $(wildcard $(FCT_DIR)/*.patch)

$(SOURCE_DIR)/applied: $(SOURCE_PATCHES) $(wildcard $(PROJECT_DIR)/rtl/* $(PROJECT_DIR)/tb/* $(PROJECT_DIR)/formal/*)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(PROJECT_DIR)/formal $(SOURCE_DIR)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -s -p1 -d $(SOURCE_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(RESULT_DIR)/design.json: $(SOURCE_DIR)/applied $(PROJECT_DIR)/design.json $(FCT_DIR)/design_json.py
	python3 $(FCT_DIR)/design_json.py $(PROJECT_DIR)/design.json \
	  $(patsubst $(PROJECT_DIR)/%,%,$(SOURCE_DIR)) $@

sources: $(RESULT_DIR)/design.json

# Proofs of the take bound and the FCT bounds on the patched copy
include $(FCT_DIR)/formal.mk
