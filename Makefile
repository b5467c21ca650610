# Sawatch-RNF build: synthesis and layout of each level, checks, sign-off.
# Every stage is redone when the content of its inputs changes (scripts/stamp.sh).

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PLATFORM := $(FLOW_HOME)/platforms/asap7
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

include tools/tools.mk

# libraries of each corner, by threshold voltage flavour; the fast RVT
# SIMPLE library also comes in a later edition, which sign-off doesn't read
VT_FLAVOURS ?= LVT RVT
VT_TAGS := $(patsubst %VT,%,$(VT_FLAVOURS))
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))))
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
KIT_MEMORIES := $(sort $(notdir $(wildcard $(PLATFORM)/lef/fake*.lef)))

export FLOW_PLATFORM := $(PLATFORM)
export FLOW_THREADS := $(THREADS)
export FLOW_VT_TAGS := $(VT_TAGS)
export FLOW_LIBS := $(SS_LIBS)
export FLOW_LIBS_SS := $(SS_LIBS)
export FLOW_LIBS_TT := $(TT_LIBS)
export FLOW_LIBS_FF := $(FF_LIBS)
FLOW_SETTINGS := $(TOOL_VERSIONS) $(THREADS) $(VT_FLAVOURS) $(SS_LIBS)

# Views, merges, pictures and checks read a finished layout, so their
# results don't depend on the thread count.
VIEW_SETTINGS := $(TOOL_VERSIONS) $(VT_FLAVOURS) $(SS_LIBS)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

# $(call stamped,PRODUCT,FILES,SETTINGS,PREREQUISITES[,STAMP]) makes PRODUCT
# depend on a content stamp of FILES and SETTINGS, PRODUCT.stamp unless
# STAMP is given. Files among FILES that a rule writes, or that a stage
# writes beside its database, are made first through PREREQUISITES. The
# stamp's one line is run under make -n as well, so that a dry run shows
# only what changed content remakes.
define stamped
$(or $(5),$(1).stamp): FORCE $(4)
	+@sh scripts/stamp.sh -k $(1) $$@ $(2) -- $(3)

$(1): $(or $(5),$(1).stamp)
endef

.PHONY: all FORCE
all: slice-place
FORCE:

# ---------------------------------------------------------------------------
# rnf_slice

SLICE := build/rnf_slice
SLICE_RTL := $(call design_files,designs/rnf_slice.json)
SLICE_SDC := constraints/rnf_slice.func.sdc
SLICE_SDCS := constraints/clock.sdc constraints/rnf_slice.ports.sdc constraints/rnf_slice.func.sdc constraints/rnf_slice.shift.sdc
SLICE_LAYOUT_INPUTS := flow/common.tcl flow/slice/settings.tcl $(SLICE_SDCS) $(SLICE)/memories.txt $(SLICE_LAYOUT_HOOK)

$(SLICE)/%: export FLOW_LEVEL := rnf_slice
$(SLICE)/%: export FLOW_LEVEL_DIR := slice
$(SLICE)/%: export FLOW_MEMORIES := $(SLICE)/memories.txt
$(SLICE)/%: export FLOW_SDC := $(SLICE_SDC)
$(SLICE)/%: export FLOW_NETLIST := $(SLICE)/synth.v
$(SLICE)/%: export FLOW_REPORTS := $(SLICE)/reports
$(SLICE)/%: export FLOW_TOOL_HOOK := $(SLICE_LAYOUT_HOOK)

$(SLICE)/memories.stamp: FORCE
	+@sh scripts/stamp.sh $@ scripts/memory_list.tcl flow/withdrawn_memories.txt $(SLICE_RTL) -- $(PLATFORM) $(KIT_MEMORIES)

$(SLICE)/memories.txt: $(SLICE)/memories.stamp
	tclsh scripts/memory_list.tcl $(PLATFORM)/lef flow/withdrawn_memories.txt $(SLICE)/released.txt $@ $(SLICE_RTL)

