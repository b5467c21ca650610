# Hand-off of both levels to chip integration, in build/handoff/LEVEL. The
# files come from the layouts that sign-off passed, and a level is handed
# off only while its sign-off run says PASS on the very files that it
# judged. Nothing here rebuilds the layout: with a built tree only the
# views, constraints and lists are written. The Makefile includes this file.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
SIGNOFF_RUNS ?= build/signoff
GIT_COMMIT := $(shell git rev-parse HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo +changes)

handoff_level_dir.rnf_slice := slice
handoff_level_dir.sawatch_rnf := top

# files that each level's sign-off run must have judged unchanged
handoff_judged.rnf_slice := $(SLICE)/final.def $(SLICE)/final.gds
handoff_judged.sawatch_rnf := $(TOP)/final.def $(TOP)/final.gds $(SLICE_VIEW_FILES)

# session settings of each level, as its layout stages have them
handoff_env.rnf_slice := FLOW_LEVEL=rnf_slice FLOW_LEVEL_DIR=slice FLOW_MEMORIES=$(SLICE)/memories.txt
handoff_env.sawatch_rnf := FLOW_LEVEL=sawatch_rnf FLOW_LEVEL_DIR=top FLOW_MEMORIES=$(TOP)/memories.txt \
  FLOW_SLICE_LEF=$(SLICE_VIEW_LEF) FLOW_SLICE_LIBS='$(SLICE_VIEW_LIBS)' \
  $(foreach corner,$(HANDOFF_CORNERS),FLOW_SLICE_LIB_$(corner)=$(call slice_view_lib,$(corner)))
handoff_inputs.rnf_slice := flow/common.tcl flow/slice/settings.tcl $(SLICE)/memories.txt
handoff_inputs.sawatch_rnf := flow/common.tcl flow/top/settings.tcl $(TOP)/memories.txt $(SLICE_VIEW_FILES)

# the sign-off run's verdict, checked before any file of the level is written
.PHONY: handoff-verdict-rnf_slice handoff-verdict-sawatch_rnf
handoff-verdict-rnf_slice: $(filter-out %.def,$(handoff_judged.rnf_slice))
	python3 flow/handoff/verdict.py $(SIGNOFF_RUNS)/rnf_slice $(handoff_judged.rnf_slice)

handoff-verdict-sawatch_rnf: $(filter-out %.def,$(handoff_judged.sawatch_rnf))
	python3 flow/handoff/verdict.py $(SIGNOFF_RUNS)/sawatch_rnf $(handoff_judged.sawatch_rnf)

# $(call handoff_copy,LEVEL,NAME,SOURCE,PREREQUISITE)
define handoff_copy
$(call stamped,$(HANDOFF)/$(1)/$(2),$(3),,$(4),$(HANDOFF_WORK)/$(1)/$(2).stamp)
$(HANDOFF)/$(1)/$(2): | handoff-verdict-$(1)
	@mkdir -p $$(@D)
	cp $(3) $$@.tmp
	mv $$@.tmp $$@
endef

# Constraints of each mode, written whole on the final layout and read back
# in a fresh session on the handed-off netlist. The session times all three
# corners on the sign-off run's parasitics.
# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(call stamped,$(HANDOFF)/$(1)/$(1).$(2).sdc,flow/handoff/write_sdc.tcl flow/handoff/read_sdc.tcl \
  $(call level_folder,$(1))/final.odb $(call level_folder,$(1))/final.v $(sort $(filter constraints/clock.sdc constraints/$(1).%,$(SLICE_SDCS) $(TOP_SDCS))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef) $(handoff_inputs.$(1)),\
  $(VIEW_SETTINGS) $(foreach corner,$(HANDOFF_CORNERS),$($(corner)_LIBS)),\
  $(call level_folder,$(1))/final.odb $(handoff_inputs.$(1)),$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc.stamp)
$(HANDOFF)/$(1)/$(1).$(2).sdc: | handoff-verdict-$(1)
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	$(handoff_env.$(1)) FLOW_CORNERS='$(HANDOFF_CORNERS)' FLOW_INPUT=$(call level_folder,$(1))/final.odb \
	FLOW_SPEF_DIR=$(SIGNOFF_RUNS)/$(1)/parasitics FLOW_SDC=constraints/$(1).$(2).sdc FLOW_OUTPUT=$$@.tmp \
	$$(call layout,flow/handoff/write_sdc.tcl,$(HANDOFF_WORK)/$(1)/write_sdc.$(2).log)
	! grep -n -E '^[[:space:]]*source[[:space:]]' $$@.tmp
	$(handoff_env.$(1)) CHECK_SDC=$$@.tmp CHECK_NETLIST=$(call level_folder,$(1))/final.v \
	$$(call layout,flow/handoff/read_sdc.tcl,$(HANDOFF_WORK)/$(1)/read_sdc.$(2).log)
	@grep '^read_sdc:' $(HANDOFF_WORK)/$(1)/read_sdc.$(2).log
	mv $$@.tmp $$@
