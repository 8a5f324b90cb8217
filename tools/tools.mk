# ============================================================================
# tools.mk
# Commands of the team's synthesis and equivalence tools
# ============================================================================

SYNTH_TOOL   := gatesyn
EQUIV_TOOL   := eqcheck

# ============================================================================
# Synthesis
# ============================================================================

# $(call run_synthesis,top,out_dir,sources,sdc,resets,log)
define run_synthesis
env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SOURCES='$(3)' SYNTH_SDC='$(4)' SYNTH_RESETS='$(5)' \
    SYNTH_PARAMETERS='$(PARAMETERS)' \
    SYNTH_STD_LIB='$(STD_LIB_SLOW)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
    SYNTH_DONT_USE='$(CELLS_DIR)/dont_use.txt' SYNTH_THREADS='$(THREADS)' \
    $(SYNTH_TOOL) tools/synth.tcl > $(6) 2>&1 || { tail -20 $(6); exit 1; }
endef

# ============================================================================
# Equivalence
# ============================================================================

EQUIVALENCE := tools/equiv.sh

# $(call run_equivalence,top,synth_dir,netlist,work_dir,clocks,log)
define run_equivalence
$(EQUIVALENCE) '$(1)' '$(2)' '$(3)' '$(4)' '$(STD_LIB_SLOW) $(MACRO_LIBS)' '$(5)' > $(6) 2>&1 \
    || { tail -20 $(6); exit 1; }
endef

# ============================================================================
# Reports
# ============================================================================

synthesis_summary := tools/summary.sh
