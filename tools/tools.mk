# The team's tools: gatesyn (synthesis), laypnr (layout), eqcheck
# (equivalence). The Makefile calls them only through these variables and
# recipes, so a change of tools stays in this folder.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# versions, part of every stage's content stamp
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null | head -1)

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the same synthesis, with the modules named in SYNTH_KEEP left whole
SYNTH_KEPT_SCRIPT := tools/synth_kept.tcl

# settings of the layout tool itself for the top's stages
TOP_LAYOUT_HOOK := tools/top_layout_hook.tcl

# options of the layout tool itself for the slice's stages
SLICE_LAYOUT_HOOK := tools/slice_layout_hook.tcl

# options of the layout tool itself for the top's ECO rounds alone, so that
# a change to them leaves the stages before the ECO as they are
TOP_ECO_HOOK := tools/top_eco_hook.tcl

# $(call synthesize,TOP,RTL,FOLDER,SDC,LIBS,MEMORY_LIST,BLACKBOXES)
# Writes FOLDER/synth.v, the stages that guide the equivalence checker in
# FOLDER/synth_stages and reports in FOLDER/reports. The RTL is copied to
# FOLDER/rtl first, so that the equivalence check proves the netlist against
# the very text it was built from.
define synthesize
	rm -rf $(3)/synth_stages $(3)/rtl
	mkdir -p $(3)/reports $(3)/logs $(3)/rtl
	cp $(2) $(3)/rtl/
	SYNTH_TOP='$(1)' SYNTH_FILES='$(addprefix $(3)/rtl/,$(notdir $(2)))' SYNTH_SDC='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_MACRO_LIBS="$$(sed 's|.*|$(PLATFORM)/lib/NLDM/&.lib|' $(6))" SYNTH_BLACKBOXES='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_OUT='$(3)/synth.v.tmp' SYNTH_STAGES='$(3)/synth_stages' SYNTH_REPORTS='$(3)/reports' \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(3)/logs/synth.log 2>&1 || { tail -20 $(3)/logs/synth.log; exit 1; }
	mv $(3)/synth.v.tmp $(3)/synth.v
endef

# $(call layout,SCRIPT,LOG) runs one layout stage; the FLOW_* variables are
# exported by the Makefile.
define layout
	$(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call equivalence,TOP,RTL,FOLDER,LAYOUT_DB,MEMORY_LIST,BUDGET_S,BLACKBOXES)
# Proves the layout's netlist equal to the RTL with eqcheck, with scan_en
# held at 0 and the scan outputs off both designs. Hardened blocks named in
# BLACKBOXES are compared at their pins, as in synthesis. eqcheck refuses
# paths through symbolic links and inputs in its own folder, so it runs in
# the real folder with its inputs one level below.
define equivalence
	rm -rf $(3)/equiv
	mkdir -p $(3)/equiv/in
	for file in $(2); do cmp -s $$file $(3)/rtl/$$(basename $$file) \
	  || { echo "equivalence: $$file changed after synthesis"; exit 1; }; done
	$(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
	  $(foreach lib,$(SS_LIBS),--lib $(lib)) \
	  $$(sed 's|.*|--lib $(PLATFORM)/lib/NLDM/&.lib|' $(5)) \
	  $(foreach box,$(7),--blackbox $(box)) --remove-port scan_out --findings $(3)/equiv/in/findings.txt \
	  -o $(3)/equiv/in/ref.v $(addprefix $(3)/rtl/,$(notdir $(2))) > $(3)/equiv/ref.log 2>&1 || { tail -20 $(3)/equiv/ref.log; exit 1; }
	EQUIV_DB=$(4) EQUIV_OUT=$(3)/equiv/in/net.v \
	  $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit tools/equiv_netlist.tcl > $(3)/equiv/netlist.log 2>&1 \
	  || { tail -20 $(3)/equiv/netlist.log; exit 1; }
	cp -r $(3)/synth_stages $(3)/equiv/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(6)|' \
	  -e "s|@LIBS@|$$(echo $(SS_LIBS) $$(sed 's|.*|$(PLATFORM)/lib/NLDM/&.lib|' $(5)) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
	  tools/equiv_job.yaml > $(3)/equiv/job.yaml
	cd $$(realpath $(3)/equiv) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; echo "equivalence: FAIL"; exit 1; }
	tail -5 $(3)/equiv/run.log
endef

# $(call layout_must_fail,SCRIPT,LOG,TEXT,SETTINGS) passes only if the stage
# fails and its log holds TEXT, for tests of the checks on bad inputs.
define layout_must_fail
	! env $(4) $(LAYOUT_TOOL) -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { echo "$(1) passed a bad input"; exit 1; }
	grep -q -e '$(3)' $(2) || { echo "$(1) failed without '$(3)'"; tail -20 $(2); exit 1; }
	@echo "$(1) failed as it should: $$(grep -m1 -e '$(3)' $(2))"
endef
