# Falakro-SEB build

FLOW_HOME ?= /opt/orfs/flow
RUN ?= base
THREADS ?= 4

WORK := build/flow/$(RUN)
RESULTS := $(WORK)/results/ihp-sg13g2/seb/base
REPORTS := $(WORK)/reports/ihp-sg13g2/seb/base

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(WORK) NUM_CORES=$(THREADS)
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export TMPDIR ?= /tmp

.PHONY: synth floorplan place cts global-route detail-route route finish clock-report timing early \
  check-floorplan check-floorplan-fault reset-x scan-shift unit table-write-reset ci ci-function ci-flow \
  eco-route eco-round eco-drc signoff signoff-base signoff-eco clean-flow

include flow/gds.mk flow/handoff.mk
-include eco/eco.mk

# Synthesis, then the outline from the synthesized cell area
synth:
	$(ORFS) synth
	RESULTS_DIR=$(CURDIR)/$(RESULTS) WORK_HOME=$(CURDIR)/$(WORK) $(OPENROAD) flow/outline.tcl \
	  | tee $(WORK)/outline.log

# Pad ring, scan flip-flops, macros, rows and power grid
# The stages run unconditionally on the netlist that the outline was taken from, so an
# RTL edit never reaches a later stage without a new outline.
floorplan: synth
	$(ORFS) do-floorplan

# Global placement with scan stitching, repair and detailed placement
place: floorplan
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# Clock tree and timing repair on the placed database, then shift-mode hold
cts:
	$(ORFS) do-cts
	RESULTS_DIR=$(CURDIR)/$(RESULTS) SHIFT_SDC=constraints/shift.sdc $(OPENROAD) flow/shift_hold.tcl \
	  > $(WORK)/logs/ihp-sg13g2/seb/base/4_2_shift_hold.log
	grep -E "^(worst slack|tns)" $(WORK)/logs/ihp-sg13g2/seb/base/4_2_shift_hold.log
	$(MAKE) --no-print-directory clock-report RUN=$(RUN) THREADS=$(THREADS) STAGE=4_cts PARASITICS=placement

# Global routing with repair and antenna diodes, then shift-mode hold again
# The repair on the routed wires buffers the test-mode reset, whose removal against the
# core_clk tree then failed in shift mode on run f17, so the shift-mode hold step of the
# ECO runs here too.
global-route:
	mkdir -p $(WORK)/logs/ihp-sg13g2/seb/base
	RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) MIN_ROUTING_LAYER=Metal2 \
	  MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(OPENROAD) flow/global_route_stage.tcl \
	  > $(WORK)/logs/ihp-sg13g2/seb/base/5_1_grt.log
	grep -A9 "Final congestion report" $(WORK)/logs/ihp-sg13g2/seb/base/5_1_grt.log
	ECO_STEP=shift_hold ECO_CORNERS="slow fast" ECO_SDC=constraints/shift.sdc ECO_IN=$(RESULTS)/5_1_grt.odb \
	  ECO_OUT=$(RESULTS)/5_1_grt.odb $(ECO_OPENROAD) flow/eco/repair.tcl > $(WORK)/logs/ihp-sg13g2/seb/base/5_1_grt_shift_hold.log
	grep -A4 "^ECO step" $(WORK)/logs/ihp-sg13g2/seb/base/5_1_grt_shift_hold.log
	cp $(RESULTS)/4_cts.sdc $(RESULTS)/5_1_grt.sdc

# Detailed routing and filler, only on a clean global route that is near timing
ROUTE_WNS_LIMIT ?= -0.3
detail-route:
	test ! -e $(RESULTS)/5_1_grt-failed.odb
	awk -v limit=$(ROUTE_WNS_LIMIT) '/^worst slack max/ { found = 1; if ($$4 < limit) bad = 1 } \
	  END { exit !found || bad }' $(REPORTS)/clock_report_4_cts_slow.log
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: global-route
	$(MAKE) --no-print-directory detail-route RUN=$(RUN) THREADS=$(THREADS)

