# Hand-off files of a flow run

RUN ?= base
THREADS ?= 4

HANDOFF_WORK = build/flow/$(RUN)
HANDOFF_RESULTS = $(HANDOFF_WORK)/results/ihp-sg13g2/seb/base
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(THREADS)

.PHONY: pad-list pad-list-fault

# The main makefile's STAGE default is the placed database, so these targets set their
# own. A STAGE on the command line still wins.
pad-list pad-list-fault: STAGE = 6_final

# Pad list by edge, checked against the planned ring
pad-list:
	PAD_LIST_ODB=$(HANDOFF_RESULTS)/$(STAGE).odb PAD_LIST_OUT=$(HANDOFF_WORK)/pad_list.rst \
	  $(HANDOFF_OPENROAD) flow/pad_list.tcl > $(HANDOFF_WORK)/pad_list.log 2>&1 \
	  || { tail -n 25 $(HANDOFF_WORK)/pad_list.log; exit 1; }
	grep "^Edge " $(HANDOFF_WORK)/pad_list.log

# The same check must fail on a ring with two signal pads swapped
pad-list-fault:
	FAULT_ODB=$(HANDOFF_RESULTS)/$(STAGE).odb FAULT_OUT=$(HANDOFF_WORK)/pad_swap.odb \
	  $(HANDOFF_OPENROAD) tests/faults/pad_swap.tcl > $(HANDOFF_WORK)/pad_swap.log 2>&1 \
	  || { tail -n 25 $(HANDOFF_WORK)/pad_swap.log; exit 1; }
	! PAD_LIST_ODB=$(HANDOFF_WORK)/pad_swap.odb PAD_LIST_OUT=$(HANDOFF_WORK)/pad_list_fault.rst \
	  $(HANDOFF_OPENROAD) flow/pad_list.tcl > $(HANDOFF_WORK)/pad_list_fault.log 2>&1
	test ! -e $(HANDOFF_WORK)/pad_list_fault.rst
	grep -q "FLW-0951] The west edge holds link_data\\[1\\] at position" $(HANDOFF_WORK)/pad_list_fault.log
	grep -E "FLW-095[12]" $(HANDOFF_WORK)/pad_list_fault.log
