# Summed-energy floor ECO on the routed database of the base run named by RUN
#
#   make eco RUN=f18
#   make eco RUN=e18 ECO_SOURCE=build/eco_phys/trial_source ECO_PATCHES=eco/energy_floor_rtl.patch
#
# The ECO builds run folder $(RUN)_eco from the base's 5_route.odb and leaves the base
# run as it is. The frozen RTL is never edited. Synthesis reads a copy of the project
# with the patches applied, by the same yosys script and settings as the base.
# ECO_SOURCE names the tree that the copy is taken from, which must be the one that the
# base run was built from.

ECO_RUN = $(RUN)_eco
ECO_WORK = build/flow/$(ECO_RUN)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/seb/base
ECO_REPORTS = $(ECO_WORK)/reports/ihp-sg13g2/seb/base
ECO_LOG_DIR = $(ECO_WORK)/logs/ihp-sg13g2/seb/base
ECO_COPY = $(ECO_WORK)/design
ECO_SOURCE ?= .
ECO_PATCHES ?= eco/energy_floor_rtl.patch eco/energy_floor_tests.patch
ECO_BASE_ODB = $(RESULTS)/5_route.odb

.PHONY: eco eco-copy eco-synth eco-insert eco-reroute eco-fix eco-fix-route eco-finish eco-except

eco:
	$(MAKE) --no-print-directory eco-copy RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-synth RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-insert RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-reroute RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-fix RUN=$(RUN) THREADS=$(THREADS)
	$(MAKE) --no-print-directory eco-fix RUN=$(RUN) THREADS=$(THREADS) ECO_FIX_PASS=2
	$(MAKE) --no-print-directory eco-finish RUN=$(RUN) THREADS=$(THREADS)

# Copy of the project with the patches applied, and its design file for sign-off
# The copy takes the base's outline, so that the configuration reads the same floorplan.
eco-copy:
	test -s $(ECO_BASE_ODB)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOG_DIR)
	tar -C $(ECO_SOURCE) --exclude=./build --exclude=./.git -cf - . | tar -C $(ECO_COPY) -xf -
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || exit 1; \
	done
	cp $(WORK)/outline.mk $(ECO_WORK)/outline.mk
	python3 eco/design_json.py $(ECO_COPY) $(ECO_WORK)/design.json

# Synthesis of the patched copy, into the ECO run folder
eco-synth:
	rm -f $(ECO_RESULTS)/1_*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(ECO_COPY)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO_WORK) NUM_CORES=$(THREADS) synth

# Changed registers, their cones, placement, clock leaves and repair on the base's
# routed database, then three repair rounds and the last route on full global routes, each
# in a session of its own (eco/route.tcl). The rounds read the base's extraction for the
# nets that the ECO left as they were. The insertion also writes the [frozen] exceptions
# of the base run (see eco-except).
ECO_SESSION = REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) ECO_PATHS=$(CURDIR)/$(ECO_REPORTS)/5_4_eco_paths_steps.rpt $(OPENROAD)
# Around the reserved region the core_clk leaves hold few free sinks: within 150 um the
# 48 new flip-flops found room for 17 and within 250 um for 34 (runs K1 and K3).
ECO_CLOCK_REACH ?= 400
ECO_REGION_ENDS ?= u_core.u_walk_corr.*
ECO_REGION_REGISTERS ?= u_core.u_regs.*
ECO_REGISTERS ?= eco/energy_floor_registers.txt
ECO_STEP_ODB = $(ECO_RESULTS)/5_4_eco
ECO_EXCEPT = $(ECO_RESULTS)/5_4_eco_frozen_except.toml
ECO_BASE_SPEF = $(ECO_WORK)/base_spef
ECO_ROUTE = ECO_STEP=route ECO_CORNERS="slow fast" ECO_SDC=$(RESULTS)/5_route.sdc \
  ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_BASE_SPEF_DIR=$(CURDIR)/$(ECO_BASE_SPEF) ECO_PARASITICS=$(CURDIR)/$(ECO_WORK)/eco_parasitics \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(ECO_SESSION) eco/route.tcl