# ECO repairs on the routed database in three rounds, each step in a session of its own,
# then antenna diodes, the detailed routes of the changed nets and the filler again.
# Each round starts from the extraction of its input, so a round repairs what the one
# before changed. Legalization in the crowded channel of the calibration pair moves a
# few cells up to 200 um in each round (run s1w), which only the next extraction shows.
ECO_OPENROAD = REPORTS_DIR=$(CURDIR)/$(REPORTS) $(OPENROAD)
ECO_LOGS = $(WORK)/logs/ihp-sg13g2/seb/base
ECO_EXTRACTION = $(OPENROAD) flow/handoff/spef.tcl
eco-route:
	$(MAKE) --no-print-directory eco-round RUN=$(RUN) THREADS=$(THREADS) ECO_ROUND=1 \
	  ECO_ROUND_IN=$(RESULTS)/5_3_fillcell.odb ECO_ROUND_OUT=$(RESULTS)/5_4_eco_1.odb
	$(MAKE) --no-print-directory eco-round RUN=$(RUN) THREADS=$(THREADS) ECO_ROUND=2 \
	  ECO_ROUND_IN=$(RESULTS)/5_4_eco_1.odb ECO_ROUND_OUT=$(RESULTS)/5_4_eco_2.odb
	$(MAKE) --no-print-directory eco-round RUN=$(RUN) THREADS=$(THREADS) ECO_ROUND=3 \
	  ECO_ROUND_IN=$(RESULTS)/5_4_eco_2.odb ECO_ROUND_OUT=$(RESULTS)/5_route.odb
	$(MAKE) --no-print-directory eco-drc RUN=$(RUN) THREADS=$(THREADS)

# Routes again of the nets that the last round's detailed routing left in violation,
# in a session of its own on its routed database
ECO_DRC = $(REPORTS)/5_4_eco_drc.rpt
eco-drc:
	if grep -q "^violation type" $(ECO_DRC); then \
	  cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco_drc_in.odb; \
	  ECO_STEP=reroute ECO_CORNERS=slow ECO_SDC=constraints/func.sdc ECO_IN=$(RESULTS)/5_4_eco_drc_in.odb \
	    DRC_IN=$(ECO_DRC) DRC_OUT=$(REPORTS)/5_4_eco_drc_again.rpt ECO_OUT=$(RESULTS)/5_route.odb \
	    $(ECO_OPENROAD) flow/eco/drc_reroute.tcl > $(ECO_LOGS)/5_4_eco_drc.log || exit 1; \
	  grep -E "^Wires destroyed|DRT-0199" $(ECO_LOGS)/5_4_eco_drc.log | tail -n 2; \
	  ! grep -q "^violation type" $(REPORTS)/5_4_eco_drc_again.rpt; \
	fi

ECO_SPEF_DIR = $(WORK)/eco_spef_$(ECO_ROUND)
ECO_STEPS = $(RESULTS)/5_4_eco_$(ECO_ROUND)
ECO_ROUND_LOGS = $(ECO_LOGS)/5_4_eco_$(ECO_ROUND)
eco-round:
	mkdir -p $(ECO_SPEF_DIR)
	HANDOFF_ODB=$(ECO_ROUND_IN) CORNER=slow_1p08V_125C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_SPEF_DIR)/slow.spef $(ECO_EXTRACTION) > $(ECO_ROUND_LOGS)_spef_slow.log
	HANDOFF_ODB=$(ECO_ROUND_IN) CORNER=fast_1p32V_m40C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_SPEF_DIR)/fast.spef $(ECO_EXTRACTION) > $(ECO_ROUND_LOGS)_spef_fast.log
	ECO_STEP=setup ECO_CORNERS=slow ECO_SDC=constraints/func.sdc ECO_IN=$(ECO_ROUND_IN) \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_STEPS)_setup.odb $(ECO_OPENROAD) flow/eco/repair.tcl \
	  > $(ECO_ROUND_LOGS)_setup.log; \
	status=$$?; \
	if [ $$status = 139 ]; then \
	  echo "setup step crashed with signal 11; again without buffer removal"; \
	  ECO_STEP=setup ECO_SKIP_BUFFER_REMOVAL=1 ECO_CORNERS=slow ECO_SDC=constraints/func.sdc ECO_IN=$(ECO_ROUND_IN) \
	    ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_STEPS)_setup.odb $(ECO_OPENROAD) flow/eco/repair.tcl \
	    > $(ECO_ROUND_LOGS)_setup_again.log; \
	  status=$$?; \
	fi; \
	[ $$status = 0 ]
	ECO_STEP=skew ECO_CORNERS="slow fast" ECO_SDC=constraints/func.sdc ECO_IN=$(ECO_STEPS)_setup.odb \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_STEPS)_skew.odb $(ECO_OPENROAD) flow/eco/repair.tcl \
	  > $(ECO_ROUND_LOGS)_skew.log
	ECO_STEP=hold ECO_CORNERS="slow fast" ECO_SDC=$(RESULTS)/5_1_grt.sdc ECO_IN=$(ECO_STEPS)_skew.odb \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_STEPS)_hold.odb $(ECO_OPENROAD) flow/eco/repair.tcl \
	  > $(ECO_ROUND_LOGS)_hold.log
	ECO_STEP=shift_hold ECO_CORNERS="slow fast" ECO_SDC=constraints/shift.sdc ECO_IN=$(ECO_STEPS)_hold.odb \
	  ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_OUT=$(ECO_STEPS)_shift_hold.odb $(ECO_OPENROAD) flow/eco/repair.tcl \
	  > $(ECO_ROUND_LOGS)_shift_hold.log
	ECO_BASE=$(ECO_ROUND_IN) ECO_LOCATIONS=$(ECO_STEPS)_locations.txt $(OPENROAD) flow/eco/locations.tcl \
	  > $(ECO_ROUND_LOGS)_locations.log
	rm -f $(REPORTS)/5_4_eco_drc.rpt
	ECO_STEP=reroute ECO_CORNERS=slow ECO_SDC=constraints/func.sdc ECO_IN=$(ECO_STEPS)_shift_hold.odb \
	  ECO_LOCATIONS=$(ECO_STEPS)_locations.txt ECO_OUT=$(ECO_ROUND_OUT) $(ECO_OPENROAD) flow/eco/reroute.tcl \
	  > $(ECO_ROUND_LOGS)_reroute.log
	grep -h -A4 "^ECO step" $(ECO_ROUND_LOGS)_*.log
	grep -h "^ECO cells" $(ECO_ROUND_LOGS)_reroute.log

