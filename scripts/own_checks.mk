# The project's own checks beside sign-off: flat timing and the clock tree
# across the hierarchy, the layout targets, and the scan shift and reset
# simulations. Each writes build/checks/NAME.rpt, which ends with its PASS or
# FAIL line. They judge what the flow and sign-off have left and rebuild
# nothing, so they are run after `signoff run` on both levels.

include tools/simulation.mk

CHECKS := build/checks
SIGNOFF_RUNS ?= build/signoff
comma := ,

level_folder = $(if $(filter rnf_slice,$(1)),$(SLICE),$(TOP))
level_memories = $(call level_folder,$(1))/memories.txt
level_lefs = $(if $(filter sawatch_rnf,$(1)),$(SLICE_VIEW_LEF))

# In a recipe, the first of the files that exists, or nothing.
first_file = $$(for file in $(1); do if [ -e $$file ]; then echo $$file; break; fi; done)

# A check's steps run afresh in a make of their own, with their output in
# CHECKS/NAME.steps.log, so that the check still writes its report, and
# fails, when a step could not run. $(call check_steps,NAME,TARGETS)
define check_steps
	@mkdir -p $(CHECKS)
	@rm -f $(2)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(2) > $(CHECKS)/$(1).steps.log 2>&1 \
	  || echo "$(1): a step failed, see $(CHECKS)/$(1).steps.log"
endef

# Every check runs, whether or not the others pass, and the verdicts are
# listed at the end.
OWN_REPORTS := $(foreach name,flat_timing clock_tree layout_targets scan_shift reset_sim,$(CHECKS)/$(name).rpt)

.PHONY: own-checks flat-timing clock-tree layout-targets scan-shift reset-sim
own-checks:
	@status=0; \
	for checks in "flat-timing clock-tree" layout-targets scan-shift reset-sim; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $$checks || status=1; \
	done; \
	echo; tail -q -n 1 $(OWN_REPORTS); \
	exit $$status

# ---------------------------------------------------------------------------
# flat timing and clock tree, from one session a mode and corner

FLAT := $(CHECKS)/flat
FLAT_VIEWS := $(FLAT)/sawatch_rnf.views $(FLAT)/rnf_slice.views
FLAT_SESSIONS := $(foreach session,func.SS func.FF shift.SS shift.FF,$(FLAT)/$(session).txt)

# A level's views are redone when the files that they may name change: the
# sign-off run's netlist and parasitics, else the flow's final files.
flat_candidates = $(wildcard $(SIGNOFF_RUNS)/$(1)/layout/final.v $(SIGNOFF_RUNS)/$(1)/parasitics/SS.spef \
  $(SIGNOFF_RUNS)/$(1)/parasitics/FF.spef $(addprefix $(call level_folder,$(1))/final.,v spef def))
$(foreach level,sawatch_rnf rnf_slice,$(eval $(call stamped,$(FLAT)/$(level).views,scripts/flat_views.tcl \
  $(call flat_candidates,$(level)) $(wildcard $(call level_memories,$(level)) $(call level_lefs,$(level))),\
  $(OPENROAD_VERSION) $(TOOL_VERSIONS) $(VT_TAGS))))
$(FLAT)/%.views:
	@mkdir -p $(@D)
	CHECK_LEVEL=$* CHECK_RUN=$(SIGNOFF_RUNS)/$* CHECK_FINAL=$(call level_folder,$*)/final CHECK_LEFS='$(call level_lefs,$*)' \
	FLOW_MEMORIES=$(call level_memories,$*) CHECK_OUT=$(FLAT) \
	$(call layout,scripts/flat_views.tcl,$(FLAT)/$*.views.log)

$(FLAT)/%.txt: $(FLAT_VIEWS) scripts/flat_timing.tcl
	CHECK_MODE=$(basename $*) CHECK_CORNER=$(subst .,,$(suffix $*)) CHECK_VIEWS='$(FLAT_VIEWS)' CHECK_OUT=$(FLAT) \
	$(call layout,scripts/flat_timing.tcl,$(FLAT)/$*.log)