$(SLICE)/synth.stamp: FORCE $(SLICE)/memories.txt
	+@sh scripts/stamp.sh $@ $(SLICE_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(SLICE_SDCS) $(SLICE)/memories.txt -- $(FLOW_SETTINGS) $(SYNTH_DONT_USE)

$(SLICE)/synth.v: $(SLICE)/synth.stamp
	$(call synthesize,rnf_slice,$(SLICE_RTL),$(SLICE),$(SLICE_SDC),$(SS_LIBS),$(SLICE)/memories.txt)

# layout stages: name, script, input
slice_stage_script.1_floorplan := flow/slice/floorplan.tcl
slice_stage_script.2_pdn := flow/slice/pdn.tcl
slice_stage_script.3_scan_swap := flow/scan_swap.tcl
slice_stage_script.4_global_place := flow/global_place.tcl
slice_stage_script.5_scan_stitch := flow/scan_stitch.tcl
slice_stage_script.6_detail_place := flow/detail_place.tcl
slice_stage_input.1_floorplan := $(SLICE)/synth.v
slice_stage_input.2_pdn := $(SLICE)/1_floorplan.odb
slice_stage_input.3_scan_swap := $(SLICE)/2_pdn.odb
slice_stage_input.4_global_place := $(SLICE)/3_scan_swap.odb
slice_stage_input.5_scan_stitch := $(SLICE)/4_global_place.odb
slice_stage_input.6_detail_place := $(SLICE)/5_scan_stitch.odb
slice_stage_script.7_clock_tree := flow/slice/clock_tree.tcl
slice_stage_script.8_global_route := flow/global_route.tcl
slice_stage_script.9_detail_route := flow/detail_route.tcl
slice_stage_script.10_antenna := flow/antenna.tcl
slice_stage_script.11_eco := flow/eco.tcl
slice_stage_script.12_fill := flow/fill.tcl
slice_stage_script.final := flow/final.tcl
slice_stage_input.7_clock_tree := $(SLICE)/6_detail_place.odb
slice_stage_input.8_global_route := $(SLICE)/7_clock_tree.odb
slice_stage_input.9_detail_route := $(SLICE)/8_global_route.odb
slice_stage_input.10_antenna := $(SLICE)/9_detail_route.odb
slice_stage_input.11_eco := $(SLICE)/10_antenna.odb
slice_stage_input.12_fill := $(SLICE)/11_eco.odb
slice_stage_input.final := $(SLICE)/12_fill.odb

# From the clock tree on, the stages time the slow and fast corners
# together, and the final reports add the typical one.
SLICE_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
  7_clock_tree 8_global_route 9_detail_route 10_antenna 11_eco 12_fill final
$(foreach stage,7_clock_tree 8_global_route 9_detail_route 10_antenna 11_eco 12_fill,$(eval slice_stage_corners.$(stage) := SS FF))
slice_stage_corners.final := SS TT FF

# The clock tree stage stitches the chains again, from the listing of the
# stitch by place.
slice_stage_extra.7_clock_tree := flow/scan_order.tcl $(SLICE)/5_scan_stitch.chains
$(SLICE)/7_clock_tree.odb: export FLOW_SCAN_CHAINS := $(SLICE)/5_scan_stitch.chains
$(SLICE)/5_scan_stitch.chains: $(SLICE)/5_scan_stitch.odb ;

define slice_stage
$(SLICE)/$(1).stamp: FORCE $(slice_stage_input.$(1)) $(SLICE_LAYOUT_INPUTS) $(slice_stage_extra.$(1))
	+@sh scripts/stamp.sh $$@ $(slice_stage_script.$(1)) $(slice_stage_input.$(1)) $(SLICE_LAYOUT_INPUTS) $(slice_stage_extra.$(1)) \
	  -- $(FLOW_SETTINGS) $(slice_stage_corners.$(1)) $(foreach corner,$(slice_stage_corners.$(1)),$($(corner)_LIBS))

$(SLICE)/$(1).odb: $(SLICE)/$(1).stamp
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	@echo "rnf_slice: $(1)"
	FLOW_INPUT=$(slice_stage_input.$(1)) FLOW_OUTPUT=$(SLICE)/$(1) FLOW_CORNERS='$(slice_stage_corners.$(1))' \
	$(call layout,$(slice_stage_script.$(1)),$(SLICE)/logs/$(1).log)
endef
$(foreach stage,$(SLICE_STAGES),$(eval $(call slice_stage,$(stage))))

# the layout of the final database, cells kept as instances; the register
# files have no layout and stay empty
SLICE_GDS_CELLS := $(foreach vt,$(VT_TAGS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
slice_lefs = $(SLICE_CELL_LEFS) $$(sed 's|.*|$(PLATFORM)/lef/&.lef|' $(SLICE)/memories.txt)

$(eval $(call stamped,$(SLICE)/final.gds,scripts/gds_merge.py $(SLICE)/final.def $(SLICE)/memories.txt,\
  $(KLAYOUT_VERSION) $(PLATFORM)/KLayout/asap7.lyt $(SLICE_CELL_LEFS) $(SLICE_GDS_CELLS),$(SLICE)/final.odb))
$(SLICE)/final.gds:
	@echo "rnf_slice: gds"
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(SLICE)/final.def -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(slice_lefs)" -rd cell_files='$(SLICE_GDS_CELLS)' -rd empty='fakeregfile_.*' -rd out_file=$@.tmp \
	  > $(SLICE)/logs/gds.log 2>&1 || { tail -20 $(SLICE)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# Picture of the routed slice; doc/images/rnf_slice.png is a copy of it.
$(eval $(call stamped,$(SLICE)/reports/final.png,flow/slice/image.tcl $(SLICE)/final.def $(SLICE)/memories.txt,\
  $(OPENROAD_VERSION) $(SLICE_CELL_LEFS),$(SLICE)/final.odb))
$(SLICE)/reports/final.png:
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(slice_lefs)" FLOW_INPUT=$(SLICE)/final.def FLOW_OUTPUT=$@ \
	openroad -no_splash -exit flow/slice/image.tcl > $(SLICE)/logs/image.log 2>&1 || { tail -20 $(SLICE)/logs/image.log; exit 1; }

# Views for the top: an abstract, and a timing model of each corner, each
# made in a session with that corner's libraries alone. The models come
# from a copy of the constraints without the ports' driving cell, which
# would be counted into every arc.
SLICE_VIEWS := $(SLICE)/views
SLICE_VIEW_SDCS := $(addprefix $(SLICE_VIEWS)/sdc/,$(notdir $(SLICE_SDCS)))

$(foreach sdc,$(SLICE_SDCS),$(eval $(call stamped,$(SLICE_VIEWS)/sdc/$(notdir $(sdc)),$(sdc))))
$(SLICE_VIEWS)/sdc/%.sdc:
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' constraints/$*.sdc > $@

SLICE_VIEW_INPUTS := flow/common.tcl flow/slice/settings.tcl $(SLICE)/final.odb $(SLICE)/memories.txt

$(eval $(call stamped,$(SLICE_VIEWS)/rnf_slice.lef,flow/slice/abstract.tcl $(SLICE_VIEW_INPUTS),$(VIEW_SETTINGS),\
  $(SLICE)/final.odb $(SLICE)/memories.txt))
$(SLICE_VIEWS)/rnf_slice.lef:
	@mkdir -p $(@D)
	FLOW_INPUT=$(SLICE)/final.odb FLOW_OUTPUT=$@ $(call layout,flow/slice/abstract.tcl,$(SLICE)/logs/abstract.log)

$(foreach corner,SS TT FF,$(eval $(call stamped,$(SLICE_VIEWS)/rnf_slice_$(corner).lib,\
  flow/slice/timing_model.tcl $(SLICE_VIEW_INPUTS) $(SLICE)/final.spef $(SLICE_VIEW_SDCS),$(VIEW_SETTINGS) $(corner) $($(corner)_LIBS),\
  $(SLICE)/final.odb $(SLICE)/memories.txt $(SLICE_VIEW_SDCS))))
$(SLICE_VIEWS)/rnf_slice_%.lib:
	@mkdir -p $(@D)
	FLOW_INPUT=$(SLICE)/final.odb FLOW_OUTPUT=$@ FLOW_CORNERS=$* FLOW_SDC=$(SLICE_VIEWS)/sdc/rnf_slice.func.sdc \
	$(call layout,flow/slice/timing_model.tcl,$(SLICE)/logs/timing_model_$*.log)

SLICE_VIEW_FILES := $(SLICE_VIEWS)/rnf_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/rnf_slice_$(corner).lib)

.PHONY: slice slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-route slice-final slice-gds slice-views slice-image
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_pdn.odb
slice-gpl: $(SLICE)/5_scan_stitch.odb
slice-place: $(SLICE)/6_detail_place.odb
slice-cts: $(SLICE)/7_clock_tree.odb
slice-route: $(SLICE)/9_detail_route.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE_VIEW_FILES)
slice-image: $(SLICE)/reports/final.png
slice: slice-gds slice-views

# equivalence of the placed slice with the RTL
EQUIV_INPUTS := tools/tools.mk tools/equiv_job.yaml tools/equiv_netlist.tcl

$(eval $(call stamped,$(SLICE)/equiv.pass,$(SLICE)/6_detail_place.odb $(SLICE)/synth.v $(SLICE_RTL) $(SLICE)/memories.txt \
  $(EQUIV_INPUTS),$(VIEW_SETTINGS),$(SLICE)/6_detail_place.odb))
$(SLICE)/equiv.pass:
	@echo "rnf_slice: equivalence"
	$(call equivalence,rnf_slice,$(SLICE_RTL),$(SLICE),$(SLICE)/6_detail_place.odb,$(SLICE)/memories.txt,1800)
	touch $@

.PHONY: slice-equiv
slice-equiv: $(SLICE)/equiv.pass

# checks of the placed slice
SLICE_PLACED := $(SLICE)/6_detail_place
SLICE_CHECK_INPUTS := flow/common.tcl flow/slice/settings.tcl $(SLICE)/memories.txt

$(foreach mode,func shift,$(eval $(call stamped,$(SLICE)/checks/constraints.$(mode).pass,\
  scripts/check_constraints.tcl $(SLICE_PLACED).odb $(SLICE_SDCS) $(SLICE_CHECK_INPUTS),$(VIEW_SETTINGS),$(SLICE_PLACED).odb)))
$(SLICE)/checks/constraints.%.pass:
	@mkdir -p $(@D)
	CHECK_DB=$(SLICE_PLACED).odb CHECK_SDC=constraints/rnf_slice.$*.sdc CHECK_MODE=$* \
	$(call layout,scripts/check_constraints.tcl,$(@D)/constraints.$*.log)
	@grep '^check_constraints' $(@D)/constraints.$*.log
	@touch $@

$(eval $(call stamped,$(SLICE)/checks/layout.pass,scripts/check_layout.tcl $(SLICE_PLACED).odb $(SLICE_CHECK_INPUTS),\
  $(VIEW_SETTINGS),$(SLICE_PLACED).odb))
$(SLICE)/checks/layout.pass:
	@mkdir -p $(@D)
	CHECK_DB=$(SLICE_PLACED).odb CHECK_LEGAL=1 $(call layout,scripts/check_layout.tcl,$(@D)/layout.log)
	@grep '^check_layout' $(@D)/layout.log
	@touch $@

$(eval $(call stamped,$(SLICE)/checks/targets.pass,scripts/check_targets.tcl scripts/layout_figures.tcl $(SLICE_PLACED).def \
  $(SLICE_CHECK_INPUTS),$(VIEW_SETTINGS),$(SLICE_PLACED).odb))
$(SLICE)/checks/targets.pass:
	@mkdir -p $(@D)
	CHECK_DEF=$(SLICE_PLACED).def $(call layout,scripts/check_targets.tcl,$(@D)/targets.log)
	@grep '^check_targets' $(@D)/targets.log
	@touch $@

$(eval $(call stamped,$(SLICE)/checks/withdrawn.pass,scripts/check_withdrawn.tcl flow/withdrawn_memories.txt \
  $(SLICE)/memories.txt $(SLICE)/released.txt $(SLICE)/synth.v $(sort $(wildcard $(SLICE)/*.def) $(SLICE_PLACED).def) $(SLICE_PLACED).v,,\
  $(SLICE_PLACED).odb))
$(SLICE)/checks/withdrawn.pass:
	@mkdir -p $(@D)
	tclsh scripts/check_withdrawn.tcl flow/withdrawn_memories.txt $(SLICE)/released.txt $(SLICE)/memories.txt \
	  $(SLICE)/synth.v $(wildcard $(SLICE)/*.def) $(SLICE_PLACED).v
	@touch $@

.PHONY: slice-checks
slice-checks: $(foreach check,constraints.func constraints.shift layout targets withdrawn,$(SLICE)/checks/$(check).pass)

# ---------------------------------------------------------------------------
# sawatch_rnf: synthesis with the slices as black boxes, and layout

TOP := build/sawatch_rnf
TOP_RTL := $(call design_files,design.json)
TOP_SDC := constraints/sawatch_rnf.func.sdc
TOP_SDCS := constraints/clock.sdc constraints/sawatch_rnf.ports.sdc constraints/sawatch_rnf.func.sdc constraints/sawatch_rnf.shift.sdc

$(TOP)/memories.stamp: FORCE
	+@sh scripts/stamp.sh $@ scripts/memory_list.tcl flow/withdrawn_memories.txt $(TOP_RTL) -- $(PLATFORM) $(KIT_MEMORIES)

$(TOP)/memories.txt: $(TOP)/memories.stamp
	tclsh scripts/memory_list.tcl $(PLATFORM)/lef flow/withdrawn_memories.txt $(TOP)/released.txt $@ $(TOP_RTL)

# the top's synthesis, which keeps the queues and line stages whole, and its
# layout
include flow/top/top.mk

.PHONY: top-synth
top-synth: $(TOP)/kept/synth.v

# checks seen failing on bad inputs from tests/cases
.PHONY: test-checks
test-checks: $(SLICE)/tests/checks.pass

$(eval $(call stamped,$(SLICE)/tests/checks.pass,scripts/check_targets.tcl scripts/layout_figures.tcl scripts/check_constraints.tcl \
  scripts/check_withdrawn.tcl tools/tools.mk $(SLICE_PLACED).odb $(SLICE_CHECK_INPUTS) $(SLICE_SDCS) \
  $(shell find tests/cases -type f | sort),$(VIEW_SETTINGS),$(SLICE_PLACED).odb))
$(SLICE)/tests/checks.pass:
	@mkdir -p $(@D)
	$(call layout_must_fail,scripts/check_targets.tcl,$(SLICE)/tests/targets.log,is R0.*not MY,\
	  FLOW_MEMORIES=tests/cases/floorplan_bad/memories.txt CHECK_DEF=tests/cases/floorplan_bad/rnf_slice.def)
	@grep -q 'req_in_valid is not on the south edge' $(SLICE)/tests/targets.log
	@grep -q 'chain 0 does not reach scan_out' $(SLICE)/tests/targets.log
	$(call layout_must_fail,scripts/check_constraints.tcl,$(SLICE)/tests/unmatched.log,cfg_old_mode. not found,\
	  CHECK_DB=$(SLICE_PLACED).odb CHECK_SDC=tests/cases/unmatched_name.sdc CHECK_MODE=func)
	$(call layout_must_fail,scripts/check_constraints.tcl,$(SLICE)/tests/unconstrained.log,unconstrained endpoints,\
	  CHECK_DB=$(SLICE_PLACED).odb CHECK_SDC=tests/cases/unconstrained_output.sdc CHECK_MODE=func)
	! tclsh scripts/check_withdrawn.tcl flow/withdrawn_memories.txt tests/cases/withdrawn_list
	@echo "test-checks: every check failed on its bad input"
	@touch $@

# RTL file lists of the design descriptions, from the module hierarchy
.PHONY: design-files
design-files:
	python3 scripts/design_files.py design.json designs/rnf_slice.json

# ---------------------------------------------------------------------------
# sign-off before routing: constraints and taps of each level

.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: $(SLICE_PLACED).odb
	signoff run signoff/rnf_slice.toml --early $(SLICE_PLACED).def

early-top: $(TOP)/kept/synth.v
	signoff run signoff/sawatch_rnf.toml --early $(TOP)/kept/synth.v

# whole sign-off of the slice, outside CI
.PHONY: signoff-slice
signoff-slice: slice
	signoff run signoff/rnf_slice.toml -j $(THREADS)

# ---------------------------------------------------------------------------
# continuous integration: the slice through placement with its checks,
# equivalence of its placed netlist, and the early sign-off of both levels

.PHONY: ci ci-flow ci-equiv ci-early check-design-files
check-design-files:
	python3 scripts/design_files.py --check design.json designs/rnf_slice.json

ci-flow: check-design-files slice-checks test-checks
ci-equiv: slice-equiv
ci-early: early
ci: ci-flow ci-equiv ci-early

# ---------------------------------------------------------------------------
# the README's test command: sign-off's function checks on both levels, then
# the CI flow targets above

.PHONY: test
test:
	bash scripts/test.sh

# protocol models, outside CI
include protocol/model.mk

# the project's own checks beside sign-off (flat timing, clock tree, layout
# targets, scan shift, reset simulation)
include scripts/own_checks.mk

# cells and flops of each level by unit, for the plan's split
include scripts/unit_split.mk

# views and files of both levels for chip integration
include flow/handoff.mk

# Every level from a clean checkout to GDS, the sign-off command on each (the
# slice first, since the top's levels check reads its run), then the
# project's own checks. The slice's sign-off run goes on beside the top's
# layout, which needs only the slice's views. Outside CI; each part runs
# even if an earlier one fails, the target fails if any did, and each part's
# start and end times go to build/signoff.times.
.PHONY: signoff
signoff:
	@status=0; mkdir -p build; : > build/signoff.times; \
	part() { local name=$$1; shift; echo "$$name start $$(date -u +%FT%TZ)" >> build/signoff.times; \
	  "$$@" || { status=1; echo "$$name FAILED" >> build/signoff.times; }; \
	  echo "$$name end $$(date -u +%FT%TZ)" >> build/signoff.times; }; \
	part slice-layout $(MAKE) slice; \
	part slice-signoff-and-top-layout $(MAKE) -j2 --output-sync=target signoff-slice top; \
	part top-signoff $(MAKE) signoff-top; \
	part own-checks $(MAKE) own-checks; \
	cat build/signoff.times; \
	exit $$status