endef

# Each level: database, GDS, netlist, sign-off's parasitics of each corner
# and the constraints of each mode. The slice's abstract and timing models
# are its views, which the top was built and signed off with.
# $(call handoff_level,LEVEL)
define handoff_level
$(call handoff_copy,$(1),$(1).odb,$(call level_folder,$(1))/final.odb,$(call level_folder,$(1))/final.odb)
$(call handoff_copy,$(1),$(1).gds,$(call level_folder,$(1))/final.gds,$(call level_folder,$(1))/final.gds)
$(call handoff_copy,$(1),$(1).v,$(call level_folder,$(1))/final.v,$(call level_folder,$(1))/final.odb)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(1),$(1)_$(corner).spef,$(SIGNOFF_RUNS)/$(1)/parasitics/$(corner).spef))
$(foreach mode,$(HANDOFF_MODES),
$(call handoff_sdc,$(1),$(mode)))
endef

$(eval $(call handoff_level,rnf_slice))
$(eval $(call handoff_level,sawatch_rnf))

$(eval $(call handoff_copy,rnf_slice,rnf_slice.lef,$(SLICE_VIEW_LEF),$(SLICE_VIEW_LEF)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,rnf_slice,rnf_slice_$(corner).lib,\
  $(call slice_view_lib,$(corner)),$(call slice_view_lib,$(corner)))))

# The top's abstract, and its timing model of each corner from a copy of
# the constraints without the ports' driving cell, with the slice's view of
# the same corner and sign-off's parasitics.
HANDOFF_TOP := $(HANDOFF)/sawatch_rnf
HANDOFF_TOP_SDCS := $(addprefix $(HANDOFF_WORK)/sawatch_rnf/sdc/,$(notdir $(TOP_SDCS)))

$(foreach sdc,$(TOP_SDCS),$(eval $(call stamped,$(HANDOFF_WORK)/sawatch_rnf/sdc/$(notdir $(sdc)),$(sdc))))
$(HANDOFF_WORK)/sawatch_rnf/sdc/%.sdc:
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' constraints/$*.sdc > $@

$(eval $(call stamped,$(HANDOFF_TOP)/sawatch_rnf.lef,flow/handoff/abstract.tcl $(TOP)/final.odb $(handoff_inputs.sawatch_rnf),\
  $(VIEW_SETTINGS),$(TOP)/final.odb $(handoff_inputs.sawatch_rnf),$(HANDOFF_WORK)/sawatch_rnf/sawatch_rnf.lef.stamp))
$(HANDOFF_TOP)/sawatch_rnf.lef: | handoff-verdict-sawatch_rnf
	@mkdir -p $(@D)
	$(handoff_env.sawatch_rnf) FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$@ \
	$(call layout,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/sawatch_rnf/abstract.log)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call stamped,$(HANDOFF_TOP)/sawatch_rnf_$(corner).lib,\
  flow/handoff/timing_model.tcl $(TOP)/final.odb $(SIGNOFF_RUNS)/sawatch_rnf/parasitics/$(corner).spef $(HANDOFF_TOP_SDCS) \
  $(handoff_inputs.sawatch_rnf),$(VIEW_SETTINGS) $(corner) $($(corner)_LIBS),\
  $(TOP)/final.odb $(HANDOFF_TOP_SDCS) $(handoff_inputs.sawatch_rnf),$(HANDOFF_WORK)/sawatch_rnf/sawatch_rnf_$(corner).lib.stamp)))
$(HANDOFF_TOP)/sawatch_rnf_%.lib: | handoff-verdict-sawatch_rnf
	@mkdir -p $(@D)
	$(handoff_env.sawatch_rnf) FLOW_CORNERS=$* FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$@ \
	FLOW_SPEF=$(SIGNOFF_RUNS)/sawatch_rnf/parasitics/$*.spef FLOW_SDC=$(HANDOFF_WORK)/sawatch_rnf/sdc/sawatch_rnf.func.sdc \
	$(call layout,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/sawatch_rnf/timing_model_$*.log)