eco-insert:
	rm -f $(ECO_REPORTS)/5_4_eco_paths_steps.rpt
	mkdir -p $(ECO_BASE_SPEF)
	HANDOFF_ODB=$(ECO_BASE_ODB) CORNER=slow_1p08V_125C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_BASE_SPEF)/slow.spef $(ECO_EXTRACTION) > $(ECO_LOG_DIR)/5_4_eco_base_spef_slow.log
	HANDOFF_ODB=$(ECO_BASE_ODB) CORNER=fast_1p32V_m40C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_BASE_SPEF)/fast.spef $(ECO_EXTRACTION) > $(ECO_LOG_DIR)/5_4_eco_base_spef_fast.log
	ECO_STEP=insert ECO_CORNERS="slow fast" ECO_SDC=$(RESULTS)/5_route.sdc ECO_IN=$(ECO_BASE_ODB) \
	  ECO_BASE_SYNTH=$(RESULTS)/1_synth.odb ECO_SYNTH=$(ECO_RESULTS)/1_synth.odb \
	  ECO_REGISTERS=$(ECO_REGISTERS) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) \
	  ECO_REGION_ENDS="$(ECO_REGION_ENDS)" ECO_REGION_REGISTERS="$(ECO_REGION_REGISTERS)" \
	  ECO_STATE=$(ECO_STEP_ODB)_placed_state.tcl \
	  ECO_CELLS=$(ECO_RESULTS)/5_4_eco_insert_cells.txt ECO_OUT=$(ECO_STEP_ODB)_placed.odb \
	  ECO_BASE_RUN=$(RUN) ECO_EXCEPT=$(ECO_EXCEPT) \
	  $(ECO_SESSION) eco/insert.tcl > $(ECO_LOG_DIR)/5_4_eco_insert.log
	grep -E "^(ECO|Old cone|Antenna diodes|Loads moved|Loads of|Partial|core_clk|New flip|No core_clk|Held|Repair cells|Listed|  (slow|fast|listed|changed, not|new, not|rebuilt|differs))" \
	  $(ECO_LOG_DIR)/5_4_eco_insert.log
	cmp -s $(ECO_EXCEPT) eco/frozen_except.toml \
	  || echo "eco/frozen_except.toml is not this insertion's list; make eco-except RUN=$(RUN) copies it"
	ECO_ROUND=1 ECO_IN=$(ECO_STEP_ODB)_placed.odb ECO_STATE=$(ECO_STEP_ODB)_placed_state.tcl \
	  ECO_OUT=$(ECO_STEP_ODB)_round_1.odb ECO_STATE_OUT=$(ECO_STEP_ODB)_round_1_state.tcl \
	  $(ECO_ROUTE) > $(ECO_LOG_DIR)/5_4_eco_round_1.log
	ECO_ROUND=2 ECO_IN=$(ECO_STEP_ODB)_round_1.odb ECO_STATE=$(ECO_STEP_ODB)_round_1_state.tcl \
	  ECO_OUT=$(ECO_STEP_ODB)_round_2.odb ECO_STATE_OUT=$(ECO_STEP_ODB)_round_2_state.tcl \
	  $(ECO_ROUTE) > $(ECO_LOG_DIR)/5_4_eco_round_2.log
	ECO_ROUND=3 ECO_IN=$(ECO_STEP_ODB)_round_2.odb ECO_STATE=$(ECO_STEP_ODB)_round_2_state.tcl \
	  ECO_OUT=$(ECO_STEP_ODB)_round_3.odb ECO_STATE_OUT=$(ECO_STEP_ODB)_round_3_state.tcl \
	  $(ECO_ROUTE) > $(ECO_LOG_DIR)/5_4_eco_round_3.log
	ECO_ROUND=final ECO_IN=$(ECO_STEP_ODB)_round_3.odb ECO_STATE=$(ECO_STEP_ODB)_round_3_state.tcl \
	  ECO_OUT=$(ECO_STEP_ODB)_insert.odb ECO_STATE_OUT=$(ECO_STEP_ODB)_insert_state.tcl \
	  $(ECO_ROUTE) > $(ECO_LOG_DIR)/5_4_eco_route.log
	grep -h -E "^(ECO|Held|Repair cells|Wires|Nets with|Base cells|  (slow|fast|.*beyond))" \
	  $(ECO_LOG_DIR)/5_4_eco_round_*.log $(ECO_LOG_DIR)/5_4_eco_route.log

# Antenna diodes, detailed routes of the changed nets and filler, by the base's
# reroute step, then the list of added, removed and moved cells
eco-reroute:
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_BASE=$(ECO_BASE_ODB) ECO_LOCATIONS=$(ECO_WORK)/eco_locations.txt $(OPENROAD) flow/eco/locations.tcl \
	  > $(ECO_LOG_DIR)/5_5_eco_locations.log
	ECO_STEP=reroute ECO_CORNERS=slow ECO_SDC=$(RESULTS)/5_route.sdc ECO_IN=$(ECO_RESULTS)/5_4_eco_insert.odb \
	  ECO_LOCATIONS=$(ECO_WORK)/eco_locations.txt ECO_OUT=$(ECO_RESULTS)/5_route.odb $(ECO_SESSION) flow/eco/reroute.tcl \
	  > $(ECO_LOG_DIR)/5_5_eco_route.log
	grep -E "^\[INFO DRT-0199\]|Number of violations|violat|ANT-|^Found" $(ECO_LOG_DIR)/5_5_eco_route.log | tail -n 8
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_CELLS=$(ECO_RESULTS)/5_4_eco_insert_cells.txt \
	  ECO_LIST=$(ECO_RESULTS)/eco_cells.txt $(OPENROAD) eco/cells.tcl > $(ECO_LOG_DIR)/5_6_eco_cells.log
	tail -n 6 $(ECO_LOG_DIR)/5_6_eco_cells.log

