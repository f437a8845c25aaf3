# Unit tests, built with Verilator in build/unit
#
#   make -f flow/tests.mk unit
#   make -f flow/tests.mk unit UNIT_CLUSTERS=12 UNIT_SEED=7
#   make -f flow/tests.mk counter-fault

TESTS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
TESTS_MAKEFILE_DIR := $(dir $(TESTS_MAKEFILE))
REPOSITORY ?= $(abspath $(TESTS_MAKEFILE_DIR)/..)
UNIT_BUILD ?= $(REPOSITORY)/build/unit
UNIT_CLUSTERS ?= 8
UNIT_SEED ?= 1
UNIT_THREADS ?= 4
UNIT_RTL ?= $(REPOSITORY)/rtl/clusterer.sv

CLUSTERER_BENCH := $(REPOSITORY)/tests/clusterer_tb.sv
CLUSTERER_DIR := $(UNIT_BUILD)/clusterer_$(UNIT_CLUSTERS)
CLUSTERER_BINARY := $(CLUSTERER_DIR)/Vclusterer_tb

VERILATOR ?= verilator
UNIT_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j $(UNIT_THREADS) \
	-Wall -Wno-fatal --assert -O2 \
	-CFLAGS -O2

COUNTER_RTL ?= $(REPOSITORY)/rtl/event_counter.sv
COUNTER_BENCH := $(REPOSITORY)/tests/event_counter_tb.sv
COUNTER_DIR := $(UNIT_BUILD)/event_counter
COUNTER_BINARY := $(COUNTER_DIR)/Vevent_counter_tb
COUNTER_RULES := counts_apart step_held

.PHONY: unit unit_build unit_clean counter counter-fault table-write-reset table-write-reset-fault

unit: unit_build
	$(CLUSTERER_BINARY) +seed=$(UNIT_SEED)
	$(MAKE) -f $(TESTS_MAKEFILE) counter

unit_build: $(CLUSTERER_BINARY) $(COUNTER_BINARY)

$(CLUSTERER_BINARY): $(CLUSTERER_BENCH) $(UNIT_RTL)
	mkdir -p $(CLUSTERER_DIR)
	$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module clusterer_tb \
		-GNUM_CLUSTERS=$(UNIT_CLUSTERS) --Mdir $(CLUSTERER_DIR) \
		$(UNIT_RTL) $(CLUSTERER_BENCH) > $(CLUSTERER_DIR)/verilator.log 2>&1 \
		|| (tail -40 $(CLUSTERER_DIR)/verilator.log; exit 1)

unit_clean:
	rm -rf $(UNIT_BUILD)/clusterer_* $(UNIT_BUILD)/event_counter $(UNIT_BUILD)/counter_fault

# Event counter test, then each of the module's rules broken once, which its
# assertion must stop
counter: $(COUNTER_BINARY)
	$(COUNTER_BINARY) +seed=$(UNIT_SEED)
	for rule in $(COUNTER_RULES); do \
	  if $(COUNTER_BINARY) +break=$$rule > $(COUNTER_DIR)/break_$$rule.log 2>&1; then \
	    cat $(COUNTER_DIR)/break_$$rule.log; echo "FAIL assertion $$rule: the run passed"; exit 1; \
	  fi; \
	  if ! grep -q "Assertion failed.*$$rule" $(COUNTER_DIR)/break_$$rule.log; then \
	    cat $(COUNTER_DIR)/break_$$rule.log; echo "FAIL assertion $$rule: no assertion message"; exit 1; \
	  fi; \
	  echo "pass assertion $$rule fires"; \
	done

$(COUNTER_BINARY): $(COUNTER_BENCH) $(COUNTER_RTL)
	mkdir -p $(COUNTER_DIR)
	$(VERILATOR) $(UNIT_VERILATOR_FLAGS) --top-module event_counter_tb --Mdir $(COUNTER_DIR) \
		$(COUNTER_RTL) $(COUNTER_BENCH) > $(COUNTER_DIR)/verilator.log 2>&1 \
		|| (tail -40 $(COUNTER_DIR)/verilator.log; exit 1)

# Planted fault: the bench built on a copy of the counter with the patch applied
# must fail. A patch that does not apply or a copy that does not build fails the
# target, and so does a bench run that ends without a FAIL line.
COUNTER_FAULT_PATCH := $(REPOSITORY)/tests/faults/counter_late_carry.patch
COUNTER_FAULT_DIR := $(UNIT_BUILD)/counter_fault