flat-timing clock-tree: $(FLAT)/sessions.done

$(FLAT)/sessions.done: FORCE
	$(call check_steps,flat,$(FLAT_SESSIONS))
	@mkdir -p $(@D)
	@touch $@

flat-timing:
	python3 scripts/flat_report.py timing $(CHECKS)/flat_timing.rpt $(FLAT_SESSIONS) --steps $(CHECKS)/flat.steps.log

clock-tree:
	python3 scripts/flat_report.py clock $(CHECKS)/clock_tree.rpt $(FLAT_SESSIONS) --steps $(CHECKS)/flat.steps.log

# ---------------------------------------------------------------------------
# layout targets of the final layouts

LAYOUT := $(CHECKS)/layout

$(LAYOUT)/%.txt: FORCE
	@mkdir -p $(@D)
	CHECK_LEVEL=$* CHECK_DEF=$(call level_folder,$*)/final.def CHECK_LEFS='$(call level_lefs,$*)' \
	FLOW_MEMORIES=$(call level_memories,$*) CHECK_OUT=$@ \
	$(call layout,scripts/final_targets.tcl,$(LAYOUT)/$*.log)

layout-targets:
	$(call check_steps,layout_targets,$(LAYOUT)/rnf_slice.txt $(LAYOUT)/sawatch_rnf.txt)
	python3 scripts/layout_report.py $(CHECKS)/layout_targets.rpt $(LAYOUT)/rnf_slice.txt $(LAYOUT)/sawatch_rnf.txt \
	  --steps $(CHECKS)/layout_targets.steps.log

# ---------------------------------------------------------------------------
# netlists and cell models of the simulations

NETLISTS := $(CHECKS)/netlists
SIM_CELLS := $(CHECKS)/cells
KIT_CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
SIM_CELL_MODELS := $(foreach model,$(KIT_CELL_MODELS),$(foreach flavour,R L SL,$(SIM_CELLS)/$(basename $(notdir $(model)))_$(flavour).v))
SIM_MEMORY_MODELS := models/fakeregfile_32x46.v models/fakeregfile_128x64.v

# Each level's netlist: sign-off's final one, else the flow's final one or
# one written from its final layout, else that of the placed layout with its
# stitched chains. The file NETLISTS/LEVEL.path names the one taken.
netlist_candidates.rnf_slice := $(SIGNOFF_RUNS)/rnf_slice/layout/final.v $(SLICE)/final.v $(SLICE)/final.def \
  $(SLICE)/6_detail_place.v
netlist_candidates.sawatch_rnf := $(SIGNOFF_RUNS)/sawatch_rnf/layout/final.v $(TOP)/final.v $(TOP)/final.def \
  $(TOP)/6_detail_place.odb

$(NETLISTS)/%.path: FORCE
	@mkdir -p $(@D)
	found=$(call first_file,$(netlist_candidates.$*)); \
	if [ -z "$$found" ]; then echo "$*: no netlist or layout among $(netlist_candidates.$*)"; exit 1; fi; \
	if [ "$${found##*.}" = v ]; then echo "$$found" > $@; exit 0; fi; \
	netlist=$(NETLISTS)/$*.$$(basename $${found%.*}).v; \
	CHECK_LAYOUT=$$found CHECK_LEFS='$(call level_lefs,$*)' FLOW_MEMORIES=$(call level_memories,$*) \
	CHECK_OUT=$$netlist $(call layout,scripts/write_netlist.tcl,$(NETLISTS)/$*.log); \
	echo "$$netlist" > $@

