# Equivalence of one level's last netlist against its RTL

EQUIV_SCRIPT := tools/equiv/check.tcl
EQUIV_BUDGET_S ?= 300
EQUIV_BUDGET_GB ?= 8

# $(call equiv_run,LEVEL) takes the level's RTL, parameters and hardened blocks as
# synthesis does, and its last netlist and clocks. Synthesis leaves its stages
# beside its netlist.
equiv_run = $(call equiv_run_at,$(1),$(BUILD)/equiv_$(1),$($(1)_RTL),$($(1)_LAST_NETLIST),$(BUILD)/$(1)/synth/stages)

# $(call equiv_run_at,LEVEL,FOLDER,RTL,NETLIST,STAGES), the same for another
# revision's sources and netlist
equiv_run_at = @mkdir -p $(2); echo "$(1): equivalence of $(4)"; \
  EQUIV_TOP=$(1) EQUIV_DIR=$(2) EQUIV_RTL="$(3)" \
  EQUIV_NETLIST=$(4) EQUIV_STAGES=$(5) \
  EQUIV_CLOCKS="$($(1)_CLOCKS)" EQUIV_BOXES="$($(1)_MACROS)" EQUIV_PARAMETERS="$($(1)_SYNTH_PARAMETERS)" \
  EQUIV_CONSTANTS="$(SCAN_HOLD)" EQUIV_REMOVE_PORTS="$(SCAN_OUTPUTS)" EQUIV_LIBS="$(LIBS_SS)" \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_BUDGET_GB=$(EQUIV_BUDGET_GB) \
  SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
  tclsh $(EQUIV_SCRIPT)