# Final database, parasitics and the flow's GDS, then seal ring and fill
finish:
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(MAKE) --no-print-directory sealed-gds density RUN=$(RUN) THREADS=$(THREADS)

# Function-mode clocks and slack of a database at each corner, one corner a session
PARASITICS ?= placement
clock-report:
	for corner in slow fast; do \
	  RESULTS_DIR=$(CURDIR)/$(RESULTS) STAGE=$(STAGE) CORNER=$$corner PARASITICS=$(PARASITICS) \
	    $(OPENROAD) flow/clock_report.tcl > $(REPORTS)/clock_report_$(STAGE)_$$corner.log || exit 1; \
	  grep -E "^(Mode|worst slack|tns)" $(REPORTS)/clock_report_$(STAGE)_$$corner.log; \
	done

# Slow-corner timing of a placed database in each mode
STAGE ?= 3_place
timing:
	for mode in func shift; do \
	  RESULTS_DIR=$(CURDIR)/$(RESULTS) STAGE=$(STAGE) MODE=$$mode $(OPENROAD) flow/timing.tcl \
	    > $(REPORTS)/timing_$(STAGE)_$$mode.log || exit 1; \
	  grep -E "^(worst slack|tns)" $(REPORTS)/timing_$(STAGE)_$$mode.log; \
	done

# Constraints and taps of the placed database against the specification's limits
early:
	signoff run signoff/seb.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early -j $(THREADS)

# Floorplan and scan targets of the placed database
ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
check-floorplan:
	CHECK_ODB=$(RESULTS)/3_place.odb SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(OPENROAD) flow/check_floorplan.tcl \
	  | tee $(REPORTS)/check_floorplan.log

# The same check must fail on a database with a mirrored macro, a cell in the keep-out,
# scan flip-flops out of their chain order and an SRAM read register away from its pin
check-floorplan-fault:
	CHECK_ODB=$(RESULTS)/3_place.odb BAD_ODB=$(WORK)/bad_floorplan.odb $(OPENROAD) flow/bad_floorplan.tcl
	! CHECK_ODB=$(WORK)/bad_floorplan.odb SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(OPENROAD) flow/check_floorplan.tcl \
	  > $(WORK)/check_floorplan_fault.log
	grep -q "^FAIL  macro_orientation" $(WORK)/check_floorplan_fault.log
	grep -q "^FAIL  keepout_cells" $(WORK)/check_floorplan_fault.log
	grep -q "^FAIL  scan_order" $(WORK)/check_floorplan_fault.log
	grep -q "^FAIL  macro_pins" $(WORK)/check_floorplan_fault.log
	grep -E "^FAIL|^CHECK" $(WORK)/check_floorplan_fault.log

# Four-state reset check of the chip in Icarus
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_X_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
    RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
    $(KIT_VERILOG)/sg13g2_sram/verilog/$(sram).v)
