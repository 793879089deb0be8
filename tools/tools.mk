# synthesis and layout tools of the flow; everything that names them stays in this folder

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# $(call synthesize,LEVEL,RTL,BLACKBOXES,LOG[,OUTPUT])
define synthesize
	LEVEL=$(1) RTL="$(2)" BLACKBOXES="$(3)" OUTPUT=$(if $(5),$(5),$(BUILD)/$(1)/synth/netlist.v) \
	FLOW_DIR=flow TECH_DIR=$(BUILD)/tech CONSTRAINTS_DIR=constraints SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# $(call synthesize_module,LEVEL,TOP,RTL,SETTINGS,LOG,OUTPUT)
# one module alone, with the settings of the level that takes it
define synthesize_module
	LEVEL=$(1) TOP=$(2) RTL="$(3)" SETTINGS=$(4) OUTPUT=$(6) FLOW_DIR=flow TECH_DIR=$(BUILD)/tech \
	PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS) \
	gatesyn tools/synth_module.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# $(call layout,LEVEL,SCRIPT,LOG,NETLIST,BLOCK_LEF,BLOCK_LIB[,LEVEL_BUILD])
# the layout tool's own commands that the stages call, sourced by name
LAYOUT_HOOKS := tools/routed_repair.tcl tools/estimate.tcl

define layout
	ROUTED_REPAIR=tools/routed_repair.tcl ESTIMATE_HOOK=tools/estimate.tcl LEVEL=$(1) NETLIST=$(4) BLOCK_LEF="$(5)" BLOCK_LIB="$(6)" BUILD_DIR=$(if $(7),$(7),$(BUILD)/$(1)) TECH_DIR=$(BUILD)/tech \
	PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS_LAYOUT) \
	laypnr -exit -no_splash -threads $(THREADS_LAYOUT) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# $(call flat_session,SCRIPT,MODE,CORNER,REPORT_DIR)
# Both levels are linked from Liberty alone, for which the layout tool warns (LPN-0068); any other
# warning, from the netlists, parasitics or constraints, fails the session.
define flat_session
MODE=$(2) CORNER=$(3) REPORT_DIR=$(4) PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS_LAYOUT) $(if $(FLAT_EXTRA_SDC),EXTRA_SDC="$(FLAT_EXTRA_SDC)") \
TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) \
laypnr -exit -no_splash -threads $(THREADS_LAYOUT) $(1) > $(4).log 2>&1 && ! grep WARNING $(4).log | grep -v LPN-0068
endef

# equivalence of a netlist with the RTL; the checker's time limit in seconds
EQUIVALENCE_BUDGET ?= 600

# $(call equivalence,LEVEL,RTL,BLACKBOXES,NETLIST,RESETS,LOG[,LEVEL_BUILD])
define equivalence
	LEVEL=$(1) RTL="$(2)" BLACKBOXES="$(3)" NETLIST=$(4) RESETS="$(5)" RESET_CYCLES=$(RESET_CYCLES) \
	STAGES=$(if $(7),$(7),$(BUILD)/$(1))/synth/stages FOLDER=$(if $(7),$(7),$(BUILD)/$(1))/equiv FLOW_DIR=flow CONSTRAINTS_DIR=constraints \
	PDK_ROOT=$(PDK_ROOT) THREADS=$(THREADS) BUDGET=$(EQUIVALENCE_BUDGET) \
	bash tools/equiv.sh > $(6) 2>&1 || { tail -20 $(6); exit 1; }
	@tail -1 $(6)
endef

# $(call readback,LEVEL,SCRIPT,LOG,BLOCK_LEF,BLOCK_LIB)
# A read-back session of a hand-off view fails on an error and on any warning, since either means that
# integration would read that view otherwise than it was written. The warning of a model output without
# a timing arc (STA-9716) is left to flow/handoff/read_timing.tcl, which holds those outputs to a list.
define readback
$(call layout,$(1),$(2),$(3),,$(4),$(5)) && ! grep -i warning $(3) | grep -v STA-9716
endef
