# hand-off views for chip integration
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := detect_partition bullace_mrx
HANDOFF_CORNERS := slow typ fast
HANDOFF_EXTRACTIONS := min typ max
# capacitance of each extraction corner against the nominal rules, as sign-off extracts them
CAPACITANCE_SCALE_min := 0.88
CAPACITANCE_SCALE_max := 1.12

# the partition's LEF and Liberty are the views that the top was built and signed off against
PARTITION_HANDOFF := $(HANDOFF)/detect_partition

# $(call handoff_rules,LEVEL[,DESIGN,LEVEL_BUILD,FUNC_SDC])
# An ECO level is another level's design, laid out with that level's settings and constraints in a build
# folder of its own, and FUNC_SDC adds to its functional constraints. Its views keep the design's file
# names in a folder named after the level.
define handoff_rules
$(eval H := $(HANDOFF)/$(1))
$(eval DESIGN := $(or $(2),$(1)))
$(eval LEVEL_BUILD := $(or $(3),$(BUILD)/$(1)))
$(eval LOGS := $(HANDOFF)/logs/$(1))
$(eval READBACK := $(HANDOFF)/readback/$(1))
$(eval MODES_$(1) := $(sort $(basename $(notdir $(wildcard constraints/$(DESIGN)/*.sdc)))))
$(eval FILES_$(1) := $(DESIGN).gds:gds:- $(DESIGN).lef:lef:- $(DESIGN).v:netlist:- \
    $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib:liberty:$(corner)) \
    $(foreach extraction,$(HANDOFF_EXTRACTIONS),$(DESIGN)_$(extraction).spef:spef:$(extraction)) \
    $(foreach mode,$(MODES_$(1)),$(DESIGN)_$(mode).sdc:sdc:$(mode)))

# the final stage writes the netlist and the nominal SPEF beside its GDS
$(H)/$(DESIGN).gds: $(LEVEL_BUILD)/final/final.gds
	@mkdir -p $(H)
	cp $$< $$@
$(H)/$(DESIGN).v: $(LEVEL_BUILD)/final/final.gds
	@mkdir -p $(H)
	cp $(LEVEL_BUILD)/final/final.v $$@
$(H)/$(DESIGN)_typ.spef: $(LEVEL_BUILD)/final/final.gds
	@mkdir -p $(H)
	cp $(LEVEL_BUILD)/final/final.spef $$@
$(H)/$(DESIGN)_min.spef $(H)/$(DESIGN)_max.spef: $(H)/$(DESIGN)_%.spef: $(H)/$(DESIGN)_typ.spef flow/handoff/scale_spef.py
	$(PYTHON_EXE) flow/handoff/scale_spef.py $$< $$@ $$(CAPACITANCE_SCALE_$$*)

# constraints of each mode, resolved on the layout, so that they need neither the flow nor sign-off
$(H)/$(DESIGN)_%.sdc: constraints/$(DESIGN)/%.sdc $(LEVEL_BUILD)/eco/eco.odb $(H)/$(DESIGN)_max.spef flow/handoff/constraints.tcl
	@mkdir -p $(LOGS)
	MODE=$$* SPEF=$(H)/$(DESIGN)_max.spef OUTPUT=$$@ $$(call layout,$(DESIGN),flow/handoff/constraints.tcl,$(LOGS)/sdc_$$*.log,,$(BLOCK_LEF_$(DESIGN)),$(BLOCK_LIB_$(DESIGN)),$(3))

# an ECO level's own functional constraints
$(if $(4),
$(H)/$(DESIGN)_func.sdc: $(4)
$(H)/$(DESIGN)_func.sdc: private export EXTRA_SDC := $(4)
)

# The list of what the folder holds, written once every view is there. An ECO level's views carry the
# base level's names, so its list also names its sign-off configuration and the layout files of its own
# build that the views were written from.
$(eval SOURCES_$(1) := $(if $(3),signoff/$(1).toml $(LEVEL_BUILD)/eco/eco.odb $(addprefix $(LEVEL_BUILD)/final/,final.gds final.v final.spef)))
$(H)/manifest.tsv: $(addprefix $(H)/,$(foreach file,$(FILES_$(1)),$(word 1,$(subst :, ,$(file))))) flow/handoff/manifest.py $(SOURCES_$(1))
	$(PYTHON_EXE) flow/handoff/manifest.py $(1) $(H) signoff/$(1).toml $(FILES_$(1))$(foreach source,$(SOURCES_$(1)), --source $(source))

# read back: the LEF and GDS into layout databases, then every corner and mode into timing
$(READBACK)/lef.tsv: $(H)/$(DESIGN).lef flow/handoff/read_lef.tcl
	@mkdir -p $(READBACK) $(LOGS)
	HANDOFF_DIR=$(H) REPORT=$$@.part $$(call readback,$(DESIGN),flow/handoff/read_lef.tcl,$(LOGS)/read_lef.log,,)
	@mv $$@.part $$@

$(READBACK)/gds.rpt: $(H)/$(DESIGN).gds $(READBACK)/lef.tsv flow/handoff/read_gds.py
	$(PYTHON_EXE) flow/handoff/read_gds.py $(DESIGN) $(H)/$(DESIGN).gds $(READBACK)/lef.tsv $$@.part > $(LOGS)/read_gds.log 2>&1 || \
	    { cat $(LOGS)/read_gds.log; exit 1; }
	@! grep -i warning $(LOGS)/read_gds.log
	@mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES_$(1)),
$(READBACK)/timing_$(corner)_$(mode).rpt: $(H)/manifest.tsv $(READBACK)/lef.tsv flow/handoff/read_timing.tcl $(if $(filter bullace_mrx,$(DESIGN)),$(PARTITION_HANDOFF)/manifest.tsv)
	CORNER=$(corner) MODE=$(mode) HANDOFF_DIR=$(H) LEF_PINS=$(READBACK)/lef.tsv REPORT=$$@.part \
	    $$(call readback,$(DESIGN),flow/handoff/read_timing.tcl,$(LOGS)/read_timing_$(corner)_$(mode).log,$(HANDOFF_LEF_$(DESIGN)),$(HANDOFF_LIB_$(DESIGN)))
	@mv $$@.part $$@
))

$(READBACK)/summary.rpt: $(READBACK)/gds.rpt $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES_$(1)),$(READBACK)/timing_$(corner)_$(mode).rpt))
	@{ cat $(READBACK)/gds.rpt; echo; \
	   for report in $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES_$(1)),$(READBACK)/timing_$(corner)_$(mode).rpt)); do \
	       sed -n 2p $$$$report; done | sort -u | sed '1i level\tcorner\tmode\textraction\tsetup_ns\tsetup_endpoint\thold_ns\thold_endpoint'; echo; \
	   sed -n '/^interface/,$$$$p' $(READBACK)/timing_slow_func.rpt; } > $$@
	@cat $$@

handoff-$(1): $(H)/manifest.tsv $(READBACK)/summary.rpt
.PHONY: handoff-$(1)
endef

# At the top, readback links the partition from its own hand-off views, as the chip's timing would.
HANDOFF_LEF_bullace_mrx := $(PARTITION_HANDOFF)/detect_partition.lef
HANDOFF_LIB_bullace_mrx := $(PARTITION_HANDOFF)/detect_partition_slow.lib

# partition views
$(PARTITION_HANDOFF)/detect_partition.lef: $(VIEWS)/detect_partition.lef
	@mkdir -p $(@D)
	cp $< $@
$(PARTITION_HANDOFF)/detect_partition_%.lib: $(VIEWS)/detect_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@

# $(call top_view_rules,LEVEL[,DESIGN,LEVEL_BUILD])
# abstract and timing models of a level at the top, a session a corner, each on its own extraction
define top_view_rules
$(eval H := $(HANDOFF)/$(1))
$(eval DESIGN := $(or $(2),$(1)))
$(eval LEVEL_BUILD := $(or $(3),$(BUILD)/$(1)))
$(eval LOGS := $(HANDOFF)/logs/$(1))
$(H)/$(DESIGN).lef $(H)/$(DESIGN)_slow.lib &: $(LEVEL_BUILD)/eco/eco.odb $(H)/$(DESIGN)_func.sdc $(H)/$(DESIGN)_max.spef flow/handoff/views.tcl
	@mkdir -p $(LOGS)
	CORNER=slow HANDOFF_DIR=$(H) LOG_DIR=$(LOGS) \
	    $$(call layout,$(DESIGN),flow/handoff/views.tcl,$(LOGS)/views_slow.log,,$(BLOCK_LEF_$(DESIGN)),$(BLOCK_LIB_$(DESIGN)),$(3))
$(H)/$(DESIGN)_typ.lib: $(H)/$(DESIGN)_typ.spef
$(H)/$(DESIGN)_fast.lib: $(H)/$(DESIGN)_min.spef
$(H)/$(DESIGN)_typ.lib $(H)/$(DESIGN)_fast.lib: $(H)/$(DESIGN)_%.lib: $(LEVEL_BUILD)/eco/eco.odb $(H)/$(DESIGN)_func.sdc flow/handoff/views.tcl
	@mkdir -p $(LOGS)
	CORNER=$$* HANDOFF_DIR=$(H) LOG_DIR=$(LOGS) \
	    $$(call layout,$(DESIGN),flow/handoff/views.tcl,$(LOGS)/views_$$*.log,,$(BLOCK_LEF_$(DESIGN)),$(BLOCK_LIB_$(DESIGN)),$(3))
endef

$(eval $(call top_view_rules,bullace_mrx))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# the release 1.2 ECO of the top, from its own database and with its own functional constraints
$(eval $(call top_view_rules,$(ECO_LEVEL),bullace_mrx,$(ECO_BUILD)))
$(eval $(call handoff_rules,$(ECO_LEVEL),bullace_mrx,$(ECO_BUILD),constraints/$(ECO_LEVEL)/func.sdc))

# cell lists, as the layout stages read them
CELL_LISTS := $(addprefix flow/cells/,dont_use.txt clock_tree.txt hold_fix.txt filler.txt)
$(HANDOFF)/readback/cells.tsv: $(CELL_LISTS) flow/handoff/check_cells.tcl $(FLOW_COMMON) $(TECH)/sg13g2_tech.lef
	@mkdir -p $(HANDOFF)/readback $(HANDOFF)/logs
	REPORT=$@.part $(call readback,detect_partition,flow/handoff/check_cells.tcl,$(HANDOFF)/logs/cells.log,,)
	@mv $@.part $@
handoff-cells: $(HANDOFF)/readback/cells.tsv
.PHONY: handoff-cells

# both levels and the ECO of the top; the top's views come from its layout on the routed partition
handoff:
	@test "$(ABSTRACT_STAGE)" = route || { echo "handoff: the top must be built on the routed partition (ABSTRACT_STAGE=route)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-cells
	@$(MAKE) --no-print-directory handoff-detect_partition
	@$(MAKE) --no-print-directory handoff-bullace_mrx
	@$(MAKE) --no-print-directory handoff-$(ECO_LEVEL)
.PHONY: handoff