# Repair on the extraction of the ECO's detailed routes, then the routes of what it
# changed, by the reroute step again, and the cell list anew. The reroute reads the
# extraction too. A repair that gains no slack at the changed ends leaves the routed
# database as it was, and so does a repair session that stops: the resizer crashed in
# its first iteration on the extraction of runs K6 and K15 with its full move list.
# The second pass starts from the first one's routes and runs only where they miss.
ECO_FIX_PASS ?= 1
ECO_FIX_TAG = $(if $(filter 1,$(ECO_FIX_PASS)),,_$(ECO_FIX_PASS))
ECO_FIX_SPEF = $(ECO_WORK)/eco_spef_fix$(ECO_FIX_TAG)
ECO_FIX_IN = $(ECO_RESULTS)/$(if $(ECO_FIX_TAG),5_7_eco_fix_route$(ECO_FIX_TAG).odb,5_5_eco_route.odb)
ECO_FIX_STATE = $(ECO_STEP_ODB)_$(if $(ECO_FIX_TAG),fix,insert)_state.tcl
ECO_FIX_LOG = $(ECO_LOG_DIR)/5_7_eco_fix$(ECO_FIX_TAG)
eco-fix:
	mkdir -p $(ECO_FIX_SPEF)
	HANDOFF_ODB=$(ECO_RESULTS)/5_route.odb CORNER=slow_1p08V_125C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_FIX_SPEF)/slow.spef $(ECO_EXTRACTION) > $(ECO_FIX_LOG)_spef_slow.log
	HANDOFF_ODB=$(ECO_RESULTS)/5_route.odb CORNER=fast_1p32V_m40C RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(ECO_FIX_SPEF)/fast.spef $(ECO_EXTRACTION) > $(ECO_FIX_LOG)_spef_fast.log
	cp $(ECO_RESULTS)/5_route.odb $(ECO_FIX_IN)
	ECO_STEP=fix ECO_FIX_PASS=$(ECO_FIX_PASS) ECO_CORNERS="slow fast" ECO_SDC=$(RESULTS)/5_route.sdc ECO_IN=$(ECO_FIX_IN) \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_FIX_SPEF) ECO_STATE=$(ECO_FIX_STATE) \
	  ECO_STATE_OUT=$(ECO_STEP_ODB)_fix$(ECO_FIX_TAG)_state.tcl ECO_OUT=$(ECO_RESULTS)/5_7_eco_fix$(ECO_FIX_TAG).odb \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(ROUTING_LAYER) $(ECO_SESSION) eco/fix.tcl > $(ECO_FIX_LOG).log \
	  || echo "ECO repair on the extraction kept out: the step stopped" >> $(ECO_FIX_LOG).log
	grep -E "^(ECO|Held|Repair|Hold|Cells|  (slow|fast))" $(ECO_FIX_LOG).log
	if grep -q "^ECO repair on the extraction kept out" $(ECO_FIX_LOG).log; then \
	  echo "The routed database stays as it was"; \
	else \
	  $(MAKE) --no-print-directory eco-fix-route RUN=$(RUN) THREADS=$(THREADS) ECO_FIX_PASS=$(ECO_FIX_PASS); \
	fi

# Routes of what the repair on the extraction changed
eco-fix-route:
	ECO_BASE=$(ECO_FIX_IN) ECO_LOCATIONS=$(ECO_WORK)/eco_fix$(ECO_FIX_TAG)_locations.txt $(OPENROAD) flow/eco/locations.tcl \
	  > $(ECO_FIX_LOG)_locations.log
	ECO_STEP=reroute ECO_CORNERS=slow ECO_SDC=$(RESULTS)/5_route.sdc ECO_IN=$(ECO_RESULTS)/5_7_eco_fix$(ECO_FIX_TAG).odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_FIX_SPEF) ECO_LOCATIONS=$(ECO_WORK)/eco_fix$(ECO_FIX_TAG)_locations.txt \
	  ECO_OUT=$(ECO_RESULTS)/5_route.odb $(ECO_SESSION) flow/eco/reroute.tcl > $(ECO_FIX_LOG)_route.log
	grep -E "^\[INFO DRT-0199\]|Number of violations|violat|ANT-|^Found|^ECO cells" $(ECO_FIX_LOG)_route.log | tail -n 8
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_ODB=$(ECO_RESULTS)/5_route.odb ECO_CELLS=$(ECO_RESULTS)/5_4_eco_insert_cells.txt \
	  ECO_LIST=$(ECO_RESULTS)/eco_cells.txt $(OPENROAD) eco/cells.tcl > $(ECO_LOG_DIR)/5_6_eco_cells.log
	tail -n 6 $(ECO_LOG_DIR)/5_6_eco_cells.log

# The [frozen] exceptions of the base run, committed
# The insertion writes the removed cells of the old cones for its run, and only this
# target, asked for by name, copies them into eco/frozen_except.toml, which the ECO
# level's sign-off configuration includes. A normal ECO run never rewrites that file.
eco-except:
	test -s $(ECO_EXCEPT)
	cp $(ECO_EXCEPT) eco/frozen_except.toml
	echo "$$(grep -c '^  "' eco/frozen_except.toml) cells in eco/frozen_except.toml"

# Final stage, GDS, seal ring and fill of the ECO run, by the base's targets
eco-finish:
	$(MAKE) --no-print-directory finish RUN=$(ECO_RUN) THREADS=$(THREADS)