# The kit's cell models are of its RVT cells. The LVT and SLVT cells have the
# same functions, so their models are copies under the other names.
$(eval $(call stamped,$(SIM_CELLS)/models.done,$(KIT_CELL_MODELS)))
$(SIM_CELLS)/models.done:
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v
	for model in $(KIT_CELL_MODELS); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# scan shift through every chain at both levels

SCAN := $(CHECKS)/scan
# The clock tree stage stitches the chains again, so its listing is the one
# of the final netlist.
SLICE_CHAINS := $(SLICE)/7_clock_tree.chains
TOP_CHAINS := $(TOP)/7_clock_tree.chains

$(SCAN)/rnf_slice.log: $(NETLISTS)/rnf_slice.path $(SIM_CELLS)/models.done tb/own/scan_shift_tb.sv
	@mkdir -p $(@D)
	cycles=$$(python3 scripts/scan_report.py cycles $(SLICE_CHAINS)); \
	printf '%s\n' $(SIM_MEMORY_MODELS) $$(cat $(NETLISTS)/rnf_slice.path) tb/own/scan_shift_tb.sv > $(SCAN)/rnf_slice.f; \
	$(call simulate,$@,scan_shift_tb,$(SCAN)/rnf_slice.f,$(SIM_CELL_MODELS),SCAN_DUT=rnf_slice SCAN_CHAINS=4,+cycles=$$cycles)

$(SCAN)/sawatch_rnf.log: $(NETLISTS)/rnf_slice.path $(NETLISTS)/sawatch_rnf.path $(SIM_CELLS)/models.done tb/own/scan_shift_tb.sv
	@mkdir -p $(@D)
	cycles=$$(python3 scripts/scan_report.py cycles $(TOP_CHAINS) $(SLICE_CHAINS)); \
	printf '%s\n' $(SIM_MEMORY_MODELS) $$(cat $(NETLISTS)/rnf_slice.path $(NETLISTS)/sawatch_rnf.path) \
	  tb/own/scan_shift_tb.sv > $(SCAN)/sawatch_rnf.f; \
	$(call simulate,$@,scan_shift_tb,$(SCAN)/sawatch_rnf.f,$(SIM_CELL_MODELS),SCAN_DUT=sawatch_rnf SCAN_CHAINS=36,+cycles=$$cycles)

scan-shift:
	$(call check_steps,scan_shift,$(SCAN)/rnf_slice.log $(SCAN)/sawatch_rnf.log)
	python3 scripts/scan_report.py check $(CHECKS)/scan_shift.rpt \
	  rnf_slice=$(SCAN)/rnf_slice.log,$$(cat $(NETLISTS)/rnf_slice.path 2>/dev/null),$(SLICE_CHAINS) \
	  sawatch_rnf=$(SCAN)/sawatch_rnf.log,$$(cat $(NETLISTS)/sawatch_rnf.path 2>/dev/null),$(TOP_CHAINS) \
	  --steps $(CHECKS)/scan_shift.steps.log

# ---------------------------------------------------------------------------
# four-state reset simulation of the top, on the RTL and on the netlists

RESET := $(CHECKS)/reset
RESET_BENCH := tb/rnf_tb_pkg.sv tb/rnf_fabric.sv tb/rnf_cluster.sv tb/rnf_ahb_master.sv tb/own/reset_tb.sv
KIT_SEQ_MODEL := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(RESET)/rtl.log: $(TOP_RTL) $(SIM_MEMORY_MODELS) $(RESET_BENCH) FORCE
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(SIM_MEMORY_MODELS) $(RESET_BENCH) > $(RESET)/rtl.f
	$(call simulate,$@,reset_tb,$(RESET)/rtl.f,$(KIT_SEQ_MODEL),,)

$(RESET)/netlist.log: $(NETLISTS)/rnf_slice.path $(NETLISTS)/sawatch_rnf.path $(SIM_CELLS)/models.done $(RESET_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_MEMORY_MODELS) $$(cat $(NETLISTS)/rnf_slice.path $(NETLISTS)/sawatch_rnf.path) \
	  $(RESET_BENCH) > $(RESET)/netlist.f
	$(call simulate,$@,reset_tb,$(RESET)/netlist.f,$(SIM_CELL_MODELS),,)

