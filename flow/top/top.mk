# sawatch_rnf synthesis and layout with the slices as blocks. The Makefile
# includes this file.

# slice views from the routed slice: placement at the slow corner, and
# each corner from the clock tree on
SLICE_VIEW_LEF := $(SLICE_VIEWS)/rnf_slice.lef
SLICE_VIEW_LIBS := $(SLICE_VIEWS)/rnf_slice_SS.lib
slice_view_lib = $(SLICE_VIEWS)/rnf_slice_$(1).lib

TOP_LAYOUT_INPUTS := flow/common.tcl flow/top/settings.tcl flow/top/bands.tcl flow/top/clock.tcl $(TOP_SDCS) $(TOP)/memories.txt \
  $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIBS) $(TOP_LAYOUT_HOOK)

# The layout takes a netlist in which each slice's staging queues and line
# stages stay whole. Flattened, synthesis merges the read selects of all
# slices into shared gates, and the south band then carries every staged
# beat of every slice to the middle of the die.
TOP_KEEP := rnf_line_stage rnf_queue
TOP_LAYOUT_NETLIST ?= $(TOP)/kept/synth.v

$(TOP)/kept/synth.stamp: FORCE $(TOP)/memories.txt
	+@sh scripts/stamp.sh $@ $(TOP_RTL) $(SYNTH_SCRIPT) tools/synth_kept.tcl tools/tools.mk $(TOP_SDCS) $(TOP)/memories.txt \
	  -- $(FLOW_SETTINGS) $(SYNTH_DONT_USE) $(TOP_KEEP)

$(TOP)/kept/synth.v: SYNTH_SCRIPT := tools/synth_kept.tcl
$(TOP)/kept/synth.v: export SYNTH_KEEP := $(TOP_KEEP)
$(TOP)/kept/synth.v: $(TOP)/kept/synth.stamp
	$(call synthesize,sawatch_rnf,$(TOP_RTL),$(TOP)/kept,$(TOP_SDC),$(SS_LIBS),$(TOP)/memories.txt,rnf_slice)

# layout stages: name, script, input
top_stage_script.1_floorplan := flow/top/floorplan.tcl
top_stage_script.2_pdn := flow/top/pdn.tcl
top_stage_script.3_scan_swap := flow/scan_swap.tcl
top_stage_script.4_global_place := flow/top/global_place.tcl
top_stage_script.5_scan_stitch := flow/top/scan_stitch.tcl
top_stage_script.6_detail_place := flow/top/detail_place.tcl
top_stage_input.1_floorplan := $(TOP_LAYOUT_NETLIST)
top_stage_input.2_pdn := $(TOP)/1_floorplan.odb
top_stage_input.3_scan_swap := $(TOP)/2_pdn.odb
top_stage_input.4_global_place := $(TOP)/3_scan_swap.odb
top_stage_input.5_scan_stitch := $(TOP)/4_global_place.odb
top_stage_input.6_detail_place := $(TOP)/5_scan_stitch.odb

# Mean latency of the routed slice's registers behind its clock pin, by
# corner, which the top's registers are balanced to.
$(eval $(call stamped,$(TOP)/slice_latency.txt,flow/top/slice_latency.tcl flow/common.tcl flow/slice/settings.tcl \
  $(SLICE)/final.odb $(SLICE)/final.spef $(SLICE)/memories.txt $(SLICE_VIEW_SDCS),$(VIEW_SETTINGS) $(SS_LIBS) $(FF_LIBS),\
  $(SLICE)/final.odb $(SLICE)/memories.txt $(SLICE_VIEW_SDCS)))
$(TOP)/slice_latency.txt:
	@mkdir -p $(TOP)/logs
	FLOW_LEVEL=rnf_slice FLOW_LEVEL_DIR=slice FLOW_MEMORIES=$(SLICE)/memories.txt FLOW_CORNERS='SS FF' \
	FLOW_SDC=$(SLICE_VIEWS)/sdc/rnf_slice.func.sdc FLOW_SPEF=$(SLICE)/final.spef FLOW_INPUT=$(SLICE)/final.odb FLOW_OUTPUT=$@ \
	$(call layout,flow/top/slice_latency.tcl,$(TOP)/logs/slice_latency.log)