# The top as chip integration places it: pins, clock, bumps and current.
# The insertion delay is the flat clock-tree check's, which the own checks
# write after sign-off.
HANDOFF_SUMMARY_INPUTS := flow/handoff/summary.py $(HANDOFF_TOP)/sawatch_rnf.lef $(SIGNOFF_RUNS)/sawatch_rnf/report.json \
  signoff/sawatch_rnf.power.toml $(SIGNOFF_RUNS)/sawatch_rnf/ir/VDD.log $(CHECKS)/clock_tree.rpt

$(eval $(call stamped,$(HANDOFF_TOP)/summary.txt,$(HANDOFF_SUMMARY_INPUTS),,$(HANDOFF_TOP)/sawatch_rnf.lef,\
  $(HANDOFF_WORK)/sawatch_rnf/summary.txt.stamp))
$(HANDOFF_TOP)/summary.txt: | handoff-verdict-sawatch_rnf
	python3 flow/handoff/summary.py $@ $(wordlist 2,6,$(HANDOFF_SUMMARY_INPUTS))

# Each level's files with their size and SHA-256, the commit and the command.
handoff_files.rnf_slice := rnf_slice.odb rnf_slice.gds rnf_slice.v rnf_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rnf_slice_$(corner).lib rnf_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),rnf_slice.$(mode).sdc)
handoff_files.sawatch_rnf := $(subst rnf_slice,sawatch_rnf,$(handoff_files.rnf_slice)) summary.txt

define handoff_manifest
$(call stamped,$(HANDOFF)/$(1)/manifest.tsv,$(addprefix $(HANDOFF)/$(1)/,$(handoff_files.$(1))),$(GIT_COMMIT),\
  $(addprefix $(HANDOFF)/$(1)/,$(handoff_files.$(1))),$(HANDOFF_WORK)/$(1)/manifest.tsv.stamp)
$(HANDOFF)/$(1)/manifest.tsv: | handoff-verdict-$(1)
	{ printf 'level\t$(1)\ncommit\t$(GIT_COMMIT)\ncommand\tmake handoff\nsign-off\t$(SIGNOFF_RUNS)/$(1)/report.json\n'; \
	  printf 'file\tbytes\tsha256\n'; \
	  for file in $(handoff_files.$(1)); do \
	    printf '%s\t%s\t%s\n' $$$$file $$$$(stat -c %s $(HANDOFF)/$(1)/$$$$file) $$$$(sha256sum < $(HANDOFF)/$(1)/$$$$file | cut -c1-64); \
	  done; } > $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call handoff_manifest,rnf_slice))
$(eval $(call handoff_manifest,sawatch_rnf))

.PHONY: handoff handoff-slice handoff-top
handoff-slice: $(HANDOFF)/rnf_slice/manifest.tsv
handoff-top: $(HANDOFF)/sawatch_rnf/manifest.tsv
handoff: handoff-slice handoff-top

# the hand-off checks, each seen failing on its bad input from tests/cases
.PHONY: test-handoff
test-handoff: $(SLICE)/final.odb
	@mkdir -p $(HANDOFF_WORK)/tests
	! python3 flow/handoff/verdict.py tests/cases/handoff/failed_run tests/cases/handoff/unresolved.sdc \
	  > $(HANDOFF_WORK)/tests/verdict.log 2>&1
	grep -q 'says FAIL, not PASS' $(HANDOFF_WORK)/tests/verdict.log
	grep -q 'unresolved.sdc changed after the run' $(HANDOFF_WORK)/tests/verdict.log
	! python3 flow/handoff/verdict.py tests/cases/handoff/none $(SLICE)/final.gds > $(HANDOFF_WORK)/tests/no_run.log 2>&1
	grep -q 'no readable sign-off report' $(HANDOFF_WORK)/tests/no_run.log
	$(call layout_must_fail,flow/handoff/read_sdc.tcl,$(HANDOFF_WORK)/tests/read_sdc.log,read_sdc: FAIL,\
	  $(handoff_env.rnf_slice) CHECK_SDC=tests/cases/handoff/unresolved.sdc CHECK_NETLIST=$(SLICE)/final.v)
	grep -q 'unresolved line: source constraints/clock.sdc' $(HANDOFF_WORK)/tests/read_sdc.log
	grep -q 'cfg_old_mode' $(HANDOFF_WORK)/tests/read_sdc.log
	@echo "test-handoff: every hand-off check failed on its bad input"