reset-sim:
	$(call check_steps,reset_sim,$(RESET)/rtl.log $(RESET)/netlist.log)
	python3 scripts/reset_report.py $(CHECKS)/reset_sim.rpt rtl/sawatch_rnf.v \
	  rtl=$(RESET)/rtl.log \
	  netlist=$(RESET)/netlist.log,$$(cat $(NETLISTS)/rnf_slice.path 2>/dev/null),$$(cat $(NETLISTS)/sawatch_rnf.path 2>/dev/null) \
	  --steps $(CHECKS)/reset_sim.steps.log

# ---------------------------------------------------------------------------
# each check seen failing on its bad inputs from tests/cases

OWN_TESTS := $(CHECKS)/tests
TEST_MEMORIES := tests/cases/floorplan_bad/memories.txt

# $(call must_fail,LOG,COMMAND,TEXTS) passes only if COMMAND fails and its
# log holds every TEXT (each in single quotes).
define must_fail
	! $(2) > $(1) 2>&1 || { echo "$(1): a bad input passed"; exit 1; }
	@for text in $(3); do grep -q -F -e "$$text" $(1) || { echo "$(1): failed without '$$text'"; tail -20 $(1); exit 1; }; done
	@echo "failed as it should: $$(grep -m1 -e '^- ' $(1))"
endef

.PHONY: test-own-checks
test-own-checks: $(SIM_CELLS)/models.done
	@rm -rf $(OWN_TESTS)
	@mkdir -p $(OWN_TESTS)