top_stage_script.7_clock_tree := flow/top/clock_tree.tcl
top_stage_script.8_global_route := flow/top/global_route.tcl
top_stage_script.9_detail_route := flow/top/detail_route.tcl
top_stage_script.10_eco := flow/top/eco.tcl
top_stage_script.10_eco_2 := flow/top/eco.tcl
top_stage_script.10_eco_3 := flow/top/eco.tcl
top_stage_script.11_fill := flow/top/fill.tcl
top_stage_script.final := flow/top/final.tcl
top_stage_input.7_clock_tree := $(TOP)/6_detail_place.odb
top_stage_input.8_global_route := $(TOP)/7_clock_tree.odb
top_stage_input.9_detail_route := $(TOP)/8_global_route.odb
top_stage_input.10_eco := $(TOP)/9_detail_route.odb
top_stage_input.10_eco_2 := $(TOP)/10_eco.odb
top_stage_input.10_eco_3 := $(TOP)/10_eco_2.odb
top_stage_input.11_fill := $(TOP)/10_eco_3.odb
top_stage_input.final := $(TOP)/11_fill.odb

# From the clock tree on, the stages time the slow and fast corners
# together, with the slice's view of each, and the final reports add the
# typical one.
TOP_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
  7_clock_tree 8_global_route 9_detail_route 10_eco 10_eco_2 10_eco_3 11_fill final
$(foreach stage,7_clock_tree 8_global_route 9_detail_route 10_eco 10_eco_2 10_eco_3 11_fill,$(eval top_stage_corners.$(stage) := SS FF))
top_stage_corners.final := SS TT FF
top_stage_extra.7_clock_tree := $(TOP)/slice_latency.txt flow/scan_order.tcl $(TOP)/5_scan_stitch.chains
$(TOP)/7_clock_tree.odb: export FLOW_SCAN_CHAINS := $(TOP)/5_scan_stitch.chains
$(TOP)/5_scan_stitch.chains: $(TOP)/5_scan_stitch.odb ;

# The ECO and the final stage time the routed top on its parasitics as
# sign-off extracts them, those of the routed and of the filled stage. A
# second ECO round repairs what the first one's new wires changed: after the
# first, whose clock branch moves took 3,939 hold buffers, ten cluster
# inputs missed hold at the fast corner by up to 3.7 ps. The first two
# rounds move clock branches as well, on extracted wires, which leaves the
# moved branches' new wires untimed until the next extraction; the third
# moves none and repairs what those wires changed.
top_stage_spef.10_eco := $(TOP)/9_detail_route.spef
top_stage_spef.10_eco_2 := $(TOP)/10_eco.spef
top_stage_spef.10_eco_3 := $(TOP)/10_eco_2.spef
top_stage_extra.10_eco_2 := $(top_stage_spef.10_eco_2) $(TOP_ECO_HOOK) flow/top/port_hold.tcl
top_stage_extra.10_eco_3 := $(top_stage_spef.10_eco_3) $(TOP_ECO_HOOK) flow/top/port_hold.tcl
top_stage_spef.final := $(TOP)/11_fill.spef
top_stage_extra.10_eco := $(top_stage_spef.10_eco) $(TOP_ECO_HOOK) flow/top/port_hold.tcl
top_stage_extra.final := $(top_stage_spef.final) flow/top/port_hold.tcl

TOP_EXTRACTED := $(sort $(foreach stage,$(TOP_STAGES),$(top_stage_spef.$(stage))))
$(foreach spef,$(TOP_EXTRACTED),$(eval $(call stamped,$(spef),flow/top/extract.tcl $(spef:.spef=.def) $(SLICE_VIEW_LEF),\
  $(OPENROAD_VERSION) $(VT_TAGS),$(spef:.spef=.odb) $(SLICE_VIEW_LEF))))
$(TOP_EXTRACTED): $(TOP)/%.spef:
	FLOW_PLATFORM=$(PLATFORM) FLOW_VT_TAGS='$(VT_TAGS)' FLOW_SLICE_LEF=$(SLICE_VIEW_LEF) \
	FLOW_INPUT=$(TOP)/$*.def FLOW_OUTPUT=$@.tmp \
	openroad -no_splash -exit flow/top/extract.tcl > $(TOP)/logs/$*_extract.log 2>&1 || { tail -20 $(TOP)/logs/$*_extract.log; exit 1; }
	mv $@.tmp $@