counter-fault:
	rm -rf $(COUNTER_FAULT_DIR)
	mkdir -p $(COUNTER_FAULT_DIR)/rtl
	cp $(REPOSITORY)/rtl/event_counter.sv $(COUNTER_FAULT_DIR)/rtl/
	patch -p1 -d $(COUNTER_FAULT_DIR) < $(COUNTER_FAULT_PATCH)
	$(MAKE) -f $(TESTS_MAKEFILE) $(COUNTER_FAULT_DIR)/event_counter/Vevent_counter_tb \
		COUNTER_RTL=$(COUNTER_FAULT_DIR)/rtl/event_counter.sv UNIT_BUILD=$(COUNTER_FAULT_DIR)
	if $(COUNTER_FAULT_DIR)/event_counter/Vevent_counter_tb +seed=$(UNIT_SEED) > $(COUNTER_FAULT_DIR)/run.log 2>&1; then \
	  cat $(COUNTER_FAULT_DIR)/run.log; echo "counter-fault: the bench passed on the planted fault"; exit 1; \
	fi
	cat $(COUNTER_FAULT_DIR)/run.log
	grep -q "^FAIL " $(COUNTER_FAULT_DIR)/run.log
	grep -Eq "^[0-9]+ passed, [1-9][0-9]* failed$$" $(COUNTER_FAULT_DIR)/run.log
	@echo "counter-fault: the bench fails on the planted fault"

# No register with an asynchronous reset in the fan-in of the write enable, address, data
# and bit-mask pins of u_cal_e, u_cal_t and u_walk, in Yosys on the RTL of TABLE_WRITE_RTL.
# A Yosys error, a time-out or a log without the verdict line fails the target.
#
#   make -f flow/tests.mk table-write-reset TABLE_WRITE_RTL=/path/to/rtl
TABLE_WRITE_RTL ?= $(REPOSITORY)/rtl
TABLE_WRITE_DIR ?= $(REPOSITORY)/build/table_write_reset
TABLE_WRITE_FILES = $(addprefix $(TABLE_WRITE_RTL)/,$(notdir $(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(REPOSITORY)/design.json'))['files']))")))
TABLE_WRITE_MACROS = $(shell python3 -c \
	"import json; print(' '.join(json.load(open('$(REPOSITORY)/design.json'))['macros']))")

table-write-reset:
	mkdir -p $(TABLE_WRITE_DIR)
	rm -f $(TABLE_WRITE_DIR)/check.log
	TABLE_WRITE_FILES="$(TABLE_WRITE_FILES)" TABLE_WRITE_MACROS="$(TABLE_WRITE_MACROS)" \
		timeout 120 yosys -q -l $(TABLE_WRITE_DIR)/yosys.log -c $(REPOSITORY)/flow/table_write_reset.tcl \
		> $(TABLE_WRITE_DIR)/check.log 2>&1; \
		status=$$?; cat $(TABLE_WRITE_DIR)/check.log; \
		grep -q "^CHECK " $(TABLE_WRITE_DIR)/check.log || tail -20 $(TABLE_WRITE_DIR)/yosys.log; \
		[ $$status = 0 ]
	grep -q "^CHECK PASS (" $(TABLE_WRITE_DIR)/check.log

# Planted fault: the check on a copy of the RTL with calib's write slot cleared
# asynchronously must fail and name that register
TABLE_WRITE_FAULT_PATCH := $(REPOSITORY)/tests/faults/table_write_async_slot.patch
TABLE_WRITE_FAULT_DIR := $(REPOSITORY)/build/table_write_reset_fault

table-write-reset-fault:
	rm -rf $(TABLE_WRITE_FAULT_DIR)
	mkdir -p $(TABLE_WRITE_FAULT_DIR)
	cp -r $(REPOSITORY)/rtl $(TABLE_WRITE_FAULT_DIR)/
	patch -p1 -d $(TABLE_WRITE_FAULT_DIR) < $(TABLE_WRITE_FAULT_PATCH)
	if $(MAKE) -f $(TESTS_MAKEFILE) table-write-reset TABLE_WRITE_RTL=$(TABLE_WRITE_FAULT_DIR)/rtl \
	  TABLE_WRITE_DIR=$(TABLE_WRITE_FAULT_DIR)/check > $(TABLE_WRITE_FAULT_DIR)/run.log 2>&1; then \
	  cat $(TABLE_WRITE_FAULT_DIR)/run.log; echo "table-write-reset-fault: the check passed on the planted fault"; exit 1; \
	fi
	grep -E "^(FAIL|CHECK) " $(TABLE_WRITE_FAULT_DIR)/check/check.log
	grep -q "^FAIL  u_cal_e.A_WEN  *u_core.u_calib.write_slot " $(TABLE_WRITE_FAULT_DIR)/check/check.log
	grep -q "^CHECK FAIL (" $(TABLE_WRITE_FAULT_DIR)/check/check.log
	@echo "table-write-reset-fault: the check fails on the planted fault"