RTL_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
reset-x:
	mkdir -p build/reset_x
	iverilog -g2012 -gno-specify -gsupported-assertions -DFUNCTIONAL -o build/reset_x/sim -s reset_x_tb \
	  $(RESET_X_MODELS) $(RTL_LIST) tests/reset_x_tb.sv 2> build/reset_x/compile.log
	vvp -n build/reset_x/sim | tee build/reset_x/run.log
	grep -q "^530 passed, 0 failed" build/reset_x/run.log

# Scan shift through every chain of a database, in Icarus on its netlist
# The runs with and without a capture cycle first go side by side to halve the time.
SCAN_SHIFT ?= build/scan_shift/$(RUN)
SCAN_ODB ?= $(RESULTS)/3_place.odb
SCAN_PLACE_LOG ?= $(WORK)/logs/ihp-sg13g2/seb/base/3_3_place_gp.log
scan-shift:
	mkdir -p $(SCAN_SHIFT)
	NETLIST_ODB=$(SCAN_ODB) NETLIST_VERILOG=$(SCAN_SHIFT)/netlist.v $(OPENROAD) flow/write_netlist.tcl \
	  > $(SCAN_SHIFT)/netlist.log
	TRACE_ODB=$(SCAN_ODB) TRACE_PLUSARGS=$(SCAN_SHIFT)/chains.args $(OPENROAD) flow/scan_trace.tcl \
	  > $(SCAN_SHIFT)/trace.log
	grep "^Scan chain" $(SCAN_SHIFT)/trace.log
	sed -n 's/^Scan chain \([0-2]\): \([0-9]*\) flip-flops, from.*/+flow\1_length=\2/p' \
	  $(SCAN_PLACE_LOG) >> $(SCAN_SHIFT)/chains.args
	iverilog -g2012 -gno-specify -DFUNCTIONAL -o $(SCAN_SHIFT)/sim -s scan_shift_tb \
	  $(RESET_X_MODELS) $(SCAN_SHIFT)/netlist.v tests/scan_shift_tb.sv 2> $(SCAN_SHIFT)/compile.log
	vvp -n $(SCAN_SHIFT)/sim $$(cat $(SCAN_SHIFT)/chains.args) > $(SCAN_SHIFT)/shift.log & \
	  vvp -n $(SCAN_SHIFT)/sim $$(cat $(SCAN_SHIFT)/chains.args) +capture > $(SCAN_SHIFT)/capture.log; \
	  wait
	grep -h -E "^(pass|FAIL) " $(SCAN_SHIFT)/shift.log $(SCAN_SHIFT)/capture.log > $(SCAN_SHIFT)/run.log
	awk '/^pass / { passed++ } /^FAIL / { failed++ } /^pass +chain[0-2]_shift/ { shifts++ } { print } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 || shifts != 6 }' $(SCAN_SHIFT)/run.log

# Clusterer unit test
unit:
	$(MAKE) -f flow/tests.mk unit

# Asynchronous resets in the table macros' write cones, and the check on a planted fault
table-write-reset:
	$(MAKE) -f flow/tests.mk table-write-reset
	$(MAKE) -f flow/tests.mk table-write-reset-fault

# Continuous integration, from a clean checkout
# The function checks and the placement run side by side, since placement leaves most
# cores idle. Each keeps its own log, printed when it ends.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow

ci-function:
	signoff run signoff/seb.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j $(THREADS)
	$(MAKE) unit
	$(MAKE) reset-x
	$(MAKE) table-write-reset

ci-flow:
	$(MAKE) place RUN=ci THREADS=$(THREADS)
	$(MAKE) check-floorplan RUN=ci THREADS=$(THREADS)
	$(MAKE) check-floorplan-fault RUN=ci THREADS=$(THREADS)
	$(MAKE) scan-shift RUN=ci THREADS=$(THREADS)
	$(MAKE) early RUN=ci THREADS=$(THREADS)

# Everything from a clean checkout to the sealed GDS, the scripted repairs on the routed
# database included, then the sign-off command and the project's own checks on the
# final database. The ECO level starts from the base's routed database beside the base's
# finish and sign-off, and each level's own checks run beside its sign-off command, since
# the command spends most of its time in the single-threaded drc. Every step runs, and
# the target fails at the end if any failed.
SIGNOFF_OUT ?= build/signoff/seb
FINAL_ODB = $(RESULTS)/6_final.odb
ECO_THREADS ?= 6
signoff:
	$(MAKE) place RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) cts RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) route RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) eco-route RUN=$(RUN) THREADS=$(THREADS)
	rm -f $(WORK)/signoff_*.status
	$(MAKE) --no-print-directory -k -j 2 signoff-base signoff-eco RUN=$(RUN) THREADS=$(THREADS) \
	  > $(WORK)/signoff_levels.log 2>&1 || true
	grep -h "^make signoff" $(WORK)/signoff_base.status $(WORK)/signoff_eco.status
	! grep -q -v "passed$$" $(WORK)/signoff_base.status $(WORK)/signoff_eco.status