define top_stage
$(TOP)/$(1).stamp: FORCE $(top_stage_input.$(1)) $(TOP_LAYOUT_INPUTS) $(top_stage_extra.$(1)) \
  $(foreach corner,$(top_stage_corners.$(1)),$(call slice_view_lib,$(corner)))
	+@sh scripts/stamp.sh $$@ $(top_stage_script.$(1)) $(top_stage_input.$(1)) $(TOP_LAYOUT_INPUTS) $(top_stage_extra.$(1)) \
	  $(foreach corner,$(top_stage_corners.$(1)),$(call slice_view_lib,$(corner))) \
	  -- $(FLOW_SETTINGS) $(top_stage_corners.$(1)) $(foreach corner,$(top_stage_corners.$(1)),$($(corner)_LIBS))

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "sawatch_rnf: $(1)"
	FLOW_LEVEL=sawatch_rnf FLOW_LEVEL_DIR=top FLOW_MEMORIES=$(TOP)/memories.txt \
	FLOW_SLICE_LEF=$(SLICE_VIEW_LEF) FLOW_SLICE_LIBS='$(SLICE_VIEW_LIBS)' \
	$(foreach corner,$(top_stage_corners.$(1)),FLOW_SLICE_LIB_$(corner)=$(call slice_view_lib,$(corner))) \
	FLOW_CORNERS='$(top_stage_corners.$(1))' FLOW_SLICE_LATENCY=$(TOP)/slice_latency.txt FLOW_TOOL_HOOK=$(TOP_LAYOUT_HOOK) FLOW_ECO_HOOK=$(TOP_ECO_HOOK) \
	FLOW_SPEF=$(top_stage_spef.$(1)) \
	FLOW_SDC=$(TOP_SDC) FLOW_NETLIST=$(TOP_LAYOUT_NETLIST) FLOW_INPUT=$(top_stage_input.$(1)) \
	FLOW_OUTPUT=$(TOP)/$(1) FLOW_REPORTS=$(TOP)/reports \
	$(call layout,$(top_stage_script.$(1)),$(TOP)/logs/$(1).log)
endef
$(foreach stage,$(TOP_STAGES),$(eval $(call top_stage,$(stage))))

$(TOP)/power_sources.toml: $(TOP)/2_pdn.odb

# Picture of the placed top; the file under doc/images is a copy of it.
$(eval $(call stamped,$(TOP)/reports/placed.png,flow/top/image.tcl $(TOP)/6_detail_place.def $(SLICE_VIEW_LEF),\
  $(OPENROAD_VERSION) $(VT_TAGS),$(TOP)/6_detail_place.odb $(SLICE_VIEW_LEF)))
$(TOP)/reports/placed.png:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM) FLOW_VT_TAGS='$(VT_TAGS)' FLOW_SLICE_LEF=$(SLICE_VIEW_LEF) \
	FLOW_INPUT=$(TOP)/6_detail_place.def FLOW_OUTPUT=$@ FLOW_IMAGE_WIDTH=1000 \
	openroad -no_splash -exit flow/top/image.tcl > $(TOP)/logs/image.log 2>&1 || { tail -20 $(TOP)/logs/image.log; exit 1; }

.PHONY: top-floorplan top-gpl top-place top-cts top-route top-final top-image
top-floorplan: $(TOP)/2_pdn.odb
top-gpl: $(TOP)/5_scan_stitch.odb
top-place: $(TOP)/6_detail_place.odb
top-cts: $(TOP)/7_clock_tree.odb
top-route: $(TOP)/9_detail_route.odb
top-final: $(TOP)/final.odb
top-image: $(TOP)/reports/placed.png

# The layout of the final database: kit cells and the slice as instances,
# the slice's own GDS merged in as its cell. The register files have no
# layout and stay empty. The LEF paths are absolute, since KLayout takes
# relative ones from the DEF's folder.
TOP_LEFS := $(SLICE_CELL_LEFS) $(abspath $(SLICE_VIEW_LEF))

