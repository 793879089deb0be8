LEVEL ?= detect_partition
BUILD ?= build
THREADS ?= 2
THREADS_LAYOUT ?= 4
PDK_ROOT ?= /opt/pdk
SDC_HELPER_DIR ?= /opt/signoff
OPENROAD ?= openroad

include tools/tools.mk

.PHONY: all synth floorplan place abstract views picture check cts groute route eco final equiv tech clean FORCE
all: place

KIT := $(PDK_ROOT)/ihp-sg13g2
TECH := $(BUILD)/tech
FLOW_COMMON := flow/common/load.tcl
RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.v))
RTL_TOP := $(sort $(wildcard rtl/top/*.v))

RTL_detect_partition := $(RTL_COMMON) $(RTL_PARTITION)
RTL_bullace_mrx := $(RTL_COMMON) $(RTL_TOP) $(RTL_PARTITION)
BLACKBOXES_bullace_mrx := detect_partition

# the ECO level of release 1.2, built on the routed top
ECO_LEVEL := bullace_mrx_eco1
ECO_SOURCE := $(BUILD)/$(ECO_LEVEL)/source
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)

# the hardened partition, as the top sees it: views of an early stage (floorplan or place), or of
# the routed partition with its GDS
ABSTRACT_STAGE ?= route
ifeq ($(ABSTRACT_STAGE),route)
PARTITION_VIEWS := $(BUILD)/detect_partition/views/detect_partition.lef $(BUILD)/detect_partition/views/detect_partition_slow.lib
BLOCK_GDS_bullace_mrx := $(BUILD)/detect_partition/final/final.gds
else
PARTITION_VIEWS := $(BUILD)/detect_partition/abstract/detect_partition.lef $(BUILD)/detect_partition/abstract/detect_partition_slow.lib
endif
# the hold repair after the tree also reads the routed partition's fast view
ifeq ($(ABSTRACT_STAGE),route)
HOLD_VIEWS_bullace_mrx := $(BUILD)/detect_partition/views/detect_partition_fast.lib
endif
BLOCK_LEF_bullace_mrx := $(word 1,$(PARTITION_VIEWS))
BLOCK_LIB_bullace_mrx := $(word 2,$(PARTITION_VIEWS))
PYTHON_EXE ?= python3
MACRO_LEFS_detect_partition := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
MACRO_LEFS_bullace_mrx := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(BLOCK_LEF_bullace_mrx)

# the last stage that each level's flow reaches, whose netlist is checked against the RTL
LAST_STAGE_detect_partition ?= eco
LAST_STAGE_bullace_mrx ?= eco

# resets of each level, active low, held for the shortest core reset in cycles of clk
RESETS_detect_partition := rst_n
RESETS_bullace_mrx := rst_n axi_aresetn
RESET_CYCLES := 16

# Stages rerun when the content of their inputs changes, not their dates: each stage has a list of input
# hashes that is rewritten only when it differs, and the stage depends on that list. The new list has a
# name of its own, so that two levels built side by side don't race on a shared stage.
# $(call inputs,LIST,FILES,WORDS)
define inputs
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "$(3)"; } > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# technology set-up from the kit
# The layer capacitance is scaled by 1.12, the spread of the kit's max-RC rules over its nominal ones,
# because setup is signed off on the max-RC extraction.
$(eval $(call inputs,$(TECH)/inputs.sha,flow/tech/make_tech.tcl flow/tech/layer_rc_fitted.txt $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules,))
$(TECH)/layer_rc.tcl: $(TECH)/inputs.sha
	tclsh flow/tech/make_tech.tcl $(KIT) $(TECH) 1.12
$(TECH)/sg13g2_tech.lef: $(TECH)/layer_rc.tcl ;

# extraction rules of the slow, typical and fast corners, whose capacitance sign-off scales by the same
# spread
RULES := $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RULES_SCALE_max := 1.12
RULES_SCALE_nom := 1.00
RULES_SCALE_min := 0.88
$(TECH)/rcx_%.rules: flow/tech/scale_rules.py $(RULES)
	@mkdir -p $(TECH)
	python3 flow/tech/scale_rules.py $(RULES) $@ $(RULES_SCALE_$*)
TECH_RULES := $(TECH)/rcx_max.rules $(TECH)/rcx_nom.rules $(TECH)/rcx_min.rules
tech: $(TECH)/layer_rc.tcl $(TECH_RULES)

# $(call floorplan_check,LEVEL,ITEMS,REPORT)
# the floorplan and scan items of the placed level, or its utilization, judged by flow/check_floorplan.tcl;
# the report is written anew on every call, pass or fail, and the log lies beside it
define floorplan_check
@mkdir -p $(dir $(3))
@rm -f $(3)
@( ITEMS=$(2) REPORT=$(3) $(call layout,$(1),flow/check_floorplan.tcl,$(basename $(3)).log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1))) ) > /dev/null; \
    status=$$?; cat $(3) 2>/dev/null; [ $$status -eq 0 ] || echo "log: $(basename $(3)).log"; exit $$status
endef

# $(call level_rules,LEVEL)
define level_rules
$(eval B := $(BUILD)/$(1))
$(eval CELLS := flow/cells/dont_use.txt flow/cells/clock_tree.txt flow/cells/hold_fix.txt)
$(eval LEVEL_FILES := flow/$(1)/setup.tcl constraints/$(1)/func.sdc $(TECH)/layer_rc.tcl $(TECH)/sg13g2_tech.lef $(TECH)/rcx_max.rules $(LAYOUT_HOOKS))
$(eval ROUTED_FILES := constraints/$(1)/shift.sdc $(TECH_RULES) $(LAYOUT_HOOKS))

$(call inputs,$(B)/synth/inputs.sha,$(RTL_$(1)) tools/synth.tcl $(CELLS) $(LEVEL_FILES),$(SYNTHESIS_VERSION) $(BLACKBOXES_$(1)))
$(B)/synth/netlist.v: $(B)/synth/inputs.sha
	$$(call synthesize,$(1),$(RTL_$(1)),$(BLACKBOXES_$(1)),$(B)/synth/synth.log)
	@grep -E "FLOW-040|Chip area" $(B)/synth/synth.log

$(call inputs,$(B)/floorplan/inputs.sha,$(B)/synth/netlist.v $(FLOW_COMMON) flow/common/floorplan.tcl flow/common/pins.tcl flow/common/scan_swap.tcl flow/$(1)/floorplan.tcl $(CELLS) $(LEVEL_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)),$(LAYOUT_VERSION))
$(B)/floorplan/floorplan.odb: $(B)/floorplan/inputs.sha $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1))
	$$(call layout,$(1),flow/common/floorplan.tcl,$(B)/floorplan/floorplan.log,$(B)/synth/netlist.v,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

$(call inputs,$(B)/place/inputs.sha,$(B)/floorplan/floorplan.odb $(FLOW_COMMON) flow/common/place.tcl flow/common/scan_stitch.tcl $(CELLS) $(LEVEL_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)),$(LAYOUT_VERSION) $(THREADS_LAYOUT))
$(B)/place/place.odb: $(B)/place/inputs.sha
	$$(call layout,$(1),flow/common/place.tcl,$(B)/place/place.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

$(call inputs,$(B)/cts/inputs.sha,$(B)/place/place.odb $(FLOW_COMMON) flow/common/cts.tcl $(wildcard flow/$(1)/clock.tcl) $(CELLS) $(LEVEL_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)) $(HOLD_VIEWS_$(1)),$(LAYOUT_VERSION) $(THREADS_LAYOUT))
$(B)/cts/cts.odb: $(B)/cts/inputs.sha
	$$(call layout,$(1),flow/common/cts.tcl,$(B)/cts/cts.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

$(call inputs,$(B)/groute/inputs.sha,$(B)/cts/cts.odb $(FLOW_COMMON) flow/common/groute.tcl $(CELLS) $(LEVEL_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)),$(LAYOUT_VERSION) $(THREADS_LAYOUT))
$(B)/groute/groute.odb: $(B)/groute/inputs.sha
	$$(call layout,$(1),flow/common/groute.tcl,$(B)/groute/groute.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

$(call inputs,$(B)/route/inputs.sha,$(B)/groute/groute.odb $(FLOW_COMMON) flow/common/route.tcl $(CELLS) flow/cells/filler.txt $(LEVEL_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)),$(LAYOUT_VERSION) $(THREADS_LAYOUT))
$(B)/route/route.odb: $(B)/route/inputs.sha
	$$(call layout,$(1),flow/common/route.tcl,$(B)/route/route.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

# repair of the last violations on the routed database
$(call inputs,$(B)/eco/inputs.sha,$(B)/route/route.odb $(FLOW_COMMON) flow/common/eco.tcl $(CELLS) flow/cells/filler.txt $(LEVEL_FILES) $(ROUTED_FILES) $(BLOCK_LEF_$(1)) $(BLOCK_LIB_$(1)) $(HOLD_VIEWS_$(1)),$(LAYOUT_VERSION) $(THREADS_LAYOUT))
$(B)/eco/eco.odb: $(B)/eco/inputs.sha
	$$(call layout,$(1),flow/common/eco.tcl,$(B)/eco/eco.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

# the routed database as sign-off reads it, and its GDS with the cells' and blocks' layouts
$(B)/final/final.gds: $(B)/eco/eco.odb flow/common/gds.py $(BLOCK_GDS_$(1))
	@mkdir -p $(B)/final
	cp $(B)/eco/eco.def $(B)/final/final.def
	cp $(B)/eco/$(1).v $(B)/final/final.v
	cp $(B)/eco/$(1).spef $(B)/final/final.spef
	$(PYTHON_EXE) flow/common/gds.py $(KIT) $(TECH)/sg13g2_tech.lef $(B)/final/final.def $$@ $(MACRO_LEFS_$(1)) $(BLOCK_GDS_$(1)) \
	    > $(B)/final/gds.log 2>&1 || { cat $(B)/final/gds.log; exit 1; }

# netlists of the layout, from the routed stage or written from another stage's database
$(B)/route/$(1).v: $(B)/route/route.odb ;
$(B)/eco/$(1).v: $(B)/eco/eco.odb ;
$(B)/groute/$(1).v: $(B)/groute/groute.odb flow/common/netlist.tcl
	STAGE=groute $$(call layout,$(1),flow/common/netlist.tcl,$(B)/groute/netlist.log,,$(BLOCK_LEF_$(1)),$(BLOCK_LIB_$(1)))

# equivalence of the last netlist with the RTL, at the SRAMs' and partitions' pins; NETLIST_$(1)
# names another netlist
$(eval NETLIST_$(1) ?= $(B)/$(LAST_STAGE_$(1))/$(1).v)
equiv-$(1): $(NETLIST_$(1)) $(B)/synth/netlist.v
	@mkdir -p $(B)/equiv
	$$(call equivalence,$(1),$(RTL_$(1)),$(BLACKBOXES_$(1)),$(NETLIST_$(1)),$(RESETS_$(1)),$(B)/equiv/equiv.log)

$(B)/place/place.png: $(B)/place/place.odb flow/common/picture.tcl
	LEVEL=$(1) DEF=$(B)/place/place.def IMAGE=$$@ TECH_DIR=$(TECH) PDK_ROOT=$(PDK_ROOT) BLOCK_LEF="$(BLOCK_LEF_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(B)/place/picture.log 2>&1

$(B)/eco/eco.png: $(B)/eco/eco.odb flow/common/picture.tcl
	LEVEL=$(1) DEF=$(B)/eco/eco.def IMAGE=$$@ TECH_DIR=$(TECH) PDK_ROOT=$(PDK_ROOT) BLOCK_LEF="$(BLOCK_LEF_$(1))" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(B)/eco/picture.log 2>&1

synth-$(1): $(B)/synth/netlist.v
floorplan-$(1): $(B)/floorplan/floorplan.odb
place-$(1): $(B)/place/place.odb
picture-$(1): $(B)/place/place.png
routed-picture-$(1): $(B)/eco/eco.png
check-$(1): $(B)/place/place.odb
	$$(call floorplan_check,$(1),floorplan,$(B)/place/check.rpt)
cts-$(1): $(B)/cts/cts.odb
groute-$(1): $(B)/groute/groute.odb
route-$(1): $(B)/route/route.odb
eco-$(1): $(B)/eco/eco.odb
final-$(1): $(B)/final/final.gds
.PHONY: synth-$(1) floorplan-$(1) place-$(1) picture-$(1) check-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) equiv-$(1)
endef

$(eval $(call level_rules,detect_partition))
$(eval $(call level_rules,bullace_mrx))

# partition views for the top from an early stage
ifneq ($(ABSTRACT_STAGE),route)
$(eval $(call inputs,$(BUILD)/detect_partition/abstract/inputs.sha,$(BUILD)/detect_partition/$(ABSTRACT_STAGE)/$(ABSTRACT_STAGE).odb flow/common/abstract.tcl flow/detect_partition/setup.tcl constraints/detect_partition/func.sdc,$(LAYOUT_VERSION) $(ABSTRACT_STAGE)))
$(PARTITION_VIEWS) &: $(BUILD)/detect_partition/abstract/inputs.sha
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(call layout,detect_partition,flow/common/abstract.tcl,$(BUILD)/detect_partition/abstract/abstract.log,,,)
abstract: $(PARTITION_VIEWS)
endif

# views of the routed partition, each corner in a session of its own
VIEWS := $(BUILD)/detect_partition/views
$(eval $(call inputs,$(VIEWS)/inputs.sha,$(BUILD)/detect_partition/eco/eco.odb $(FLOW_COMMON) flow/common/views.tcl flow/detect_partition/setup.tcl constraints/detect_partition/func.sdc $(TECH_RULES),$(LAYOUT_VERSION)))
$(VIEWS)/detect_partition.lef $(VIEWS)/detect_partition_slow.lib &: $(VIEWS)/inputs.sha
	CORNER=slow $(call layout,detect_partition,flow/common/views.tcl,$(VIEWS)/slow.log,,,)
$(VIEWS)/detect_partition_%.lib: $(VIEWS)/inputs.sha
	CORNER=$* $(call layout,detect_partition,flow/common/views.tcl,$(VIEWS)/$*.log,,,)
views: $(VIEWS)/detect_partition.lef $(VIEWS)/detect_partition_slow.lib $(VIEWS)/detect_partition_typ.lib $(VIEWS)/detect_partition_fast.lib

# The project's own checks of a level, each with a report in build/LEVEL/checks. They read what the build
# holds and build nothing, so a missing stage fails them. STAGE, DATABASE or DEF in the environment point
# the floorplan and TopMetal2 checks elsewhere.
# BUILD_CHECKS names another folder for the reports, with DATABASE another layout to check
check-floorplan-%:
	$(call floorplan_check,$*,floorplan,$(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/floorplan.rpt)

check-utilization-%:
	$(call floorplan_check,$*,utilization,$(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/utilization.rpt)

check-topmetal2-%:
	@mkdir -p $(or $(BUILD_CHECKS),$(BUILD)/$*/checks)
	@rm -f $(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/topmetal2.rpt
	@( REPORT=$(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/topmetal2.rpt $(call layout,$*,flow/check_topmetal2.tcl,$(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/topmetal2.log,,$(BLOCK_LEF_$*),$(BLOCK_LIB_$*)) ) > /dev/null; \
	    status=$$?; cat $(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/topmetal2.rpt 2>/dev/null; \
	    [ $$status -eq 0 ] || echo "log: $(or $(BUILD_CHECKS),$(BUILD)/$*/checks)/topmetal2.log"; exit $$status

check-rc-%:
	@mkdir -p $(BUILD)/$*/checks
	@rm -f $(BUILD)/$*/checks/rc_route.tsv $(BUILD)/$*/checks/rc_groute.tsv $(BUILD)/$*/checks/rc.rpt
	@for stage in route groute; do \
	    ( STAGE=$$stage TABLE=$(BUILD)/$*/checks/rc_$$stage.tsv \
	        $(call layout,$*,flow/check_rc.tcl,$(BUILD)/$*/checks/rc_$$stage.log,,$(BLOCK_LEF_$*),$(BLOCK_LIB_$*)) ) > /dev/null || \
	        echo "log: $(BUILD)/$*/checks/rc_$$stage.log"; \
	done; \
	python3 flow/check_rc.py $(BUILD)/$* $(TECH)/layer_rc.tcl $(BUILD)/$*/checks/rc.rpt

check-margins-%:
	@mkdir -p $(BUILD)/$*/checks
	@rm -f $(BUILD)/$*/checks/margins*.rpt $(BUILD)/$*/checks/margins*.tsv
	@status=0; \
	( TABLE=$(BUILD)/$*/checks/margins_routed.tsv \
	    $(call layout,$*,flow/routed_paths.tcl,$(BUILD)/$*/checks/margins_routed.log,,$(BLOCK_LEF_$*),$(BLOCK_LIB_$*)) ) > /dev/null || \
	    { status=1; echo "routed paths failed, log: $(BUILD)/$*/checks/margins_routed.log" >> $(BUILD)/$*/checks/margins.rpt; }; \
	for stage in place cts groute; do \
	    ( STAGE=$$stage REPORT=$(BUILD)/$*/checks/margins_$$stage.rpt \
	        $(call layout,$*,flow/check_margins.tcl,$(BUILD)/$*/checks/margins_$$stage.log,,$(BLOCK_LEF_$*),$(BLOCK_LIB_$*)) ) > /dev/null || \
	        { status=1; echo "log: $(BUILD)/$*/checks/margins_$$stage.log" >> $(BUILD)/$*/checks/margins_$$stage.rpt; }; \
	    cat $(BUILD)/$*/checks/margins_$$stage.rpt >> $(BUILD)/$*/checks/margins.rpt; \
	done; \
	cat $(BUILD)/$*/checks/margins.rpt; exit $$status

# the margin check's tables of both levels ranked by class of endpoint
margin-ranking:
	@python3 flow/rank_margins.py $(BUILD)/bullace_mrx $(BUILD)/detect_partition

# signal nets over 200 um after placement and after global routing, by the units at their ends, and
# where each unit lies along the level
long-nets-%:
	@mkdir -p $(BUILD)/$*/checks
	@rm -f $(BUILD)/$*/checks/long_nets_*.rpt
	@status=0; for stage in place groute; do \
	    ( STAGE=$$stage REPORT=$(BUILD)/$*/checks/long_nets_$$stage.rpt \
	        $(call layout,$*,flow/long_nets.tcl,$(BUILD)/$*/checks/long_nets_$$stage.log,,$(BLOCK_LEF_$*),$(BLOCK_LIB_$*)) ) > /dev/null || \
	        { status=1; echo "log: $(BUILD)/$*/checks/long_nets_$$stage.log"; }; \
	    cat $(BUILD)/$*/checks/long_nets_$$stage.rpt 2>/dev/null; \
	done; exit $$status

# every check of a level, run to the end whatever fails
CHECK_NAMES := floorplan utilization topmetal2 rc margins
checks-%:
	@mkdir -p $(BUILD)/$*/checks
	@rm -f $(BUILD)/$*/checks/summary.new; status=0; for name in $(CHECK_NAMES); do \
	    if $(MAKE) --no-print-directory check-$$name-$* > $(BUILD)/$*/checks/$$name.out 2>&1; then verdict=pass; else verdict=FAIL; status=1; fi; \
	    echo "$$verdict  $$name" | tee -a $(BUILD)/$*/checks/summary.new; \
	    grep -h "^MISS" $(BUILD)/$*/checks/$$name.out | sort -u | head -5 | sed 's/^/    /'; \
	done; \
	mv $(BUILD)/$*/checks/summary.new $(BUILD)/$*/checks/summary.rpt; exit $$status

synth: synth-$(LEVEL)
floorplan: floorplan-$(LEVEL)
place: place-$(LEVEL)
picture: picture-$(LEVEL)
check: check-$(LEVEL)
cts: cts-$(LEVEL)
groute: groute-$(LEVEL)
route: route-$(LEVEL)
eco: eco-$(LEVEL)
final: final-$(LEVEL)
check-floorplan: check-floorplan-$(LEVEL)
check-utilization: check-utilization-$(LEVEL)
check-topmetal2: check-topmetal2-$(LEVEL)
check-rc: check-rc-$(LEVEL)
check-margins: check-margins-$(LEVEL)
long-nets: long-nets-$(LEVEL)
checks: checks-$(LEVEL)
equiv: equiv-$(LEVEL)

# sign-off of a level: its GDS, the scan shift simulation of the routed netlist, the layout checks,
# flat timing and the clock tree check at the top, and the sign-off command, whole; every step runs,
# and the target fails if any of them failed
# $(call signoff_step,NAME,COMMAND)
define signoff_step
if $(2) > $(BUILD)/signoff/$(1).log 2>&1; then echo "pass  $(1)"; else echo "FAIL  $(1) (log $(BUILD)/signoff/$(1).log)"; status=1; fi
endef

signoff-detect_partition: $(BUILD)/detect_partition/final/final.gds views
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_step,scan-detect_partition,bash tools/scan_shift.sh detect_partition 4); \
	$(call signoff_step,checks-detect_partition,$(MAKE) --no-print-directory checks-detect_partition); \
	$(call signoff_step,run-detect_partition,signoff run signoff/detect_partition.toml -j $(THREADS_LAYOUT) --record --out $(BUILD)/signoff/detect_partition); \
	tail -1 $(BUILD)/signoff/run-detect_partition.log; exit $$status

# The top's run takes the partition's GDS as checked only from a run of the partition whose DRC and LVS
# passed on that same file, so that run must come first; without it the top's decks look inside the
# partition and find the kit's SRAM pin shapes off the grid.
signoff-bullace_mrx: $(BUILD)/bullace_mrx/final/final.gds views
	@test -s $(BUILD)/signoff/detect_partition/report.json || { echo "no sign-off run of the partition in $(BUILD)/signoff/detect_partition: make signoff-detect_partition first"; exit 1; }
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_step,scan-bullace_mrx,bash tools/scan_shift.sh bullace_mrx 20); \
	$(call signoff_step,checks-bullace_mrx,$(MAKE) --no-print-directory checks-bullace_mrx); \
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing); \
	$(call signoff_step,clock-check,$(MAKE) --no-print-directory clock-check); \
	$(call signoff_step,run-bullace_mrx,signoff run signoff/bullace_mrx.toml -j $(THREADS_LAYOUT) --record --out $(BUILD)/signoff/bullace_mrx); \
	tail -1 $(BUILD)/signoff/run-bullace_mrx.log; exit $$status

# The ECO level: scan shift through its netlist, the floorplan and TopMetal2 checks on its database,
# flat timing and the clock tree check with its own constraints, and the sign-off command. The layer RC
# and stage margin checks read the stages before routing, which the ECO leaves as they were.
ECO_FLAT := FLAT=$(ECO_BUILD)/flat TOP_NETLIST=$(ECO_BUILD)/final/final.v TOP_SPEF=$(ECO_BUILD)/final/final.spef \
    FLAT_EXTRA_SDC=constraints/$(ECO_LEVEL)/func.sdc
signoff-$(ECO_LEVEL): $(ECO_BUILD)/final/final.gds views
	@test -s $(BUILD)/signoff/detect_partition/report.json || { echo "no sign-off run of the partition in $(BUILD)/signoff/detect_partition: make signoff-detect_partition first"; exit 1; }
	@mkdir -p $(BUILD)/signoff $(ECO_BUILD)/checks; status=0; \
	$(call signoff_step,scan-$(ECO_LEVEL),NETLIST=$(ECO_BUILD)/final/final.v bash tools/scan_shift.sh bullace_mrx 20); \
	$(call signoff_step,floorplan-$(ECO_LEVEL),$(MAKE) --no-print-directory check-floorplan-bullace_mrx BUILD_CHECKS=$(ECO_BUILD)/checks DATABASE=$(ECO_BUILD)/eco/eco.odb); \
	$(call signoff_step,topmetal2-$(ECO_LEVEL),$(MAKE) --no-print-directory check-topmetal2-bullace_mrx BUILD_CHECKS=$(ECO_BUILD)/checks DATABASE=$(ECO_BUILD)/eco/eco.odb); \
	$(call signoff_step,flat-timing-$(ECO_LEVEL),$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)); \
	$(call signoff_step,clock-check-$(ECO_LEVEL),$(MAKE) --no-print-directory clock-check $(ECO_FLAT)); \
	$(call signoff_step,run-$(ECO_LEVEL),signoff run signoff/$(ECO_LEVEL).toml -j $(THREADS_LAYOUT) --record --out $(BUILD)/signoff/$(ECO_LEVEL)); \
	tail -1 $(BUILD)/signoff/run-$(ECO_LEVEL).log; exit $$status

# both levels from a clean checkout, the partition first, since the top reads its routed views and GDS,
# then the ECO on the routed top, and the four-state reset simulation of both tops' RTL
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-detect_partition ABSTRACT_STAGE=route || status=1; \
	$(MAKE) --no-print-directory signoff-bullace_mrx ABSTRACT_STAGE=route || status=1; \
	$(MAKE) --no-print-directory signoff-$(ECO_LEVEL) ABSTRACT_STAGE=route || status=1; \
	$(MAKE) --no-print-directory reset-x || status=1; \
	exit $$status
# release: the sign-off command with the release bars, each level in a folder of its own, after make
# signoff has built both levels and left the partition's run in build/signoff for the top's levels check
release:
	@test -s $(BUILD)/signoff/detect_partition/report.json || { echo "no sign-off run of the partition: make signoff first"; exit 1; }
	@mkdir -p $(BUILD)/release; status=0; \
	for level in detect_partition bullace_mrx $(ECO_LEVEL); do \
	    signoff run signoff/$$level.toml --release -j $(THREADS_LAYOUT) --out $(BUILD)/release/$$level \
	        > $(BUILD)/release/$$level.log 2>&1 & \
	done; \
	wait; \
	for level in detect_partition bullace_mrx $(ECO_LEVEL); do \
	    echo "$$level: $$(tail -1 $(BUILD)/release/$$level.log)"; \
	    tail -1 $(BUILD)/release/$$level.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	exit $$status
.PHONY: signoff release signoff-detect_partition signoff-bullace_mrx signoff-$(ECO_LEVEL) check-floorplan check-utilization check-topmetal2 check-rc check-margins margin-ranking checks long-nets

# flat timing of both levels, each partition instance with the partition's own netlist and parasitics
FLAT ?= $(BUILD)/flat
TOP_NETLIST ?= $(BUILD)/bullace_mrx/final/final.v
TOP_SPEF ?= $(BUILD)/bullace_mrx/final/final.spef
PARTITION_NETLIST ?= $(BUILD)/detect_partition/final/final.v
PARTITION_SPEF ?= $(BUILD)/detect_partition/final/final.spef
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

flat-timing:
	@mkdir -p $(FLAT)
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    rm -rf $(FLAT)/$$run; \
	    $(call flat_session,flow/flat_timing.tcl,$${run%_*},$${run#*_},$(FLAT)/$$run) || { status=1; tail -2 $(FLAT)/$$run.log; }; \
	done; \
	for run in $(FLAT_RUNS); do cat $(FLAT)/$$run/summary.rpt 2>/dev/null || echo "$$run not timed"; done \
	    | awk 'NR == 1 || !/^mode/' > $(FLAT)/timing.rpt; \
	cat $(FLAT)/timing.rpt; \
	exit $$status

# insertion delay and skew of clk over both levels, at the slow corner
clock-check:
	@mkdir -p $(FLAT)
	@rm -rf $(FLAT)/clock_tree
	@$(call flat_session,flow/clock_tree_check.tcl,func,slow,$(FLAT)/clock_tree) || { tail -20 $(FLAT)/clock_tree.log; exit 1; }
	@cat $(FLAT)/clock_tree/clock_tree.rpt
.PHONY: flat-timing clock-check

# Release 1.2 is an ECO on the routed top of release 1.1, whose sources stay as they are. Its changes to
# the RTL, model, case generator, testbench and cases are patches in eco/, applied to a copy here.
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_ORIGINALS := $(RTL_bullace_mrx) tb/bullace_mrx_tb.sv model/bullace_model.py tests/cases/generate.py $(sort $(wildcard tests/cases/top/*))
$(eval $(call inputs,$(BUILD)/$(ECO_LEVEL)/source.sha,$(ECO_PATCHES) $(ECO_ORIGINALS),))
$(ECO_SOURCE)/patched: $(BUILD)/$(ECO_LEVEL)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl tb model $(ECO_SOURCE)/
	cp -r tests/cases/top tests/cases/generate.py $(ECO_SOURCE)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -s --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
eco-source: $(ECO_SOURCE)/patched
.PHONY: eco-source

# The patched RTL is synthesized whole for the level's reference netlist and its changed registers,
# and the modules that replace the counters' next state are synthesized apart, so that their ports
# can be joined to the routed top's own nets.
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL_COMMON) $(RTL_TOP) rtl/top/count_take.v rtl/top/count_update.v rtl/top/take_pick.v rtl/top/take_replace.v $(RTL_PARTITION))
ECO_MODULES := count_take take_pick take_replace
ECO_MODULE_RTL_count_take := rtl/top/count_take.v rtl/top/count_update.v
ECO_SETTINGS := flow/$(ECO_LEVEL)/setup.tcl

$(ECO_BUILD)/synth/netlist.v: $(ECO_SOURCE)/patched tools/synth.tcl $(CELLS) flow/bullace_mrx/setup.tcl constraints/bullace_mrx/func.sdc $(TECH)/layer_rc.tcl
	@mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,bullace_mrx,$(ECO_RTL),$(BLACKBOXES_bullace_mrx),$(ECO_BUILD)/synth/synth.log,$@)

$(ECO_BUILD)/modules/%.v: $(ECO_SOURCE)/patched tools/synth_module.tcl $(ECO_SETTINGS) flow/cells/dont_use.txt $(TECH)/layer_rc.tcl
	@mkdir -p $(ECO_BUILD)/modules
	$(call synthesize_module,bullace_mrx,$*,$(addprefix $(ECO_SOURCE)/,$(or $(ECO_MODULE_RTL_$*),rtl/top/$*.v)),$(ECO_SETTINGS),$(ECO_BUILD)/modules/$*.log,$@)

# the patch as layout commands, from both syntheses and the routed top's netlist
ECO_LIBERTY := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(BUILD)/detect_partition/views/detect_partition_slow.lib
$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/synth/netlist.v $(addprefix $(ECO_BUILD)/modules/,$(addsuffix .v,$(ECO_MODULES))) $(BUILD)/bullace_mrx/eco/bullace_mrx.v \
        flow/$(ECO_LEVEL)/patch_netlist.py flow/$(ECO_LEVEL)/changed_registers.txt flow/$(ECO_LEVEL)/instances.txt
	@mkdir -p $(ECO_BUILD)/patch
	python3 flow/$(ECO_LEVEL)/patch_netlist.py $(ECO_BUILD)/synth/netlist.v $(BUILD)/bullace_mrx/eco/bullace_mrx.v \
	    flow/$(ECO_LEVEL)/changed_registers.txt $@ --instances flow/$(ECO_LEVEL)/instances.txt $(ECO_BUILD)/modules $(ECO_LIBERTY)

# the ECO stage on the routed top, then the layout as sign-off reads it
$(ECO_BUILD)/eco/eco.odb: $(ECO_BUILD)/patch/patch.tcl $(BUILD)/bullace_mrx/eco/eco.odb flow/$(ECO_LEVEL)/eco.tcl $(ECO_SETTINGS) \
        flow/$(ECO_LEVEL)/free_sites.py constraints/$(ECO_LEVEL)/func.sdc $(FLOW_COMMON) $(CELLS) flow/cells/filler.txt $(LAYOUT_HOOKS)
	@mkdir -p $(ECO_BUILD)/eco
	PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_DIR=$(ECO_BUILD) $(call layout,bullace_mrx,flow/$(ECO_LEVEL)/eco.tcl,$(ECO_BUILD)/eco/eco.log,,$(BLOCK_LEF_bullace_mrx),$(BLOCK_LIB_bullace_mrx))

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/eco/eco.odb flow/common/gds.py $(BLOCK_GDS_bullace_mrx)
	@mkdir -p $(ECO_BUILD)/final
	cp $(ECO_BUILD)/eco/eco.def $(ECO_BUILD)/final/final.def
	cp $(ECO_BUILD)/eco/bullace_mrx.v $(ECO_BUILD)/final/final.v
	cp $(ECO_BUILD)/eco/bullace_mrx.spef $(ECO_BUILD)/final/final.spef
	$(PYTHON_EXE) flow/common/gds.py $(KIT) $(TECH)/sg13g2_tech.lef $(ECO_BUILD)/final/final.def $@ $(MACRO_LEFS_bullace_mrx) $(BLOCK_GDS_bullace_mrx) \
	    > $(ECO_BUILD)/final/gds.log 2>&1 || { cat $(ECO_BUILD)/final/gds.log; exit 1; }

# equivalence of the ECO's netlist with the patched RTL
equiv-$(ECO_LEVEL): $(ECO_BUILD)/eco/eco.odb
	@mkdir -p $(ECO_BUILD)/equiv
	$(call equivalence,bullace_mrx,$(ECO_RTL),$(BLACKBOXES_bullace_mrx),$(ECO_BUILD)/eco/bullace_mrx.v,$(RESETS_bullace_mrx),$(ECO_BUILD)/equiv/equiv.log,$(ECO_BUILD))

# four-state simulation of the top from unknown registers, on the release 1.1 sources and on the ECO
# level's patched sources, whose counters take a written value out (COUNTER_TAKE in the testbench)
reset-x-bullace_mrx:
	BUILD=$(BUILD)/reset_x/bullace_mrx bash tools/reset_x.sh
reset-x-$(ECO_LEVEL): $(ECO_SOURCE)/patched
	BUILD=$(BUILD)/reset_x/$(ECO_LEVEL) bash tools/reset_x.sh $(ECO_SOURCE) COUNTER_TAKE
reset-x:
	@status=0; \
	$(MAKE) --no-print-directory reset-x-bullace_mrx || status=1; \
	$(MAKE) --no-print-directory reset-x-$(ECO_LEVEL) || status=1; \
	exit $$status
.PHONY: reset-x reset-x-bullace_mrx reset-x-$(ECO_LEVEL)

synth-$(ECO_LEVEL): $(ECO_BUILD)/synth/netlist.v
eco-$(ECO_LEVEL): $(ECO_BUILD)/eco/eco.odb
final-$(ECO_LEVEL): $(ECO_BUILD)/final/final.gds
.PHONY: synth-$(ECO_LEVEL) eco-$(ECO_LEVEL) final-$(ECO_LEVEL) equiv-$(ECO_LEVEL)

include flow/correlation.mk

clean:
	rm -rf $(BUILD)/tech $(BUILD)/detect_partition $(BUILD)/bullace_mrx

include flow/handoff.mk
