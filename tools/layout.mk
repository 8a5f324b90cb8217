# ============================================================================
# layout.mk
# Commands of the team's place-and-route tool
# ============================================================================

LAYOUT_TOOL := laypnr

# Options of the tree builder beyond OpenROAD's. Without a bound it spends
# skew on setup paths. On one placement a bound of 0.1 ns took the worst
# register spread inside a unit from 0.43 to 0.29 ns at ss.
LAYOUT_TOOL_ENV := CTS_TOOL_OPTIONS='-max_skew 0.1'

# The router cures antennas at the end of detailed routing, and by default
# it may swap fill cells for diodes. A metal-only ECO allows bridges alone.
LAYOUT_TOOL_ENV += ECO_ROUTE_TOOL_OPTIONS='-bridge_antennas'
LAYOUT_INPUTS   += tools/layout.mk

# $(call run_layout,stage): runs flow/STAGE.tcl, logs to the layout folder
# and prints the stage's wall time
define run_layout
mkdir -p $(LAYOUT_DIR)
start=$$(date +%s); \
env $(LAYOUT_ENV) $(LAYOUT_TOOL_ENV) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }; \
echo "layout $(1): $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT_DIR)/times.txt
endef

# $(call run_handoff,log,settings): flow/handoff.tcl for one view, with
# settings given as NAME=VALUE
define run_handoff
mkdir -p $(dir $(1))
env $(2) THREADS=$(THREADS) $(LAYOUT_TOOL) -exit flow/handoff.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# $(call run_layout_stage,stage,folder,settings): flow/STAGE.tcl for a layout
# kept in its own folder, with settings given as NAME=VALUE
define run_layout_stage
mkdir -p $(2)
start=$$(date +%s); \
env $(3) $(LAYOUT_TOOL_ENV) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(2)/$(1).log 2>&1 \
  || { tail -20 $(2)/$(1).log; exit 1; }; \
echo "layout $(1): $$(( $$(date +%s) - start )) s" | tee -a $(2)/times.txt
endef