# Base level: finish, the sign-off command and the project's own checks
signoff-base:
	failed=""; \
	$(MAKE) finish RUN=$(RUN) THREADS=$(THREADS) || failed="$$failed finish"; \
	{ signoff run signoff/seb.toml -D run=$(RUN) --out $(SIGNOFF_OUT) -j $(THREADS) \
	  > $(WORK)/signoff_base_command.log 2>&1; echo $$? > $(WORK)/signoff_base_command.rc; } & \
	$(MAKE) scan-shift RUN=$(RUN) THREADS=$(THREADS) SCAN_ODB=$(FINAL_ODB) \
	  SCAN_SHIFT=build/scan_shift/$(RUN)_final || failed="$$failed scan-shift"; \
	$(MAKE) reset-x || failed="$$failed reset-x"; \
	$(MAKE) clock-report RUN=$(RUN) THREADS=$(THREADS) STAGE=6_final PARASITICS=spef \
	  SPEF=$(CURDIR)/$(RESULTS)/6_final.spef || failed="$$failed clock-report"; \
	CHECK_ODB=$(FINAL_ODB) SYNTH_ODB=$(RESULTS)/1_synth.odb MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(OPENROAD) flow/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan_final.log || failed="$$failed check-floorplan"; \
	grep -E "^(PASS|FAIL|CHECK)" $(REPORTS)/check_floorplan_final.log; \
	$(MAKE) pad-list RUN=$(RUN) THREADS=$(THREADS) || failed="$$failed pad-list"; \
	$(MAKE) handoff RUN=$(RUN) THREADS=$(THREADS) || failed="$$failed handoff"; \
	$(MAKE) port-timing RUN=$(RUN) THREADS=$(THREADS) || failed="$$failed port-timing"; \
	wait; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(WORK)/signoff_base_command.log; \
	[ "$$(cat $(WORK)/signoff_base_command.rc)" = 0 ] || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then status="make signoff, base: failed:$$failed"; \
	else status="make signoff, base: the sign-off command and every own check passed"; fi; \
	echo "$$status" | tee $(WORK)/signoff_base.status

# ECO level: the ECO on the base's routed database, its sign-off and own checks
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
signoff-eco:
	failed=""; \
	$(MAKE) eco RUN=$(RUN) THREADS=$(ECO_THREADS) || failed="$$failed eco"; \
	{ signoff run signoff/seb_eco.toml -D run=$(RUN) -D run_eco=$(ECO_RUN) --out $(SIGNOFF_OUT)_eco -j $(ECO_THREADS) \
	  > $(WORK)/signoff_eco_command.log 2>&1; echo $$? > $(WORK)/signoff_eco_command.rc; } & \
	$(MAKE) scan-shift RUN=$(ECO_RUN) THREADS=$(ECO_THREADS) SCAN_ODB=$(ECO_FINAL_ODB) \
	  SCAN_SHIFT=build/scan_shift/$(ECO_RUN)_final SCAN_PLACE_LOG=$(ECO_LOGS)/3_3_place_gp.log \
	  || failed="$$failed scan-shift-eco"; \
	$(MAKE) pad-list RUN=$(ECO_RUN) THREADS=$(ECO_THREADS) || failed="$$failed pad-list-eco"; \
	$(MAKE) handoff RUN=$(ECO_RUN) THREADS=$(ECO_THREADS) || failed="$$failed handoff-eco"; \
	$(MAKE) port-timing RUN=$(ECO_RUN) THREADS=$(ECO_THREADS) || failed="$$failed port-timing-eco"; \
	wait; \
	grep -E "^(PASS|FAIL|SIGNOFF)" $(WORK)/signoff_eco_command.log; \
	[ "$$(cat $(WORK)/signoff_eco_command.rc)" = 0 ] || failed="$$failed signoff-eco"; \
	if [ -n "$$failed" ]; then status="make signoff, ECO: failed:$$failed"; \
	else status="make signoff, ECO: the sign-off command and every own check passed"; fi; \
	echo "$$status" | tee $(WORK)/signoff_eco.status

clean-flow:
	rm -rf $(WORK)