# flat timing: neither a sign-off run nor a final layout, then recorded
# sessions with a hold miss, an over-long tree and an unparsed line
	$(call layout_must_fail,scripts/flat_views.tcl,$(OWN_TESTS)/flat_views.log,has no sign-off run with parasitics,\
	  CHECK_LEVEL=rnf_slice CHECK_RUN=tests/cases/flat_timing/none CHECK_FINAL=tests/cases/flat_timing/none \
	  CHECK_LEFS= FLOW_MEMORIES=$(TEST_MEMORIES) CHECK_OUT=$(OWN_TESTS))
	$(call must_fail,$(OWN_TESTS)/flat_timing.log,python3 scripts/flat_report.py timing $(OWN_TESTS)/flat_timing.rpt \
	  $(wildcard tests/cases/flat_timing/*.txt),'func FF: hold slack -11.8 ps' 'unparsed line')
	$(call must_fail,$(OWN_TESTS)/clock_tree.log,python3 scripts/flat_report.py clock $(OWN_TESTS)/clock_tree.rpt \
	  $(wildcard tests/cases/flat_timing/*.txt),'insertion delay 612.4 ps' 'skew 154.5 ps')

# layout targets: a slice and a top that miss every target
	CHECK_LEVEL=rnf_slice CHECK_DEF=tests/cases/layout_targets/rnf_slice.def CHECK_LEFS= \
	FLOW_MEMORIES=$(TEST_MEMORIES) CHECK_OUT=$(OWN_TESTS)/layout_rnf_slice.txt \
	$(call layout,scripts/final_targets.tcl,$(OWN_TESTS)/layout_rnf_slice.log)
	CHECK_LEVEL=sawatch_rnf CHECK_DEF=tests/cases/layout_targets/sawatch_rnf.def \
	CHECK_LEFS=tests/cases/layout_targets/rnf_slice.lef FLOW_MEMORIES=$(TEST_MEMORIES) \
	CHECK_OUT=$(OWN_TESTS)/layout_sawatch_rnf.txt $(call layout,scripts/final_targets.tcl,$(OWN_TESTS)/layout_sawatch_rnf.log)
	$(call must_fail,$(OWN_TESTS)/layout_targets.log,python3 scripts/layout_report.py $(OWN_TESTS)/layout_targets.rpt \
	  $(OWN_TESTS)/layout_rnf_slice.txt $(OWN_TESTS)/layout_sawatch_rnf.txt,\
	  'slice utilization 7.43%' 'SLVT is 61.0%' 'u_slice1 is 20.00 um wide' 'rnf_slice routes signals on M7' \
	  'sawatch_rnf routes signals on M8' 'no wires on M8 M9')

# scan shift: a slice whose chain 1 misses a flop and chain 3 inverts once more
	printf '%s\n' tests/cases/scan_shift/rnf_slice.v tb/own/scan_shift_tb.sv > $(OWN_TESTS)/scan.f
	$(call simulate,$(OWN_TESTS)/scan_rnf_slice.log,scan_shift_tb,$(OWN_TESTS)/scan.f,$(SIM_CELL_MODELS),\
	  SCAN_DUT=rnf_slice SCAN_CHAINS=4,+cycles=$$(python3 scripts/scan_report.py cycles tests/cases/scan_shift/rnf_slice.chains))
	$(call must_fail,$(OWN_TESTS)/scan_shift.log,python3 scripts/scan_report.py check $(OWN_TESTS)/scan_shift.rpt \
	  rnf_slice=$(OWN_TESTS)/scan_rnf_slice.log$(comma)tests/cases/scan_shift/rnf_slice.v$(comma)tests/cases/scan_shift/rnf_slice.chains,\
	  'chain 1 (slice flops) shifts through 2 flops' 'chain 3 gave 1024 of 1024 bits wrong')

# reset: the RTL with the RXSNP credit grant left out of reset
	mkdir -p $(OWN_TESTS)/rtl
	cp $(TOP_RTL) $(OWN_TESTS)/rtl/
	patch -s -p1 -d $(OWN_TESTS) < tests/cases/reset_unknown.patch
	printf '%s\n' $(addprefix $(OWN_TESTS)/rtl/,$(notdir $(TOP_RTL))) $(SIM_MEMORY_MODELS) $(RESET_BENCH) > $(OWN_TESTS)/reset.f
	$(call simulate,$(OWN_TESTS)/reset_rtl.log,reset_tb,$(OWN_TESTS)/reset.f,$(KIT_SEQ_MODEL),,)
	$(call must_fail,$(OWN_TESTS)/reset_sim.log,python3 scripts/reset_report.py $(OWN_TESTS)/reset_sim.rpt \
	  $(OWN_TESTS)/rtl/sawatch_rnf.v rtl=$(OWN_TESTS)/reset_rtl.log,'rtl: chi_rxsnp_lcrdv is unknown')

	@echo "test-own-checks: every check failed on its bad inputs"

# ---------------------------------------------------------------------------
# reports beside the checks: placed cells by kind, and hold buffers by the
# path that each chain of them fixes, with what the flat hold check spares

REPORTS := build/reports

$(REPORTS)/cells.%.txt: FORCE
	@mkdir -p $(@D)
	COUNT_DB=$(call level_folder,$*)/final.odb COUNT_OUT=$@ \
	$(call layout,scripts/cell_counts.tcl,$(REPORTS)/cells.$*.log)

hold_stages.rnf_slice := clock_tree=$(SLICE)/7_clock_tree.def global_route=$(SLICE)/8_global_route.def eco=$(SLICE)/11_eco.def
hold_stages.sawatch_rnf := clock_tree=$(TOP)/7_clock_tree.def global_route=$(TOP)/8_global_route.def \
  eco=$(TOP)/10_eco.def eco_2=$(TOP)/10_eco_2.def eco_3=$(TOP)/10_eco_3.def

$(REPORTS)/hold.%.txt: FORCE
	@mkdir -p $(@D)
	HOLD_DB=$(call level_folder,$*)/final.odb HOLD_OUT=$@ HOLD_STAGES='$(hold_stages.$*)' \
	$(call layout,scripts/hold_buffers.tcl,$(REPORTS)/hold.$*.log)

# what the flat hold check could spare in each mode at the slow and the fast
# corner (the flat views hold no typical parasitics), joined chain by chain
# over the four sessions
HOLD_SESSIONS := func.FF func.SS shift.FF shift.SS

$(REPORTS)/hold_spare.%.txt: $(REPORTS)/hold.rnf_slice.txt $(REPORTS)/hold.sawatch_rnf.txt $(FLAT_VIEWS)
	CHECK_MODE=$(word 1,$(subst ., ,$*)) CHECK_CORNER=$(word 2,$(subst ., ,$*)) CHECK_VIEWS='$(FLAT_VIEWS)' \
	CHECK_OUT=$(REPORTS)/hold_spare.$* \
	HOLD_CHAINS='rnf_slice=$(REPORTS)/hold.rnf_slice.txt.chains sawatch_rnf=$(REPORTS)/hold.sawatch_rnf.txt.chains' \
	HOLD_OUT=$@ $(call layout,scripts/hold_buffers.tcl,$(REPORTS)/hold_spare.$*.log)

$(REPORTS)/hold.spare.txt: scripts/hold_spare.py $(foreach session,$(HOLD_SESSIONS),$(REPORTS)/hold_spare.$(session).txt)
	python3 scripts/hold_spare.py $@ $(foreach session,$(HOLD_SESSIONS),$(session)=$(REPORTS)/hold_spare.$(session).txt.chains)

.PHONY: cell-counts hold-buffers
cell-counts: $(REPORTS)/cells.rnf_slice.txt $(REPORTS)/cells.sawatch_rnf.txt
hold-buffers: $(REPORTS)/hold.spare.txt

# Memories of each level's final layout, and the tracker's read and reissue
# paths at SS, signed off and placed

REPORT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(REPORTS)/memories.txt: FORCE
	@mkdir -p $(@D)
	$(REPORT_PYTHON) scripts/memory_report.py $@ flow/withdrawn_memories.txt rnf_slice=$(SLICE) sawatch_rnf=$(TOP)

tracker_input.signoff := TRACKER_RUN=$(SIGNOFF_RUNS)/rnf_slice
tracker_input.placed := TRACKER_DB=$(SLICE)/6_detail_place.odb

$(REPORTS)/tracker_paths.%.txt: FORCE
	@mkdir -p $(@D)
	TRACKER_SESSION=$* $(tracker_input.$*) TRACKER_OUT=$@ FLOW_MEMORIES=$(SLICE)/memories.txt \
	$(call layout,scripts/tracker_paths.tcl,$(REPORTS)/tracker_paths.$*.log)

$(REPORTS)/tracker_paths.txt: $(REPORTS)/tracker_paths.signoff.txt $(REPORTS)/tracker_paths.placed.txt
	cat $^ > $@

.PHONY: rebank-report test-rebank-report
rebank-report: $(REPORTS)/memories.txt $(REPORTS)/tracker_paths.txt

# The memory count fails on a slice that places the withdrawn memory and has
# no GDS. Its log stays out of the folder that test-own-checks clears first.
test-own-checks: test-rebank-report
test-rebank-report:
	@mkdir -p $(REPORTS)/tests
	$(call must_fail,$(REPORTS)/tests/memory_report.log,$(REPORT_PYTHON) scripts/memory_report.py \
	  $(REPORTS)/tests/memories.txt flow/withdrawn_memories.txt rnf_slice=tests/cases/memory_report/rnf_slice,\
	  'final.v holds 1 of the withdrawn fakeregfile_64x64' 'final.def holds 1 of the withdrawn fakeregfile_64x64' \
	  'rnf_slice/final.gds does not exist')
