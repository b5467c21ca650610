# Cells and flops of each level by unit, for the plan's split. The Makefile
# includes this file after scripts/own_checks.mk.

# Each level is synthesized again as the ordinary synthesis does it, but
# with every unit of the plan's tables kept as a module of its own, so no
# logic is shared across a unit's border. These netlists feed no other step.
UNIT_SYNTH_SCRIPTS := $(SYNTH_SCRIPT) $(SYNTH_KEPT_SCRIPT)
SLICE_UNITS := rnf_cam rnf_snoop rnf_entry rnf_tracker rnf_issue rnf_retry rnf_rdb
TOP_UNITS := rnf_sync rnf_ingress rnf_return_merge rnf_snoop_path rnf_link rnf_rx_demux rnf_txreq_merge \
  rnf_txrsp_merge rnf_regs rnf_pcrd_pool rnf_line_stage rnf_queue

$(SLICE)/units/synth.stamp: FORCE $(SLICE)/memories.txt
	+@sh scripts/stamp.sh $@ $(SLICE_RTL) $(UNIT_SYNTH_SCRIPTS) tools/tools.mk $(SLICE_SDCS) $(SLICE)/memories.txt \
	  -- $(FLOW_SETTINGS) $(SYNTH_DONT_USE) $(SLICE_UNITS)

$(SLICE)/units/synth.v: SYNTH_SCRIPT := $(SYNTH_KEPT_SCRIPT)
$(SLICE)/units/synth.v: export SYNTH_KEEP := $(SLICE_UNITS)
$(SLICE)/units/synth.v: $(SLICE)/units/synth.stamp
	$(call synthesize,rnf_slice,$(SLICE_RTL),$(SLICE)/units,$(SLICE_SDC),$(SS_LIBS),$(SLICE)/memories.txt)

$(TOP)/units/synth.stamp: FORCE $(TOP)/memories.txt
	+@sh scripts/stamp.sh $@ $(TOP_RTL) $(UNIT_SYNTH_SCRIPTS) tools/tools.mk $(TOP_SDCS) $(TOP)/memories.txt \
	  -- $(FLOW_SETTINGS) $(SYNTH_DONT_USE) $(TOP_UNITS)

$(TOP)/units/synth.v: SYNTH_SCRIPT := $(SYNTH_KEPT_SCRIPT)
$(TOP)/units/synth.v: export SYNTH_KEEP := $(TOP_UNITS)
$(TOP)/units/synth.v: $(TOP)/units/synth.stamp
	$(call synthesize,sawatch_rnf,$(TOP_RTL),$(TOP)/units,$(TOP_SDC),$(SS_LIBS),$(TOP)/memories.txt,rnf_slice)

# The count reads the cells' functions from the same libraries. The
# register files and, at the top, the slices are blocks, which it leaves out.
unit_folder.rnf_slice := $(SLICE)
unit_folder.sawatch_rnf := $(TOP)
unit_blocks.rnf_slice := $$(cat $(SLICE)/memories.txt)
unit_blocks.sawatch_rnf := $$(cat $(TOP)/memories.txt) rnf_slice

$(foreach level,rnf_slice sawatch_rnf,$(eval $(call stamped,$(REPORTS)/units.$(level).txt,\
  scripts/unit_split.py scripts/check_report.py $(unit_folder.$(level))/units/synth.v $(unit_folder.$(level))/memories.txt,\
  $(SS_LIBS),$(unit_folder.$(level))/units/synth.v)))
$(REPORTS)/units.%.txt:
	@mkdir -p $(@D)
	python3 scripts/unit_split.py $* $(unit_folder.$*)/units/synth.v $@ --blocks $(unit_blocks.$*) --libs $(SS_LIBS)

.PHONY: unit-split test-unit-split
unit-split: $(REPORTS)/units.rnf_slice.txt $(REPORTS)/units.sawatch_rnf.txt

# The count on bad netlists: one lacks a unit and holds a cell of no
# library, the other is cut off inside an instance. The logs stay out of the
# folder that test-own-checks clears first.
UNIT_TESTS := $(REPORTS)/tests
UNIT_TEST_BLOCKS := fakeregfile_32x46 fakeregfile_128x64

test-own-checks: test-unit-split
test-unit-split:
	@mkdir -p $(UNIT_TESTS)
	$(call must_fail,$(UNIT_TESTS)/unit_split.log,python3 scripts/unit_split.py rnf_slice \
	  tests/cases/unit_split/rnf_slice.v $(UNIT_TESTS)/units.rnf_slice.txt \
	  --blocks $(UNIT_TEST_BLOCKS) --libs $(SS_LIBS),\
	  'u_snoop (rnf_snoop) is not in the netlist' 'NAND2x9_ASAP7_75t_R is in no library')
	$(call must_fail,$(UNIT_TESTS)/unit_split_unparsed.log,python3 scripts/unit_split.py rnf_slice \
	  tests/cases/unit_split/unparsed.v $(UNIT_TESTS)/units.unparsed.txt \
	  --blocks $(UNIT_TEST_BLOCKS) --libs $(SS_LIBS),\
	  'unparsed.v:6: unparsed end of instance')
