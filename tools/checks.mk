# ============================================================================
# checks.mk
# Simulator and layout-tool commands of the project's own checks
# ============================================================================

SIMULATOR  := poppy
CHECK_TOOL := laypnr

# $(call run_simulation,top,argument_file,log): compiles and runs a bench in
# four states; exits non-zero on $error, $fatal or a failed assertion
define run_simulation
$(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -f $(2) --top $(1) > $(3) 2>&1
endef

# $(call run_layout_check,layout_dir,sdc,log): flow/checks.tcl on the stage
# saved in layout_dir (absolute paths)
define run_layout_check
env LAYOUT_DIR=$(1) LAYOUT_SDC=$(2) THREADS=$(THREADS) $(CHECK_TOOL) -exit flow/checks.tcl > $(3) 2>&1
endef

# $(call run_layout_script,script,log,settings): another script of the
# layout tool, with settings given as NAME=VALUE
define run_layout_script
env $(3) THREADS=$(THREADS) $(CHECK_TOOL) -exit $(1) > $(2) 2>&1
endef
