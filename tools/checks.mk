# ============================================================================
# checks.mk
# Simulator and layout-tool commands of the project's own checks
# ============================================================================

SIMULATOR  := poppy
CHECK_TOOL := laypnr

SIMULATION_SECONDS ?= 900
CHECK_SECONDS      ?= 600

# $(call run_simulation,top,argument_file,log): compiles and runs a bench in
# four states; exits non-zero on $error, $fatal, a failed assertion or when
# the run outlasts SIMULATION_SECONDS
define run_simulation
timeout $(SIMULATION_SECONDS) $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) -f $(2) --top $(1) > $(3) 2>&1
endef

# $(call run_layout_check,layout_dir,sdc,log): flow/checks.tcl on the stage
# saved in layout_dir (absolute paths), failing after CHECK_SECONDS
define run_layout_check
env LAYOUT_DIR=$(1) LAYOUT_SDC=$(2) THREADS=$(THREADS) timeout $(CHECK_SECONDS) $(CHECK_TOOL) -exit flow/checks.tcl > $(3) 2>&1
endef

# $(call run_layout_script,script,log,settings): another script of the
# layout tool, with settings given as NAME=VALUE
define run_layout_script
env $(3) THREADS=$(THREADS) timeout $(CHECK_SECONDS) $(CHECK_TOOL) -exit $(1) > $(2) 2>&1
endef
