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

# $(call handoff_rules,LEVEL)
define handoff_rules
$(eval H := $(HANDOFF)/$(1))
$(eval LOGS := $(HANDOFF)/logs/$(1))
$(eval READBACK := $(HANDOFF)/readback/$(1))
$(eval MODES_$(1) := $(sort $(basename $(notdir $(wildcard constraints/$(1)/*.sdc)))))
$(eval FILES_$(1) := $(1).gds:gds:- $(1).lef:lef:- $(1).v:netlist:- \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:liberty:$(corner)) \
    $(foreach extraction,$(HANDOFF_EXTRACTIONS),$(1)_$(extraction).spef:spef:$(extraction)) \
    $(foreach mode,$(MODES_$(1)),$(1)_$(mode).sdc:sdc:$(mode)))

# the final stage writes the netlist and the nominal SPEF beside its GDS
$(H)/$(1).gds: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $(H)
	cp $$< $$@
$(H)/$(1).v: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $(H)
	cp $(BUILD)/$(1)/final/final.v $$@
$(H)/$(1)_typ.spef: $(BUILD)/$(1)/final/final.gds
	@mkdir -p $(H)
	cp $(BUILD)/$(1)/final/final.spef $$@
$(H)/$(1)_min.spef $(H)/$(1)_max.spef: $(H)/$(1)_%.spef: $(H)/$(1)_typ.spef flow/handoff/scale_spef.py
	$(PYTHON_EXE) flow/handoff/scale_spef.py $$< $$@ $$(CAPACITANCE_SCALE_$$*)

# constraints of each mode, resolved on the layout, so that they need neither the flow nor sign-off
$(H)/$(1)_%.sdc: constraints/$(1)/%.sdc $(BUILD)/$(1)/eco/eco.odb $(H)/$(1)_max.spef flow/handoff/constraints.tcl
	@mkdir -p $(LOGS)
	MODE=$$* SPEF=$(H)/$(1)_max.spef OUTPUT=$$@ $$(call layout,$(1),flow/handoff/constraints.tcl,$(LOGS)/sdc_$$*.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

# the list of what the folder holds, written once every view is there
$(H)/manifest.tsv: $(addprefix $(H)/,$(foreach file,$(FILES_$(1)),$(word 1,$(subst :, ,$(file))))) flow/handoff/manifest.py
	$(PYTHON_EXE) flow/handoff/manifest.py $(1) $(H) signoff/$(1).toml $(FILES_$(1))

# read back: the LEF and GDS into layout databases, then every corner and mode into timing
$(READBACK)/lef.tsv: $(H)/$(1).lef flow/handoff/read_lef.tcl
	@mkdir -p $(READBACK) $(LOGS)
	HANDOFF_DIR=$(H) REPORT=$$@.part $$(call readback,$(1),flow/handoff/read_lef.tcl,$(LOGS)/read_lef.log,,)
	@mv $$@.part $$@

$(READBACK)/gds.rpt: $(H)/$(1).gds $(READBACK)/lef.tsv flow/handoff/read_gds.py
	$(PYTHON_EXE) flow/handoff/read_gds.py $(1) $(H)/$(1).gds $(READBACK)/lef.tsv $$@.part > $(LOGS)/read_gds.log 2>&1 || \
	    { cat $(LOGS)/read_gds.log; exit 1; }
	@! grep -i warning $(LOGS)/read_gds.log
	@mv $$@.part $$@

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(MODES_$(1)),
$(READBACK)/timing_$(corner)_$(mode).rpt: $(H)/manifest.tsv $(READBACK)/lef.tsv flow/handoff/read_timing.tcl $(if $(filter bullace_mrx,$(1)),$(PARTITION_HANDOFF)/manifest.tsv)
	CORNER=$(corner) MODE=$(mode) HANDOFF_DIR=$(H) LEF_PINS=$(READBACK)/lef.tsv REPORT=$$@.part \
	    $$(call readback,$(1),flow/handoff/read_timing.tcl,$(LOGS)/read_timing_$(corner)_$(mode).log,$(HANDOFF_LEF_$(1)),$(HANDOFF_LIB_$(1)))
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

# top views, a session a corner, each timed on its own extraction corner
TOP_HANDOFF := $(HANDOFF)/bullace_mrx
$(TOP_HANDOFF)/bullace_mrx.lef $(TOP_HANDOFF)/bullace_mrx_slow.lib &: $(BUILD)/bullace_mrx/eco/eco.odb $(TOP_HANDOFF)/bullace_mrx_func.sdc $(TOP_HANDOFF)/bullace_mrx_max.spef flow/handoff/views.tcl
	@mkdir -p $(HANDOFF)/logs/bullace_mrx
	CORNER=slow HANDOFF_DIR=$(TOP_HANDOFF) LOG_DIR=$(HANDOFF)/logs/bullace_mrx \
	    $(call layout,bullace_mrx,flow/handoff/views.tcl,$(HANDOFF)/logs/bullace_mrx/views_slow.log,,$(BLOCK_LEF_bullace_mrx),$(BLOCK_LIB_bullace_mrx))
$(TOP_HANDOFF)/bullace_mrx_typ.lib: $(TOP_HANDOFF)/bullace_mrx_typ.spef
$(TOP_HANDOFF)/bullace_mrx_fast.lib: $(TOP_HANDOFF)/bullace_mrx_min.spef
$(TOP_HANDOFF)/bullace_mrx_typ.lib $(TOP_HANDOFF)/bullace_mrx_fast.lib: $(TOP_HANDOFF)/bullace_mrx_%.lib: $(BUILD)/bullace_mrx/eco/eco.odb $(TOP_HANDOFF)/bullace_mrx_func.sdc flow/handoff/views.tcl
	@mkdir -p $(HANDOFF)/logs/bullace_mrx
	CORNER=$* HANDOFF_DIR=$(TOP_HANDOFF) LOG_DIR=$(HANDOFF)/logs/bullace_mrx \
	    $(call layout,bullace_mrx,flow/handoff/views.tcl,$(HANDOFF)/logs/bullace_mrx/views_$*.log,,$(BLOCK_LEF_bullace_mrx),$(BLOCK_LIB_bullace_mrx))

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# cell lists, as the layout stages read them
CELL_LISTS := $(addprefix flow/cells/,dont_use.txt clock_tree.txt hold_fix.txt filler.txt)
$(HANDOFF)/readback/cells.tsv: $(CELL_LISTS) flow/handoff/check_cells.tcl $(FLOW_COMMON) $(TECH)/sg13g2_tech.lef
	@mkdir -p $(HANDOFF)/readback $(HANDOFF)/logs
	REPORT=$@.part $(call readback,detect_partition,flow/handoff/check_cells.tcl,$(HANDOFF)/logs/cells.log,,)
	@mv $@.part $@
handoff-cells: $(HANDOFF)/readback/cells.tsv
.PHONY: handoff-cells

# both levels; the top's views come from its layout on the routed partition
handoff:
	@test "$(ABSTRACT_STAGE)" = route || { echo "handoff: the top must be built on the routed partition (ABSTRACT_STAGE=route)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-cells
	@$(MAKE) --no-print-directory handoff-detect_partition
	@$(MAKE) --no-print-directory handoff-bullace_mrx
.PHONY: handoff