$(eval $(call stamped,$(TOP)/final.gds,flow/top/gds.py $(TOP)/final.def $(SLICE)/final.gds $(SLICE_VIEW_LEF),\
  $(KLAYOUT_VERSION) $(PLATFORM)/KLayout/asap7.lyt $(SLICE_CELL_LEFS) $(SLICE_GDS_CELLS),$(TOP)/final.odb $(SLICE)/final.gds $(SLICE_VIEW_LEF)))
$(TOP)/final.gds:
	@echo "sawatch_rnf: gds"
	klayout -zz -r flow/top/gds.py -rd def_file=$(TOP)/final.def -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(TOP_LEFS)" -rd cell_files='$(SLICE_GDS_CELLS)' -rd block_file=$(SLICE)/final.gds -rd block=rnf_slice \
	  -rd empty='fakeregfile_.*' -rd out_file=$@.tmp > $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# Picture of the routed top; doc/images/sawatch_rnf.png is a copy of it.
$(eval $(call stamped,$(TOP)/reports/final.png,flow/top/image.tcl $(TOP)/final.def $(SLICE_VIEW_LEF),\
  $(OPENROAD_VERSION) $(VT_TAGS),$(TOP)/final.odb $(SLICE_VIEW_LEF)))
$(TOP)/reports/final.png:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM=$(PLATFORM) FLOW_VT_TAGS='$(VT_TAGS)' FLOW_SLICE_LEF=$(SLICE_VIEW_LEF) \
	FLOW_INPUT=$(TOP)/final.def FLOW_OUTPUT=$@ FLOW_IMAGE_WIDTH=1000 FLOW_IMAGE_ROUTED=1 \
	openroad -no_splash -exit flow/top/image.tcl > $(TOP)/logs/final_image.log 2>&1 || { tail -20 $(TOP)/logs/final_image.log; exit 1; }

# Sign-off feeds the mesh at the bump pads that the power grid stage found
# under the bump array. Its copy under signoff/ is committed, so that the
# configuration reads without a build, and follows the grid here.
$(TOP)/power_toml.stamp: FORCE $(TOP)/power_sources.toml
	+@sh scripts/stamp.sh -k signoff/sawatch_rnf.power.toml $@ $(TOP)/power_sources.toml

signoff/sawatch_rnf.power.toml: $(TOP)/power_toml.stamp
	{ echo "# Feed points of the top's M9 mesh under the bump pads, as the power grid stage finds them"; cat $<; } > $@

# equivalence of the placed top with the RTL, the slices compared at their
# pins
$(TOP)/equiv.pass: export FLOW_LEVEL := sawatch_rnf
$(TOP)/equiv.pass: export FLOW_LEVEL_DIR := top
$(TOP)/equiv.pass: export FLOW_MEMORIES := $(TOP)/memories.txt
$(TOP)/equiv.pass: export FLOW_SLICE_LEF := $(SLICE_VIEW_LEF)
$(TOP)/equiv.pass: export FLOW_SLICE_LIBS := $(SLICE_VIEW_LIBS)
$(eval $(call stamped,$(TOP)/equiv.pass,$(TOP)/6_detail_place.odb $(TOP)/kept/synth.v $(TOP_RTL) $(TOP)/memories.txt \
  $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIBS) $(EQUIV_INPUTS),$(VIEW_SETTINGS),$(TOP)/6_detail_place.odb $(SLICE_VIEW_LEF) $(SLICE_VIEW_LIBS)))
$(TOP)/equiv.pass:
	@echo "sawatch_rnf: equivalence"
	$(call equivalence,sawatch_rnf,$(TOP_RTL),$(TOP)/kept,$(TOP)/6_detail_place.odb,$(TOP)/memories.txt,3600,rnf_slice)
	touch $@

.PHONY: top top-gds top-equiv signoff-top
top-equiv: $(TOP)/equiv.pass
top-gds: $(TOP)/final.gds
top: top-gds $(TOP)/reports/final.png signoff/sawatch_rnf.power.toml

# whole sign-off of the top, outside CI, after that of the slice
signoff-top: top
	signoff run signoff/sawatch_rnf.toml -j $(THREADS)
