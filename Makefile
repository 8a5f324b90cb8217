# ============================================================================
# Makefile
# Build, check and sign-off targets of the dcf block
# ============================================================================

BUILD     := build
THREADS   ?= 4
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# the layout scripts read the kit and platform locations from the environment
export PDK_ROOT FLOW_HOME

KIT_REF      := $(PDK_ROOT)/sky130A/libs.ref
STD_LIB_SLOW := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF     := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF     := $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
MACROS       := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS   := $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/lef/$(macro).lef)
MACRO_LIBS   := $(foreach macro,$(MACROS),$(BUILD)/kit/lib/$(macro)_TT_1p8V_25C.lib)
MACRO_LEF_COPIES := $(foreach macro,$(MACROS),$(BUILD)/kit/lef/$(macro).lef)
SYNTH_LEFS   := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)

# design.json gives the source order once it exists
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/dcf_pkg.sv $(filter-out rtl/dcf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

UNIT_NAMES := dcf_smp_fifo dcf_pacer dcf_p1_detect dcf_cfo_cordic dcf_nco_derot dcf_gi_corr \
              dcf_aligner dcf_fft_out dcf_cell_seq dcf_pilot_est dcf_freq_interp dcf_combiner dcf_cfg
UNITS      := $(foreach unit,$(UNIT_NAMES),$(if $(wildcard rtl/$(unit).sv),$(unit)))

include tools/tools.mk

.PHONY: all cells check-cells check-cell-list-cases kit-views synth synth-unit synth-units \
        equiv equiv-units equiv-placed check-equiv-mutant early clean-synth

all: synth

# ============================================================================
# Content signatures
# ============================================================================

# A stage depends on the signatures of its inputs rather than on the files,
# so it is redone when an input's content changes and not when only its date
# does (a fresh checkout, or a build folder copied from elsewhere). Each
# signature is rewritten only when the checksum differs.
SIG_DIR   := $(BUILD)/signatures
signature  = $(patsubst %,$(SIG_DIR)/%.sha256,$(1))

$(SIG_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.PRECIOUS: $(SIG_DIR)/%.sha256
FORCE:

# ============================================================================
# Cell list
# ============================================================================

CELLS_DIR := $(BUILD)/cells

cells: $(CELLS_DIR)/dont_use.txt

$(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/approved.txt &: $(call signature,scripts/cell_list.py)
	python3 scripts/cell_list.py --out $(CELLS_DIR)

CHECKED ?= $(BUILD)/synth/dcf.v

check-cells: $(CELLS_DIR)/approved.txt
	python3 scripts/check_cell_list.py $(CHECKED) --approved $(CELLS_DIR)/approved.txt --macro 'sky130_sram_*'

# the check must pass on the good cases and fail on the banned cells
check-cell-list-cases: $(CELLS_DIR)/approved.txt
	for case in good.v good.def; do \
	  python3 scripts/check_cell_list.py tests/cases/cell_list/$$case --macro 'sky130_sram_*' || exit 1; \
	done
	for case in bad.v bad.def; do \
	  if python3 scripts/check_cell_list.py tests/cases/cell_list/$$case --macro 'sky130_sram_*'; then \
	    echo "check_cell_list passed $$case, which holds banned cells"; exit 1; \
	  fi; \
	done
	test ! -e tests/cases/cell_list/views_missing || { echo "tests/cases/cell_list/views_missing must not exist"; exit 1; }
	for views in views_missing views_empty; do \
	  if python3 scripts/cell_list.py --views tests/cases/cell_list/$$views --out $(BUILD)/cases/cell_list/$$views; then \
	    echo "cell_list passed $$views, a view folder without cells"; exit 1; \
	  fi; \
	done

# ============================================================================
# Kit views
# ============================================================================

# Run-time copies of the SRAM timing views without their 0.04 ns pin slew
# limit, which no cell can meet; the constraints set the limit instead.
kit-views: $(MACRO_LIBS) $(MACRO_LEF_COPIES)

$(BUILD)/kit/lib/%_TT_1p8V_25C.lib: $(KIT_REF)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed '/^ *max_transition *: *0\.04 *; *$$/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# Run-time copies of the SRAM LEF files with a gate area on every input pin.
# The kit's views state none, so antenna checks and repair would not see the
# gates that the nets end on.
$(BUILD)/kit/lef/%.lef: $(KIT_REF)/sky130_sram_macros/lef/%.lef
	mkdir -p $(dir $@)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA 0.06' $@) -eq $$(grep -c 'DIRECTION INPUT' $<)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR   := $(BUILD)/synth
SYNTH_SDC   := constraints/dcf_flow.sdc
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) $(CELLS_DIR)/dont_use.txt $(MACRO_LIBS) \
               tools/synth.tcl tools/tools.mk

synth: $(SYNTH_DIR)/dcf.v

$(SYNTH_DIR)/dcf.v: $(call signature,$(SYNTH_INPUTS))
	mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,dcf,$(SYNTH_DIR),$(RTL_FILES),$(SYNTH_SDC),rst_core_n rst_sample_n,$(SYNTH_DIR)/synth.log)
	$(synthesis_summary) $(SYNTH_DIR)
	python3 scripts/check_cell_list.py $@ --by-instance > $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# one unit alone as its own top, for its cell count: make synth-unit UNIT=dcf_cfg
synth-unit:
	mkdir -p $(SYNTH_DIR)/units/$(UNIT)
	$(call run_synthesis,$(UNIT),$(SYNTH_DIR)/units/$(UNIT),$(RTL_FILES),constraints/dcf_unit.sdc,rst_n,$(SYNTH_DIR)/units/$(UNIT)/synth.log)

synth-units: $(CELLS_DIR)/dont_use.txt $(MACRO_LIBS)
	for unit in $(UNITS); do $(MAKE) --no-print-directory synth-unit UNIT=$$unit || exit 1; done
	$(synthesis_summary) $(addprefix $(SYNTH_DIR)/units/,$(UNITS))

clean-synth:
	rm -rf $(SYNTH_DIR)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_DIR := $(BUILD)/equiv

equiv: $(SYNTH_DIR)/dcf.v
	mkdir -p $(EQUIV_DIR)
	$(call run_equivalence,dcf,$(SYNTH_DIR),$(SYNTH_DIR)/dcf.v,$(EQUIV_DIR)/synth,clk_core clk_sample,$(EQUIV_DIR)/synth.log)
	tail -3 $(EQUIV_DIR)/synth.log

# the netlist of the layout, scan chains stitched, against the RTL
PLACED_NETLIST ?= $(BUILD)/layout/placed.v

equiv-placed: $(SYNTH_DIR)/dcf.v $(PLACED_NETLIST)
	mkdir -p $(EQUIV_DIR)
	EQUIV_SOURCES='$(RTL_FILES)' $(EQUIVALENCE) dcf $(SYNTH_DIR) $(PLACED_NETLIST) $(EQUIV_DIR)/placed \
	  '$(STD_LIB_SLOW) $(MACRO_LIBS)' 'clk_core clk_sample' scan > $(EQUIV_DIR)/placed.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/placed.log; exit 1; }
	tail -3 $(EQUIV_DIR)/placed.log

# each unit netlist of synth-units against its own RTL
equiv-units: synth-units
	for unit in $(UNITS); do \
	  clocks=clk; grep -q 'input.*\bclk_sample\b' rtl/$$unit.sv && clocks='clk clk_sample'; \
	  $(EQUIVALENCE) $$unit $(SYNTH_DIR)/units/$$unit $(SYNTH_DIR)/units/$$unit/$$unit.v $(EQUIV_DIR)/units/$$unit \
	    '$(STD_LIB_SLOW) $(MACRO_LIBS)' "$$clocks" > $(EQUIV_DIR)/$$unit.log 2>&1 || { tail -5 $(EQUIV_DIR)/$$unit.log; exit 1; }; \
	  tail -1 $(EQUIV_DIR)/$$unit.log; \
	done

# the equivalence check must fail on the netlist with one NAND turned into a NOR
check-equiv-mutant: $(SYNTH_DIR)/dcf.v
	mkdir -p $(EQUIV_DIR)/mutant
	sed '0,/sky130_fd_sc_hd__nand2_2 /s//sky130_fd_sc_hd__nor2_2 /' $< > $(EQUIV_DIR)/mutant/dcf.v
	! cmp -s $< $(EQUIV_DIR)/mutant/dcf.v
	if $(EQUIVALENCE) dcf $(SYNTH_DIR) $(EQUIV_DIR)/mutant/dcf.v $(EQUIV_DIR)/mutant/work \
	     '$(STD_LIB_SLOW) $(MACRO_LIBS)' 'clk_core clk_sample' > $(EQUIV_DIR)/mutant.log 2>&1; then \
	  echo "the equivalence check passed a changed netlist"; exit 1; \
	fi
	tail -2 $(EQUIV_DIR)/mutant.log

# ============================================================================
# Early sign-off
# ============================================================================

early: $(SYNTH_DIR)/dcf.v
	signoff run signoff/dcf.toml --early $(SYNTH_DIR)/dcf.v

# ============================================================================
# Layout: floorplan, power grid, scan and placement
# ============================================================================

LAYOUT_DIR     := $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/dcf.v
LAYOUT_ENV      = LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
                  LAYOUT_SDC=$(abspath constraints/dcf_flow.sdc) THREADS=$(THREADS)
# Every stage reads the settings, the shared procedures, the constraints and
# the cell and macro views, so each depends on them, not only the floorplan.
LAYOUT_INPUTS  := flow/settings.tcl flow/common.tcl flow/clock_report.tcl constraints/dcf_flow.sdc constraints/dcf_shift.sdc \
                  constraints/dcf_common.sdc \
                  $(CELLS_DIR)/dont_use.txt $(MACRO_LIBS) $(MACRO_LEF_COPIES)

include tools/layout.mk

.PHONY: floorplan place layout-picture check-floorplan check-floorplan-case

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

place: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/5_place.png

$(LAYOUT_DIR)/1_floorplan.odb: $(call signature,$(LAYOUT_NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                                  flow/pins_release_3_0.tsv \
                                  $(LAYOUT_INPUTS))
	$(call run_layout,floorplan)

$(LAYOUT_DIR)/2_scan_swap.odb: $(call signature,$(LAYOUT_DIR)/1_floorplan.odb flow/scan_swap.tcl flow/scan_trace.tcl $(LAYOUT_INPUTS))
	$(call run_layout,scan_swap)

$(LAYOUT_DIR)/3_pdn.odb: $(call signature,$(LAYOUT_DIR)/2_scan_swap.odb flow/pdn.tcl $(LAYOUT_INPUTS))
	$(call run_layout,pdn)

$(LAYOUT_DIR)/4_scan_stitch.odb: $(call signature,$(LAYOUT_DIR)/3_pdn.odb flow/scan_stitch.tcl flow/scan_trace.tcl $(LAYOUT_INPUTS))
	$(call run_layout,scan_stitch)

$(LAYOUT_DIR)/5_place.odb: $(call signature,$(LAYOUT_DIR)/4_scan_stitch.odb flow/place.tcl flow/spares.tcl $(LAYOUT_INPUTS))
	$(call run_layout,place)

# ============================================================================
# Layout: clock tree, routing, ECO and GDS
# ============================================================================

.PHONY: cts route final gds

cts: $(LAYOUT_DIR)/6_cts.odb

route: $(LAYOUT_DIR)/8_drt.odb

final: $(LAYOUT_DIR)/final.def

gds: $(LAYOUT_DIR)/dcf.gds

$(LAYOUT_DIR)/6_cts.odb: $(call signature,$(LAYOUT_DIR)/5_place.odb flow/cts.tcl $(LAYOUT_INPUTS))
	$(call run_layout,cts)

$(LAYOUT_DIR)/7_grt.odb: $(call signature,$(LAYOUT_DIR)/6_cts.odb flow/grt.tcl $(LAYOUT_INPUTS))
	$(call run_layout,grt)

$(LAYOUT_DIR)/8_drt.odb: $(call signature,$(LAYOUT_DIR)/7_grt.odb flow/drt.tcl $(LAYOUT_INPUTS))
	$(call run_layout,drt)

$(LAYOUT_DIR)/final.def: $(call signature,$(LAYOUT_DIR)/8_drt.odb flow/eco.tcl flow/sram_inputs.tcl $(LAYOUT_INPUTS))
	$(call run_layout,eco)

# written by the same stage, for the picture
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.def ;

# the kit's cell layouts and the SRAMs' are merged by KLayout
# $(call stream_gds,def,gds,log)
define stream_gds
klayout -zz -r flow/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) -rd top=dcf \
  -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  -rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(MACRO_LEF_COPIES))" \
  -rd cell_gds="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
    $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/gds/$(macro).gds)" \
  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
tail -1 $(3)
endef

$(LAYOUT_DIR)/dcf.gds: $(call signature,$(LAYOUT_DIR)/final.def flow/stream_gds.py)
	$(call stream_gds,$(LAYOUT_DIR)/final.def,$@,$(LAYOUT_DIR)/gds.log)

# ============================================================================
# Hand-off views
# ============================================================================

# Each timing corner is paired with the RC corner of
# its parasitics, and each mode gets its own constraints and models.
HANDOFF_LAYOUT  := $(LAYOUT_DIR)
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_PAIRS   := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
corner_of        = $(word 1,$(subst :, ,$(1)))
rc_of            = $(word 2,$(subst :, ,$(1)))
mode_of          = $(word 1,$(subst _, ,$(1)))
HANDOFF_CORNERS := $(foreach pair,$(HANDOFF_PAIRS),$(call corner_of,$(pair)))
HANDOFF_LIBS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dcf_$(mode)_$(corner).lib))
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/dcf_$(mode).sdc)
HANDOFF_SPEFS   := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/dcf_$(call rc_of,$(pair)).spef)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_DIR)/,dcf.gds dcf.lef dcf.v) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
HANDOFF_ENV     := LAYOUT_DIR=$(abspath $(HANDOFF_LAYOUT)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
HANDOFF_INPUTS  := $(call signature,$(HANDOFF_LAYOUT)/final.odb flow/handoff.tcl flow/settings.tcl flow/common.tcl \
                   $(MACRO_LIBS) $(MACRO_LEF_COPIES))
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
HANDOFF_SCRIPTS := scripts/check_pins.py flow/pins_release_3_0.tsv flow/pins_release_1_1.tsv scripts/check_abstract.py scripts/check_floorplan.py scripts/check_handoff.tcl \
                   scripts/check_liberty_corners.py scripts/check_gds.py
HANDOFF_SECONDS ?= 900
MACRO_GDS_ARGS  := $(foreach macro,$(MACROS),--macro $(BUILD)/kit/lef/$(macro).lef \
                     $(KIT_REF)/sky130_sram_macros/gds/$(macro).gds)

.PHONY: handoff check-handoff check-handoff-cases compare-parasitics

# the views, each checked
handoff: check-handoff

$(HANDOFF_DIR)/dcf_%.spef: $(HANDOFF_INPUTS)
	$(call run_handoff,$(HANDOFF_DIR)/logs/parasitics_$*.log,$(HANDOFF_ENV) HANDOFF_VIEW=parasitics HANDOFF_RC=$*)

$(HANDOFF_DIR)/dcf.lef $(HANDOFF_DIR)/dcf.v &: $(HANDOFF_INPUTS)
	$(call run_handoff,$(HANDOFF_DIR)/logs/abstract.log,$(HANDOFF_ENV) HANDOFF_VIEW=abstract)

# the constraints of each mode are read on the block extracted at max RC
$(HANDOFF_SDCS): $(HANDOFF_DIR)/dcf_%.sdc: $(HANDOFF_DIR)/dcf_max.spef $(SIG_DIR)/constraints/dcf_%.sdc.sha256 \
    $(call signature,constraints/dcf_common.sdc) $(HANDOFF_INPUTS)
	$(call run_handoff,$(HANDOFF_DIR)/logs/constraints_$*.log,$(HANDOFF_ENV) HANDOFF_VIEW=constraints HANDOFF_MODE=$* \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/dcf_max.spef))

$(foreach mode,$(HANDOFF_MODES),$(foreach pair,$(HANDOFF_PAIRS),$(eval \
  $(HANDOFF_DIR)/dcf_$(mode)_$(call corner_of,$(pair)).lib: $(HANDOFF_DIR)/dcf_$(mode).sdc \
    $(HANDOFF_DIR)/dcf_$(call rc_of,$(pair)).spef)))

$(HANDOFF_DIR)/dcf_%.lib: $(HANDOFF_INPUTS)
	$(call run_handoff,$(HANDOFF_DIR)/logs/timing_$*.log,$(HANDOFF_ENV) HANDOFF_VIEW=timing \
	  HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(patsubst $(call mode_of,$*)_%,%,$*) \
	  HANDOFF_SPEF=$(abspath $(filter %.spef,$^)))

$(HANDOFF_DIR)/dcf.gds: $(HANDOFF_LAYOUT)/dcf.gds
	mkdir -p $(dir $@)
	cp $< $@

# $(call check_corner,mode,corner,model,parasitics,constraints,log): the
# model, netlist, parasitics and constraints of one mode and corner read back
# by OpenSTA
define check_corner
env CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_MODEL=$(3) \
    CHECK_CELL_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(2).lib \
    CHECK_MACRO_LIBS='$(MACRO_LIBS)' CHECK_NETLIST=$(HANDOFF_DIR)/dcf.v CHECK_SPEF=$(4) \
    CHECK_SDC=$(5) CHECK_MODEL_SDC=$(HANDOFF_DIR)/work/dcf_"$(1)"_model.sdc CHECK_WORK_DIR=$(HANDOFF_CHECKS) \
  timeout $(HANDOFF_SECONDS) sta -no_splash -threads $(THREADS) -exit scripts/check_handoff.tcl > $(6) 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL|note)  ' $(6); \
if ! grep -q '^views check: PASS' $(6); then echo "FAIL  $(1) $(2): no passing result in $(6)"; status=1; fi; \
[ $$status -eq 0 ]
endef

# $(call check_corners,mode,models): the models of one mode in corner order
define check_corners
python3 scripts/check_liberty_corners.py --label $(1) $(2)
endef

check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SCRIPTS)
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/dcf.lef $(HANDOFF_LAYOUT)/final.def || status=1; \
	python3 scripts/check_pins.py $(PIN_TABLE) $(HANDOFF_DIR)/dcf.lef || status=1; \
	python3 scripts/check_pins.py --order $(PIN_ORDER_TABLE) $(HANDOFF_DIR)/dcf.lef || status=1; \
	for mode in $(HANDOFF_MODES); do \
	  for pair in $(HANDOFF_PAIRS); do \
	    corner=$${pair%%:*}; rc=$${pair#*:}; \
	    ( $(call check_corner,$$mode,$$corner,$(HANDOFF_DIR)/dcf_$${mode}_$$corner.lib,$(HANDOFF_DIR)/dcf_$$rc.spef,$(HANDOFF_DIR)/dcf_$$mode.sdc,$(HANDOFF_CHECKS)/$${mode}_$$corner.log) ) \
	      || status=1; \
	  done; \
	  $(call check_corners,$$mode,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dcf_$${mode}_$(corner).lib)) || status=1; \
	done; \
	python3 scripts/check_gds.py $(HANDOFF_DIR)/dcf.gds $(HANDOFF_LAYOUT)/final.def $(MACRO_GDS_ARGS) || status=1; \
	if cmp -s $(HANDOFF_LAYOUT)/dcf.gds $(HANDOFF_DIR)/dcf.gds; then echo "PASS  gds: the copy equals $(HANDOFF_LAYOUT)/dcf.gds"; \
	else echo "FAIL  gds: the copy differs from $(HANDOFF_LAYOUT)/dcf.gds"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "handoff checks: PASS"; else echo "handoff checks: FAIL"; fi; \
	exit $$status

# Times the hand-off netlist with the hand-off parasitics and with those of a
# sign-off run of the same layout, in functional mode at every corner, and
# lists the worst paths under both. It needs that run's folder.
SIGNOFF_OUT   ?= $(BUILD)/signoff/dcf
COMPARE_PATHS ?= 20

compare-parasitics: $(HANDOFF_VIEWS) scripts/compare_parasitics.tcl
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	for pair in $(HANDOFF_PAIRS); do \
	  corner=$${pair%%:*}; rc=$${pair#*:}; \
	  env COMPARE_MODE=func COMPARE_CORNER=$$corner \
	      COMPARE_CELL_LIB=$(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	      COMPARE_MACRO_LIBS='$(MACRO_LIBS)' COMPARE_NETLIST=$(HANDOFF_DIR)/dcf.v COMPARE_SDC=$(HANDOFF_DIR)/dcf_func.sdc \
	      COMPARE_SPEF=$(HANDOFF_DIR)/dcf_$$rc.spef COMPARE_SIGNOFF_DIR=$(SIGNOFF_OUT) COMPARE_PATHS=$(COMPARE_PATHS) \
	    timeout $(HANDOFF_SECONDS) sta -no_splash -threads $(THREADS) -exit scripts/compare_parasitics.tcl \
	    > $(HANDOFF_CHECKS)/parasitics_$$corner.txt 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|note)  ' $(HANDOFF_CHECKS)/parasitics_$$corner.txt; \
	  grep -q '^note  .* hold slack of the worst' $(HANDOFF_CHECKS)/parasitics_$$corner.txt \
	    || { echo "FAIL  $$corner: no comparison in $(HANDOFF_CHECKS)/parasitics_$$corner.txt"; status=1; }; \
	done; \
	exit $$status

# $(call expect_failure,case,pattern,command,report): passes only when the
# command fails with a FAIL line that matches the pattern
define expect_failure
if ( $(3) ) > $(4) 2>&1; then echo "FAIL  $(1) passed its check (see $(4))"; status=1; \
elif ! grep -q -E '^FAIL  .*$(2)' $(4); then echo "FAIL  $(1) failed, but not on $(2) (see $(4))"; status=1; \
else echo "PASS  $(1) fails as it must: $$(grep -m1 -E '^FAIL  .*$(2)' $(4))"; fi
endef

# Each damaged view must fail the check named after it. The unfiltered
# abstract keeps the met5 obstruction, a model from another corner must miss
# flat timing, and the pin moved to met2 is moved in the routed DEF too, so
# that only the interface's layer tells it apart.
CASES_DIR := $(HANDOFF_CHECKS)/cases
SED_CASES := pin_inside:dcf.lef hold_missing:dcf_func_ss_100C_1v60.lib net_missing:dcf_max.spef \
             scan_hold_missing:dcf_shift_ss_100C_1v60.lib output_late:dcf_shift_ff_n40C_1v95.lib \
             unknown_port:dcf_shift.sdc sourced:dcf_shift.sdc

check-handoff-cases: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SCRIPTS) tests/cases/handoff/sram_hollow.py \
                     tests/cases/handoff/wrong_layer.sed \
                     $(foreach entry,$(SED_CASES),tests/cases/handoff/$(firstword $(subst :, ,$(entry))).sed)
	mkdir -p $(CASES_DIR)
	cases=$(CASES_DIR); status=0; \
	for entry in $(SED_CASES); do \
	  name=$${entry%%:*}; view=$${entry#*:}; mkdir -p $$cases/$$name; \
	  sed -f tests/cases/handoff/$$name.sed $(HANDOFF_DIR)/$$view > $$cases/$$name/$$view; \
	  if cmp -s $(HANDOFF_DIR)/$$view $$cases/$$name/$$view; then echo "FAIL  $$name.sed changed nothing"; status=1; fi; \
	done; \
	mkdir -p $$cases/wrong_layer; \
	sed -f tests/cases/handoff/wrong_layer.sed $(HANDOFF_DIR)/dcf.lef > $$cases/wrong_layer/dcf.lef; \
	sed -f tests/cases/handoff/wrong_layer.sed $(HANDOFF_LAYOUT)/final.def > $$cases/wrong_layer/final.def; \
	if cmp -s $(HANDOFF_LAYOUT)/final.def $$cases/wrong_layer/final.def; then echo "FAIL  wrong_layer.sed changed nothing"; status=1; fi; \
	python3 tests/cases/handoff/sram_hollow.py $(HANDOFF_DIR)/dcf.gds $$cases/dcf.gds || status=1; \
	$(call expect_failure,pin_inside.sed,direction.*shapes,python3 scripts/check_abstract.py $$cases/pin_inside/dcf.lef $(HANDOFF_LAYOUT)/final.def,$$cases/pin_inside.txt); \
	$(call expect_failure,wrong_layer.sed,edge of their interface,python3 scripts/check_abstract.py $$cases/wrong_layer/dcf.lef $$cases/wrong_layer/final.def,$$cases/wrong_layer.txt); \
	$(call expect_failure,met5 obstruction,obstruction,python3 scripts/check_abstract.py $(HANDOFF_DIR)/work/dcf_full.lef $(HANDOFF_LAYOUT)/final.def,$$cases/obstruction.txt); \
	$(call expect_failure,hold_missing.sed,arcs,$(call check_corner,func,ss_100C_1v60,$$cases/hold_missing/dcf_func_ss_100C_1v60.lib,$(HANDOFF_DIR)/dcf_max.spef,$(HANDOFF_DIR)/dcf_func.sdc,$$cases/hold_missing.log),$$cases/hold_missing.txt); \
	$(call expect_failure,net_missing.sed,parasitics on every loaded net,$(call check_corner,func,ss_100C_1v60,$(HANDOFF_DIR)/dcf_func_ss_100C_1v60.lib,$$cases/net_missing/dcf_max.spef,$(HANDOFF_DIR)/dcf_func.sdc,$$cases/net_missing.log),$$cases/net_missing.txt); \
	$(call expect_failure,slow model at the typical corner,output arrivals,$(call check_corner,func,tt_025C_1v80,$(HANDOFF_DIR)/dcf_func_ss_100C_1v60.lib,$(HANDOFF_DIR)/dcf_nom.spef,$(HANDOFF_DIR)/dcf_func.sdc,$$cases/wrong_corner.log),$$cases/wrong_corner.txt); \
	$(call expect_failure,slow model as the fast one,corners,$(call check_corners,func,$(HANDOFF_DIR)/dcf_func_ss_100C_1v60.lib $(HANDOFF_DIR)/dcf_func_tt_025C_1v80.lib $(HANDOFF_DIR)/dcf_func_ss_100C_1v60.lib),$$cases/corners.txt); \
	$(call expect_failure,scan_hold_missing.sed,arcs,$(call check_corner,shift,ss_100C_1v60,$$cases/scan_hold_missing/dcf_shift_ss_100C_1v60.lib,$(HANDOFF_DIR)/dcf_max.spef,$(HANDOFF_DIR)/dcf_shift.sdc,$$cases/scan_hold_missing.log),$$cases/scan_hold_missing.txt); \
	$(call expect_failure,output_late.sed against flat timing,output arrivals,$(call check_corner,shift,ff_n40C_1v95,$$cases/output_late/dcf_shift_ff_n40C_1v95.lib,$(HANDOFF_DIR)/dcf_min.spef,$(HANDOFF_DIR)/dcf_shift.sdc,$$cases/output_late.log),$$cases/output_late.txt); \
	$(call expect_failure,output_late.sed in corner order,corners,$(call check_corners,shift,$(HANDOFF_DIR)/dcf_shift_ss_100C_1v60.lib $(HANDOFF_DIR)/dcf_shift_tt_025C_1v80.lib $$cases/output_late/dcf_shift_ff_n40C_1v95.lib),$$cases/output_order.txt); \
	$(call expect_failure,unknown_port.sed,read on the netlist,$(call check_corner,shift,ss_100C_1v60,$(HANDOFF_DIR)/dcf_shift_ss_100C_1v60.lib,$(HANDOFF_DIR)/dcf_max.spef,$$cases/unknown_port/dcf_shift.sdc,$$cases/unknown_port.log),$$cases/unknown_port.txt); \
	$(call expect_failure,sourced.sed,stands alone,$(call check_corner,shift,ss_100C_1v60,$(HANDOFF_DIR)/dcf_shift_ss_100C_1v60.lib,$(HANDOFF_DIR)/dcf_max.spef,$$cases/sourced/dcf_shift.sdc,$$cases/sourced.log),$$cases/sourced.txt); \
	$(call expect_failure,sram_hollow.py,none without shapes,python3 scripts/check_gds.py $$cases/dcf.gds $(HANDOFF_LAYOUT)/final.def $(MACRO_GDS_ARGS),$$cases/sram_hollow.txt); \
	exit $$status

# ============================================================================
# Pins
# ============================================================================

# Every pin of the block keeps the name, direction, layer and rectangles that
# it has in the table of release 3.0, from which the floorplan places them,
# and the edge, direction, layer, size and order along the edge that it has
# in the abstract of release 1.1.
PIN_TABLE       := flow/pins_release_3_0.tsv
PIN_ORDER_TABLE := flow/pins_release_1_1.tsv
PIN_SCRIPTS     := scripts/check_pins.py scripts/pin_table.py $(PIN_TABLE) $(PIN_ORDER_TABLE)
PIN_CASES_DIR   := $(BUILD)/checks/pin_cases
PIN_CASE_VIEWS  ?= $(HANDOFF_DIR)/dcf.lef $(LAYOUT_DIR)/5_place.def

.PHONY: check-pins check-pins-placed check-pins-cases check-pins-placed-cases

check-pins: $(HANDOFF_DIR)/dcf.lef $(PIN_SCRIPTS)
	status=0; \
	python3 scripts/check_pins.py $(PIN_TABLE) $(HANDOFF_DIR)/dcf.lef || status=1; \
	python3 scripts/check_pins.py --order $(PIN_ORDER_TABLE) $(HANDOFF_DIR)/dcf.lef || status=1; \
	exit $$status

# the placed DEF, so that a moved pin is seen ahead of routing
check-pins-placed: $(LAYOUT_DIR)/5_place.odb $(PIN_SCRIPTS)
	status=0; \
	python3 scripts/check_pins.py $(PIN_TABLE) $(LAYOUT_DIR)/5_place.def || status=1; \
	python3 scripts/check_pins.py --order $(PIN_ORDER_TABLE) $(LAYOUT_DIR)/5_place.def || status=1; \
	exit $$status

# the cases on the placed DEF alone, for CI, which builds no abstract
check-pins-placed-cases:
	$(MAKE) --no-print-directory check-pins-cases PIN_CASE_VIEWS=$(LAYOUT_DIR)/5_place.def

# Each damaged copy of the abstract and of the DEF must fail on the pin that
# was damaged. The DEF gives each pin shape as a box around the pin's
# location, and the abstract as a rectangle of the block, so both are tried.
check-pins-cases: $(PIN_SCRIPTS) $(wildcard tests/cases/pins/*.sed tests/cases/pins/*.py) \
                  $(PIN_CASE_VIEWS:.def=.odb)
	rm -rf $(PIN_CASES_DIR)
	status=0; \
	for view in $(PIN_CASE_VIEWS); do \
	  file=$$(basename $$view); cases=$(PIN_CASES_DIR)/$${file##*.}; mkdir -p $$cases; \
	  python3 tests/cases/pins/move_pin.py $$view $$cases/moved_$$file > /dev/null || status=1; \
	  for name in rename_pin direction polygon swap_pins; do \
	    sed -f tests/cases/pins/$$name.sed $$view > $$cases/$${name}_$$file; \
	    if cmp -s $$view $$cases/$${name}_$$file; then echo "FAIL  $$name.sed changed nothing in $$view"; status=1; fi; \
	  done; \
	  $(call expect_failure,move_pin.py on $$file,clk_core: 1 of 1 table shapes not in the view,python3 scripts/check_pins.py $(PIN_TABLE) $$cases/moved_$$file,$$cases/moved.txt); \
	  $(call expect_failure,rename_pin.sed on $$file,missing from the view: (.* )?scan_en\b,python3 scripts/check_pins.py $(PIN_TABLE) $$cases/rename_pin_$$file,$$cases/rename_missing.txt); \
	  $(call expect_failure,rename_pin.sed on $$file,not in the table: (.* )?scan_enable\b,python3 scripts/check_pins.py $(PIN_TABLE) $$cases/rename_pin_$$file,$$cases/rename_extra.txt); \
	  $(call expect_failure,direction.sed on $$file,scan_out\[2\]: INPUT SIGNAL in the view,python3 scripts/check_pins.py $(PIN_TABLE) $$cases/direction_$$file,$$cases/direction.txt); \
	  $(call expect_failure,polygon.sed on $$file,cannot read: .*scan_out\[3\],python3 scripts/check_pins.py $(PIN_TABLE) $$cases/polygon_$$file,$$cases/polygon.txt); \
	  $(call expect_failure,swap_pins.sed on $$file,smp_a_i\[0\]: 1 of 1 table shapes not in the view,python3 scripts/check_pins.py $(PIN_TABLE) $$cases/swap_pins_$$file,$$cases/swap.txt); \
	  $(call expect_failure,swap_pins.sed on $$file in order,W edge: pin [0-9]+ along the edge is smp_a_i\[1\],python3 scripts/check_pins.py --order $(PIN_ORDER_TABLE) $$cases/swap_pins_$$file,$$cases/swap_order.txt); \
	  $(call expect_failure,rename_pin.sed on $$file in order,S edge: 1 pins of the reference not on it: scan_en,python3 scripts/check_pins.py --order $(PIN_ORDER_TABLE) $$cases/rename_pin_$$file,$$cases/rename_order.txt); \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff

# Builds every result from the RTL up, then runs the sign-off command and the
# project's own checks. Both run even if the first fails, and any failure
# fails the target. SIGNOFF_FLAGS=--record writes the figures to
# runs/signoff.csv. The inner make is named through a variable of its own, so
# that make -n does not run the recipe.
SIGNOFF_FLAGS ?=
OWN_MAKE      := $(MAKE)

signoff: $(SYNTH_DIR)/dcf.v $(LAYOUT_DIR)/dcf.gds $(LAYOUT_DIR)/final.png
	status=0; \
	signoff run signoff/dcf.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(OWN_MAKE) -q own-checks > /dev/null 2>&1; \
	if [ $$? -eq 2 ]; then \
	  echo "make signoff: there is no own-checks target, so the project's own checks did not run"; status=1; \
	else \
	  $(OWN_MAKE) --no-print-directory own-checks || status=1; \
	fi; \
	exit $$status

# the picture is drawn by OpenROAD's viewer from the DEF
layout-picture: $(LAYOUT_DIR)/5_place.png $(LAYOUT_DIR)/spares.png

# the placed block with its spare groups alone over the macros and keep-outs
$(LAYOUT_DIR)/spares.png: $(SIG_DIR)/$(LAYOUT_DIR)/5_place.odb.sha256 $(call signature,flow/picture.tcl)
	env LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PICTURE_STAGE=5_place PICTURE_FILE=$(abspath $@) \
	  PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	  openroad -exit -gui flow/picture.tcl > $(LAYOUT_DIR)/picture_spares.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture_spares.log; exit 1; }
	test -s $@

$(LAYOUT_DIR)/%.png: $(SIG_DIR)/$(LAYOUT_DIR)/%.odb.sha256 $(call signature,flow/picture.tcl)
	env LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  openroad -exit -gui flow/picture.tcl > $(LAYOUT_DIR)/picture_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture_$*.log; exit 1; }
	test -s $@

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl
FLOORPLAN_CASES := $(BUILD)/cases/floorplan

check-floorplan: $(LAYOUT_DIR)/5_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/5_place.def

# $(call floorplan_case,name,floorplan DEF,placed DEF,options,check that must fail)
define floorplan_case
$(FLOORPLAN_CHECK) $(4) --floorplan $(2) --placed $(3) > $(FLOORPLAN_CASES)/$(1).txt; \
found=$$(grep -m1 '^FAIL  $(5) ' $(FLOORPLAN_CASES)/$(1).txt); \
if [ -n "$$found" ]; then echo "PASS  $(1) fails as it must: $$found"; \
else echo "FAIL  $(1) passed the $(5) check (see $(FLOORPLAN_CASES)/$(1).txt)"; status=1; fi
endef

# Each case must fail on the check that it names: settings that route signals
# on met5 and ask for four chains, a die of another size than the settings
# give, the third store of branch A under the read face of aligner B, aligner
# A mirrored so that its read data face the die edge, the spare group nearest
# to most registers taken out, and one spare input taken off its tie net.
check-floorplan-case: $(LAYOUT_DIR)/5_place.odb tests/cases/floorplan/store_under_aligner.py \
                      tests/cases/floorplan/aligner_upside_down.py tests/cases/floorplan/spare_group_removed.py \
                      tests/cases/floorplan/spare_input_open.py
	rm -rf $(FLOORPLAN_CASES)
	mkdir -p $(FLOORPLAN_CASES)
	status=0; \
	$(call floorplan_case,bad_settings_layers,$(LAYOUT_DIR)/1_floorplan.def,$(LAYOUT_DIR)/5_place.def,\
	  --settings tests/cases/floorplan/bad_settings.tcl,routing layers); \
	$(call floorplan_case,bad_settings_chains,$(LAYOUT_DIR)/1_floorplan.def,$(LAYOUT_DIR)/5_place.def,\
	  --settings tests/cases/floorplan/bad_settings.tcl,scan chains); \
	for stage in 1_floorplan 5_place; do \
	  sed -f tests/cases/floorplan/other_die.sed $(LAYOUT_DIR)/$$stage.def > $(FLOORPLAN_CASES)/other_die_$$stage.def; \
	done; \
	$(call floorplan_case,other_die,$(FLOORPLAN_CASES)/other_die_1_floorplan.def,\
	  $(FLOORPLAN_CASES)/other_die_5_place.def,,outline at floorplan); \
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/5_place.def \
	  > $(FLOORPLAN_CASES)/unchanged.txt; \
	if ! grep -q '^[A-Z]*  read-data reach ' $(FLOORPLAN_CASES)/unchanged.txt; then \
	  echo "FAIL  no read-data reach result in $(FLOORPLAN_CASES)/unchanged.txt"; status=1; \
	elif grep -q '^FAIL  read-data reach .*u_align_b/u_delay_line/u_macro ' $(FLOORPLAN_CASES)/unchanged.txt; then \
	  echo "FAIL  aligner B is beyond reach before the store moves, so store_under_aligner shows nothing"; status=1; \
	fi; \
	for stage in 1_floorplan 5_place; do \
	  python3 tests/cases/floorplan/store_under_aligner.py $(LAYOUT_DIR)/$$stage.def \
	    $(FLOORPLAN_CASES)/store_under_aligner_$$stage.def || status=1; \
	done; \
	$(call floorplan_case,store_under_aligner,$(FLOORPLAN_CASES)/store_under_aligner_1_floorplan.def,\
	  $(FLOORPLAN_CASES)/store_under_aligner_5_place.def,,read-data reach .*u_align_b/u_delay_line/u_macro); \
	for stage in 1_floorplan 5_place; do \
	  python3 tests/cases/floorplan/aligner_upside_down.py $(LAYOUT_DIR)/$$stage.def \
	    $(FLOORPLAN_CASES)/aligner_upside_down_$$stage.def || status=1; \
	done; \
	$(call floorplan_case,aligner_upside_down,$(FLOORPLAN_CASES)/aligner_upside_down_1_floorplan.def,\
	  $(FLOORPLAN_CASES)/aligner_upside_down_5_place.def,,macro orientation .*u_align_a/u_delay_line/u_macro); \
	for case in spare_group_removed spare_input_open; do \
	  python3 tests/cases/floorplan/$$case.py $(LAYOUT_DIR)/5_place.def $(FLOORPLAN_CASES)/$${case}_5_place.def || status=1; \
	done; \
	$(call floorplan_case,spare_group_removed,$(LAYOUT_DIR)/1_floorplan.def,\
	  $(FLOORPLAN_CASES)/spare_group_removed_5_place.def,,spare reach); \
	$(call floorplan_case,spare_input_open,$(LAYOUT_DIR)/1_floorplan.def,\
	  $(FLOORPLAN_CASES)/spare_input_open_5_place.def,,spare ties); \
	exit $$status

# ============================================================================
# Flow checks
# ============================================================================

include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
FLOW_CASES := unconstrained.sdc:constraints unmatched.sdc:checks macro_overlap.tcl:placement \
              macro_offgrid.tcl:macros supply_pin.tcl:supplies supply_grid.tcl:grid \
              spare_clock_open.tcl:constraints register_clock_tied.tcl:constraints

.PHONY: check-flow check-flow-cases early-placed

$(LAYOUT_DIR)/placed.v: $(LAYOUT_DIR)/5_place.odb ;

# constraints, macros and supplies of the placed block, then the stage logs
check-flow: $(LAYOUT_DIR)/5_place.odb flow/checks.tcl
	status=0; \
	$(call run_layout_check,$(abspath $(LAYOUT_DIR)),$(abspath $(SYNTH_SDC)),$(LAYOUT_DIR)/checks.log) || status=1; \
	grep -E '^(PASS|FAIL)  |^flow checks' $(LAYOUT_DIR)/checks.log; \
	python3 scripts/check_flow_logs.py $(LAYOUT_DIR) || status=1; \
	exit $$status

# Each case must fail on the check named after its colon. An SDC case is read
# with the placed block as it is, and a Tcl case saves a damaged copy of it.
check-flow-cases: $(LAYOUT_DIR)/5_place.odb flow/checks.tcl scripts/check_flow_logs.py
	status=0; \
	for entry in $(FLOW_CASES); do \
	  file=$${entry%%:*}; check=$${entry#*:}; folder=$(abspath $(CHECKS_DIR))/flow_cases/$${file%.*}; \
	  rm -rf $$folder; mkdir -p $$folder; sdc=$(abspath $(SYNTH_SDC)); \
	  case $$file in \
	    *.sdc) ln -s $(abspath $(LAYOUT_DIR))/5_place.odb $$folder/5_place.odb; sdc=$(CURDIR)/tests/cases/flow/$$file ;; \
	    *.tcl) $(call run_layout_script,tests/cases/flow/$$file,$$folder/damage.log,LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) CASE_DIR=$$folder) \
	           || { echo "FAIL  $$file could not be applied (see $$folder/damage.log)"; status=1; continue; } ;; \
	  esac; \
	  $(call run_layout_check,$$folder,$$sdc,$$folder/checks.log); \
	  python3 scripts/check_flow_logs.py $$folder --stages checks > $$folder/logs.txt; \
	  found=$$(grep -h "^FAIL  $$check " $$folder/checks.log $$folder/logs.txt | head -1); \
	  if [ -n "$$found" ]; then echo "PASS  $$file fails as it must: $$found"; \
	  else echo "FAIL  $$file passed the $$check check (see $$folder)"; status=1; fi; \
	done; \
	exit $$status

early-placed: $(LAYOUT_DIR)/5_place.odb
	signoff run signoff/dcf.toml --early $(LAYOUT_DIR)/5_place.def

# ============================================================================
# Bench cases of the 100 MHz grade
# ============================================================================

GRADE_CASES     := tests/cases/grade_100
GRADE_CASES_DIR := $(BUILD)/grade_cases

.PHONY: check-grade-cases check-grade-cases-case

# $(call grade_compare,committed set,folder): derive the set again and compare
# it byte for byte with the committed one
define grade_compare
rm -rf $(2) && mkdir -p $(2) && \
python3 scripts/derive_cases.py $(2)/derived > $(2)/derive.log 2>&1 \
  || { cat $(2)/derive.log; echo "FAIL  the cases could not be derived"; exit 1; }; \
if diff -r -q $(1) $(2)/derived > $(2)/diff.txt 2>&1; then \
  echo "PASS  $(1) equals the set derived from tests/cases"; \
else \
  head -5 $(2)/diff.txt; echo "FAIL  $(1) differs from the set derived from tests/cases"; exit 1; \
fi
endef

check-grade-cases: scripts/derive_cases.py
	$(call grade_compare,$(GRADE_CASES),$(GRADE_CASES_DIR)/check)

# a copy of the committed set with one cell changed must fail the comparison
check-grade-cases-case: scripts/derive_cases.py tests/cases/grade_cases/changed_cell.sed
	rm -rf $(GRADE_CASES_DIR)/changed_cell
	mkdir -p $(GRADE_CASES_DIR)/changed_cell
	cp -r $(GRADE_CASES) $(GRADE_CASES_DIR)/changed_cell/committed
	sed -i -f tests/cases/grade_cases/changed_cell.sed $(GRADE_CASES_DIR)/changed_cell/committed/band_edge/cells.hex
	if cmp -s $(GRADE_CASES)/band_edge/cells.hex $(GRADE_CASES_DIR)/changed_cell/committed/band_edge/cells.hex; then \
	  echo "FAIL  changed_cell.sed changed nothing"; exit 1; \
	fi
	if ( $(call grade_compare,$(GRADE_CASES_DIR)/changed_cell/committed,$(GRADE_CASES_DIR)/changed_cell/check) ) \
	    > $(GRADE_CASES_DIR)/changed_cell/compare.txt 2>&1; then \
	  cat $(GRADE_CASES_DIR)/changed_cell/compare.txt; echo "FAIL  the comparison passed a set with one cell changed"; exit 1; \
	fi
	grep -q 'band_edge/cells.hex' $(GRADE_CASES_DIR)/changed_cell/compare.txt \
	  || { cat $(GRADE_CASES_DIR)/changed_cell/compare.txt; echo "FAIL  the comparison failed without naming the changed file"; exit 1; }
	echo "PASS  the comparison fails on the changed cell: $$(grep -m1 'band_edge/cells.hex' $(GRADE_CASES_DIR)/changed_cell/compare.txt)"

# ============================================================================
# Runs beyond the twelve
# ============================================================================

.PHONY: check-extra-runs check-extra-runs-case

# The locked testbench runs the cases that design.json's twelve runs cannot
# take, on the 100 MHz set at the period of design.json. A run passes as the
# sign-off bench check counts it: its last line before the simulator's own
# report is BENCH PASS, with no BENCH FAIL, error or failed assertion, and it
# ends within its time.
EXTRA_RUNS    := cfg_alias p1_cut p1_cut_inside void_1k kept_void kept_void_fast
EXTRA_DIR     := $(CHECKS_DIR)/extra_runs
EXTRA_SECONDS ?= 300

# $(call top_bench,files of the design,folder)
define top_bench
mkdir -p $(2) && \
verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dcf_tb \
  --Mdir $(2)/obj $(BUILD)/models/kit_models.sv $(1) tb/dcf_tb.sv > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; echo "FAIL  the bench of $(2) was not built"; exit 1; }
endef

# $(call top_run,folder,run): sets passed to yes or no, and line to the
# first failure line
define top_run
timeout $(EXTRA_SECONDS) $(1)/obj/Vdcf_tb +test=$(2) +cases=$(GRADE_CASES) +period_ns=10 > $(1)/$(2).log 2>&1; \
code=$$?; \
line=$$(grep -m1 -E 'BENCH FAIL|%Error|[Aa]ssertion' $(1)/$(2).log); \
last=$$(grep -v '^- ' $(1)/$(2).log | tail -1); \
if [ $$code -eq 0 ] && [ -z "$$line" ] && [ "$$last" = "BENCH PASS" ]; then \
  passed=yes; \
else \
  passed=no; [ -n "$$line" ] || line="exit $$code, last line: $$last"; \
fi
endef

check-extra-runs: $(BUILD)/models/kit_models.sv $(RTL_FILES) tb/dcf_tb.sv
	$(call top_bench,$(RTL_FILES),$(EXTRA_DIR)/rtl)
	status=0; \
	for run in $(EXTRA_RUNS); do \
	  $(call top_run,$(EXTRA_DIR)/rtl,$$run); \
	  if [ $$passed = yes ]; then echo "PASS  $$run"; else echo "FAIL  $$run: $$line"; status=1; fi; \
	done; \
	exit $$status

# Each patch puts one fault of release 4.1 or 4.3 back into a copy of the RTL, and
# the runs named with it must fail there.
EXTRA_CASES := generation_tag:cfg_alias p1_no_restart:p1_cut,p1_cut_inside tags_4_3:void_1k,kept_void,kept_void_fast \
               void_credit:kept_void,kept_void_fast tag_depth_4:kept_void,kept_void_fast

check-extra-runs-case: $(BUILD)/models/kit_models.sv $(RTL_FILES) tb/dcf_tb.sv $(wildcard tests/cases/extra_runs/*.patch)
	status=0; \
	for entry in $(EXTRA_CASES); do \
	  patch_name=$${entry%%:*}; \
	  runs=$$(echo $${entry#*:} | tr , ' '); \
	  folder=$(EXTRA_DIR)/$$patch_name; \
	  rm -rf $$folder && mkdir -p $$folder/source && cp -r rtl $$folder/source/; \
	  if ! patch -p1 --quiet --no-backup-if-mismatch -d $$folder/source < tests/cases/extra_runs/$$patch_name.patch; then \
	    echo "FAIL  $$patch_name.patch does not apply"; status=1; continue; \
	  fi; \
	  ( $(call top_bench,$(addprefix $$folder/source/,$(RTL_FILES)),$$folder) ) || { status=1; continue; }; \
	  for run in $$runs; do \
	    $(call top_run,$$folder,$$run); \
	    if [ $$passed = no ]; then \
	      echo "PASS  $$run fails with $$patch_name.patch: $$line"; \
	    else \
	      echo "FAIL  $$run passes with $$patch_name.patch"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Unit testbenches
# ============================================================================

# Kit cell and SRAM models for the unit benches, with the SRAM read messages off
# the model file follows the macro list, which the Makefile holds
$(BUILD)/models/kit_models.sv: $(call signature,Makefile)
	mkdir -p $(@D)
	{ echo '`define FUNCTIONAL'; echo '`define UNIT_DELAY'; \
	  cat $(KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v; \
	  for macro in $(MACROS); do \
	    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(KIT_REF)/sky130_sram_macros/verilog/$$macro.v; \
	  done; } > $@

PN_ROM_DIR := $(BUILD)/pn_rom_unit

.PHONY: check-pn-rom check-pn-rom-case

# $(call pn_rom_run,rom_source,folder): the table bench on one copy of the ROM
define pn_rom_run
mkdir -p $(2) && python3 model/pn_sequence.py $(2)/expected.mem && \
printf '%s\n' rtl/dcf_pkg.sv $(1) tb/unit/dcf_pn_rom_tb.sv +image=$(2)/expected.mem > $(2)/bench.f && \
$(call run_simulation,dcf_pn_rom_tb,$(2)/bench.f,$(2)/bench.log) && grep -q '^BENCH PASS$$' $(2)/bench.log
endef

# every address of the PN table in four states
check-pn-rom: rtl/dcf_pn_rom.sv tb/unit/dcf_pn_rom_tb.sv model/pn_sequence.py
	$(call pn_rom_run,rtl/dcf_pn_rom.sv,$(PN_ROM_DIR)/rtl) || { tail -5 $(PN_ROM_DIR)/rtl/bench.log; exit 1; }
	grep -E 'addresses differ' $(PN_ROM_DIR)/rtl/bench.log

# a table with one chip inverted must fail
check-pn-rom-case: rtl/dcf_pn_rom.sv tb/unit/dcf_pn_rom_tb.sv model/pn_sequence.py tests/cases/pn_rom/flip.sed
	mkdir -p $(PN_ROM_DIR)/flip
	sed -f tests/cases/pn_rom/flip.sed rtl/dcf_pn_rom.sv > $(PN_ROM_DIR)/flip/dcf_pn_rom.sv
	if cmp -s rtl/dcf_pn_rom.sv $(PN_ROM_DIR)/flip/dcf_pn_rom.sv; then echo "flip.sed changed nothing"; exit 1; fi
	if ( $(call pn_rom_run,$(PN_ROM_DIR)/flip/dcf_pn_rom.sv,$(PN_ROM_DIR)/flip) ); then \
	  echo "the table bench passed a table with one chip inverted"; exit 1; \
	fi
	grep -E 'addresses differ' $(PN_ROM_DIR)/flip/bench.log

CFG_UNIT_DIR := $(BUILD)/cfg_unit

.PHONY: check-cfg-unit check-cfg-unit-case

# $(call cfg_unit_bench,dcf_cfg source,folder): the configuration unit bench
define cfg_unit_bench
mkdir -p $(2) && \
verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --top-module dcf_cfg_tb \
  --Mdir $(2)/obj $(BUILD)/models/kit_models.sv rtl/dcf_pkg.sv rtl/dcf_clock_gate.sv $(1) \
  tb/unit/dcf_cfg_tb.sv > $(2)/build.log 2>&1 \
  || { tail -20 $(2)/build.log; exit 1; }; \
$(2)/obj/Vdcf_cfg_tb > $(2)/bench.log 2>&1; \
status=$$?; grep -E '^(BENCH|error)' $(2)/bench.log | head -4; \
[ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(2)/bench.log && ! grep -q 'BENCH FAIL' $(2)/bench.log
endef

# every packet of the unit case, cycle by cycle
check-cfg-unit: $(BUILD)/models/kit_models.sv rtl/dcf_clock_gate.sv rtl/dcf_cfg.sv tb/unit/dcf_cfg_tb.sv tests/cases/cfg_unit_stimulus.mem tests/cases/cfg_unit_expected.mem
	$(call cfg_unit_bench,rtl/dcf_cfg.sv,$(CFG_UNIT_DIR)/rtl)

# a unit that also answers reads of address 8 must fail
check-cfg-unit-case: $(BUILD)/models/kit_models.sv rtl/dcf_clock_gate.sv rtl/dcf_cfg.sv tb/unit/dcf_cfg_tb.sv tests/cases/cfg_unit/reads_to_8.sed
	mkdir -p $(CFG_UNIT_DIR)/reads_to_8
	sed -f tests/cases/cfg_unit/reads_to_8.sed rtl/dcf_cfg.sv > $(CFG_UNIT_DIR)/reads_to_8/dcf_cfg.sv
	if cmp -s rtl/dcf_cfg.sv $(CFG_UNIT_DIR)/reads_to_8/dcf_cfg.sv; then echo "reads_to_8.sed changed nothing"; exit 1; fi
	if ( $(call cfg_unit_bench,$(CFG_UNIT_DIR)/reads_to_8/dcf_cfg.sv,$(CFG_UNIT_DIR)/reads_to_8) ); then \
	  echo "the unit bench passed a unit that reads address 8"; exit 1; \
	fi
	grep -m1 -E 'BENCH FAIL|differ' $(CFG_UNIT_DIR)/reads_to_8/bench.log

SRAM_UNIT_DIR := $(BUILD)/sram_unit

.PHONY: check-sram-unit

# Every wrapper at five seeds and access densities, and every fault patch of
# a wrapper in tests/cases/faults, which must fail
check-sram-unit: $(BUILD)/models/kit_models.sv rtl/dcf_sram_512x32.sv rtl/dcf_sram_256x32.sv rtl/dcf_sram_1024x8.sv \
                 rtl/dcf_clock_gate.sv tb/unit/dcf_sram_tb.sv tb/unit/run_sram.sh $(wildcard tests/cases/faults/*.patch)
	KIT_MODELS=$(BUILD)/models/kit_models.sv THREADS=$(THREADS) tb/unit/run_sram.sh $(SRAM_UNIT_DIR)

CELL_PATH_UNIT_DIR := $(BUILD)/cell_path_unit

.PHONY: check-cell-path-unit

# every cell path case at each interpolator size, and two random starts
check-cell-path-unit: $(BUILD)/models/kit_models.sv rtl/dcf_pkg.sv rtl/dcf_clock_gate.sv rtl/dcf_sram_512x32.sv \
                      rtl/dcf_sram_256x32.sv rtl/dcf_cell_seq.sv rtl/dcf_pilot_est.sv rtl/dcf_freq_interp.sv \
                      rtl/dcf_combiner.sv tb/unit/dcf_cell_path_tb.sv tb/unit/run_cell_path.sh \
                      $(wildcard tests/cases/cell_path_*)
	KIT_MODELS=$(BUILD)/models/kit_models.sv THREADS=$(THREADS) tb/unit/run_cell_path.sh $(CELL_PATH_UNIT_DIR)

FRONT_END_DIR  := $(BUILD)/front_end_unit
FRONT_END_RUNS := stream_case1 stream_case2 stream_case3 stream_case4 core_reset sample_reset overflow \
                  p1_cut p1_cut_inside p1_cut_vector

.PHONY: check-front-end-unit

# every run in Verilator, then in four states
check-front-end-unit: $(BUILD)/models/kit_models.sv
	MODELS=$(BUILD)/models/kit_models.sv tb/unit/run_front_end.sh $(FRONT_END_DIR)
	status=0; \
	for run in $(FRONT_END_RUNS); do \
	  $(call run_simulation,front_end_tb,$(FRONT_END_DIR)/$$run.f,$(FRONT_END_DIR)/$$run.four_state.log) || status=1; \
	  grep -q '^BENCH PASS$$' $(FRONT_END_DIR)/$$run.four_state.log || status=1; \
	  echo "$$run four-state: $$(grep -E '^BENCH (PASS|FAIL)$$' $(FRONT_END_DIR)/$$run.four_state.log || echo no result)"; \
	done; \
	exit $$status

FRAMING_DIR := $(BUILD)/framing_unit

.PHONY: check-framing-unit check-framing-unit-case

# The simulator's exit status carries a failed assertion or $error, after
# which the bench may still print BENCH PASS, so both must hold.
# $(call framing_four_state,folder)
define framing_four_state
status=0; \
[ -s $(1)/four_state/runs.txt ] || { echo "FAIL  no four-state runs listed in $(1)/four_state"; exit 1; }; \
while read top run; do \
  if $(call run_simulation,$$top,$(1)/four_state/$$run.f,$(1)/four_state/$$run.log) < /dev/null \
      && grep -q '^BENCH PASS$$' $(1)/four_state/$$run.log; then \
    echo "pass  $$run four-state"; \
  else \
    echo "FAIL  $$run four-state  ($(1)/four_state/$$run.log)"; status=1; \
  fi; \
done < $(1)/four_state/runs.txt; \
exit $$status
endef

# every run in Verilator, then in four states
check-framing-unit: $(BUILD)/models/kit_models.sv
	status=0; \
	KIT_MODELS=$(BUILD)/models/kit_models.sv tb/unit/run_framing.sh $(FRAMING_DIR)/rtl || status=1; \
	( $(call framing_four_state,$(FRAMING_DIR)/rtl) ) || status=1; \
	exit $$status

# each sed script breaks one assertion in a copy of the unit of its name; the
# runs must fail, and a run of the copy must fail exactly when it reports
# that line, in both simulators
check-framing-unit-case: $(BUILD)/models/kit_models.sv $(wildcard tests/cases/framing/*.sed)
	status=0; \
	for case in tests/cases/framing/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(FRAMING_DIR)/cases/$$name; copy=$$folder/$$name.sv; \
	  mkdir -p $$folder; sed -f $$case rtl/$$name.sv > $$copy; \
	  line=$$(diff rtl/$$name.sv $$copy | sed -n '1s/^\([0-9]*\).*/\1/p'); \
	  if [ -z "$$line" ]; then echo "FAIL  $$case changed nothing"; status=1; continue; fi; \
	  RTL_COPY=$$copy KIT_MODELS=$(BUILD)/models/kit_models.sv tb/unit/run_framing.sh $$folder > $$folder/verilator.txt 2>&1 \
	    && { echo "FAIL  $$case passed the Verilator runs (see $$folder/verilator.txt)"; status=1; }; \
	  ( $(call framing_four_state,$$folder) ) > $$folder/four_state.txt 2>&1 \
	    && { echo "FAIL  $$case passed the four-state runs (see $$folder/four_state.txt)"; status=1; }; \
	  for file in $$(grep -lx $$copy $$folder/four_state/*.f); do \
	    run=$$(basename $$file .f); \
	    for simulator in verilator four_state; do \
	      grep -q "^FAIL  $$run " $$folder/$$simulator.txt && failed=yes || failed=no; \
	      grep -q "$$name.sv:$$line:" $$folder/$$simulator/$$run.log && reported=yes || reported=no; \
	      [ $$failed = $$reported ] \
	        || { echo "FAIL  $$case: $$run in $$simulator, failed $$failed, line $$line reported $$reported"; status=1; }; \
	    done; \
	  done; \
	  for simulator in verilator four_state; do \
	    runs=$$(grep -l "$$name.sv:$$line:" $$folder/$$simulator/*.log | wc -l); \
	    [ $$runs -gt 0 ] || { echo "FAIL  $$case: no $$simulator run reports line $$line"; status=1; }; \
	    echo "$$case: $$simulator, $$runs of $$(grep -lx $$copy $$folder/four_state/*.f | wc -l) runs of the copy report line $$line:"; \
	    grep -h -m1 "$$name.sv:$$line:" $$folder/$$simulator/*.log | head -1; \
	  done; \
	done; \
	exit $$status

.PHONY: check-framing-pad check-framing-pad-case

# the runs of an 8K symbol cut by a sample reset and padded behind a held-off
# port, in Verilator alone
check-framing-pad: $(BUILD)/models/kit_models.sv
	RUNS=pad KIT_MODELS=$(BUILD)/models/kit_models.sv tb/unit/run_framing.sh $(FRAMING_DIR)/pad

# Each patch puts one fault back into a copy of its unit, and the runs named
# with it must fail there: a P1 found while a cut symbol is padded is dropped,
# or the padding reads samples of the next frame.
FRAMING_PAD_CASES := idle_accept:pad_8k_held,pad_2k_held,pad_2k_random \
                     pad_reads_fifo:pad_2k_held,pad_2k_random

check-framing-pad-case: $(BUILD)/models/kit_models.sv $(wildcard tests/cases/framing/*.patch)
	status=0; \
	for entry in $(FRAMING_PAD_CASES); do \
	  patch_name=$${entry%%:*}; \
	  runs=$$(echo $${entry#*:} | tr , ' '); \
	  folder=$(FRAMING_DIR)/$$patch_name; \
	  rm -rf $$folder && mkdir -p $$folder/source && cp -r rtl $$folder/source/; \
	  if ! patch -p1 --quiet --no-backup-if-mismatch -d $$folder/source < tests/cases/framing/$$patch_name.patch; then \
	    echo "FAIL  $$patch_name.patch does not apply"; status=1; continue; \
	  fi; \
	  unit=$$(sed -n 's|^+++ b/||p' tests/cases/framing/$$patch_name.patch | head -1); \
	  RUNS=pad RTL_COPY=$$folder/source/$$unit KIT_MODELS=$(BUILD)/models/kit_models.sv \
	    tb/unit/run_framing.sh $$folder/runs > $$folder/runs.txt 2>&1; \
	  for run in $$runs; do \
	    if grep -q "^FAIL  $$run " $$folder/runs.txt; then \
	      echo "PASS  $$run fails with $$patch_name.patch: $$(grep -h -m1 'Error' $$folder/runs/verilator/$$run.log)"; \
	    else \
	      echo "FAIL  $$run does not fail with $$patch_name.patch"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Own checks
# ============================================================================

KIT_VERILOG    := $(KIT_REF)/sky130_fd_sc_hd/verilog
KIT_MODELS     := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
                  $(foreach macro,$(MACROS),$(KIT_REF)/sky130_sram_macros/verilog/$(macro).v)
ROUTED_DEF     ?= $(LAYOUT_DIR)/final.def
ROUTED_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_NETLIST   ?= $(ROUTED_NETLIST)
OWN_RTL_FILES  ?= $(RTL_FILES)
CHECKED_SYNTH  ?= $(SYNTH_DIR)/dcf.v
SCAN_REPORT    := $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_SEED      ?= 1
SCAN_DIR       := $(CHECKS_DIR)/scan
RESET_DIR      := $(CHECKS_DIR)/reset
OWN_CHECKS     := check-scan check-reset-x check-reset-x-netlist check-hold check-cells-routed check-reset-domains \
                  check-reset-domains-routed check-ideal check-macro-clocks check-sram-inputs check-spares check-extra-runs \
                  check-framing-pad

.PHONY: own-checks own-check-cases $(OWN_CHECKS) check-scan-cases check-reset-x-case check-reset-x-netlist-case check-hold-cases \
        check-ideal check-ideal-case check-reset-domains check-reset-domains-cases check-macro-clocks-case

$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def ;

# Registers get a unit clock-to-output delay in the kit's models, so no bit
# races through two registers on one edge behind the clock tree's buffers.
# $(call scan_shift,netlist,folder)
define scan_shift
mkdir -p $(2); \
status=0; \
python3 scripts/scan_chains.py $(1) --report $(SCAN_REPORT) --plusargs $(2)/chains.f || status=1; \
if [ -s $(2)/chains.f ]; then \
  { echo -DFUNCTIONAL; echo '-DUNIT_DELAY=#1'; cat $(2)/chains.f; echo +seed=$(SCAN_SEED); \
    for file in $(KIT_MODELS) $(1) tb/scan/dcf_scan_tb.sv; do echo $$file; done; } > $(2)/bench.f; \
  $(call run_simulation,dcf_scan_tb,$(2)/bench.f,$(2)/shift.log) || status=1; \
  grep -E '^(PASS|FAIL)  |^scan shift' $(2)/shift.log; \
  grep -q '^scan shift: PASS' $(2)/shift.log || { echo "FAIL  scan shift: no passing result in $(2)/shift.log"; status=1; }; \
else \
  echo "FAIL  scan shift: no chain lengths to shift with"; status=1; \
fi; \
exit $$status
endef

# $(call reset_check,rtl_files,folder[,defines])
define reset_check
mkdir -p $(2); \
status=0; \
{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=; for define in $(3); do echo $$define; done; \
  for file in $(KIT_MODELS) $(1) tb/reset/dcf_reset_tb.sv; do echo $$file; done; } > $(2)/bench.f; \
$(call run_simulation,dcf_reset_tb,$(2)/bench.f,$(2)/reset.log) || status=1; \
grep -E '^(PASS|FAIL)  |^four-state|^note' $(2)/reset.log; \
grep -q '^four-state reset check: PASS' $(2)/reset.log || { echo "FAIL  four-state reset check: no passing result in $(2)/reset.log"; status=1; }; \
exit $$status
endef

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: PASS"; else echo "own checks: FAIL:$$failed"; fi; \
	exit $$status

own-check-cases: check-flow-cases check-scan-cases check-reset-x-case check-reset-x-netlist-case check-hold-cases check-cell-list-cases \
                 check-reset-domains-cases check-ideal-case check-macro-clocks-case check-sram-inputs-case \
                 check-spares-cases

check-scan: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_chains.py tb/scan/dcf_scan_tb.sv
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST))))

# each damaged netlist must fail the trace or the shift
check-scan-cases: $(SCAN_NETLIST) $(SCAN_REPORT) scripts/scan_chains.py tb/scan/dcf_scan_tb.sv tests/cases/scan/spare_clocked.py
	status=0; \
	for case in tests/cases/scan/skip_register.py tests/cases/scan/enable_low.py tests/cases/scan/spare_clocked.py; do \
	  folder=$(SCAN_DIR)/cases/$$(basename $$case .py); mkdir -p $$folder; \
	  python3 $$case $(SCAN_NETLIST) $$folder/netlist.v || { echo "FAIL  $$case could not be applied"; status=1; continue; }; \
	  if ( $(call scan_shift,$$folder/netlist.v,$$folder) ) > $$folder/check.txt 2>&1; then \
	    echo "FAIL  $$case passed the scan check (see $$folder/check.txt)"; status=1; \
	  else \
	    echo "PASS  $$case fails as it must: $$(grep -h '^FAIL' $$folder/check.txt | head -1)"; \
	  fi; \
	done; \
	exit $$status

check-reset-x: $(OWN_RTL_FILES) tb/reset/dcf_reset_tb.sv
	$(call reset_check,$(OWN_RTL_FILES),$(RESET_DIR)/rtl)

# the same check on the routed netlist, with the kit's cell models
check-reset-x-netlist: $(ROUTED_NETLIST) tb/reset/dcf_reset_tb.sv
	$(call reset_check,$(ROUTED_NETLIST),$(RESET_DIR)/netlist,-DFLAT_NETLIST)

# the routed netlist with the configuration unit held out of reset must fail
check-reset-x-netlist-case: $(ROUTED_NETLIST) tb/reset/dcf_reset_tb.sv tests/cases/reset_x/netlist_cfg_unreset.py
	mkdir -p $(RESET_DIR)/netlist_case
	python3 tests/cases/reset_x/netlist_cfg_unreset.py $(ROUTED_NETLIST) $(RESET_DIR)/netlist_case/final.v
	if ( $(call reset_check,$(RESET_DIR)/netlist_case/final.v,$(RESET_DIR)/netlist_case,-DFLAT_NETLIST) ) \
	     > $(RESET_DIR)/netlist_case/check.txt 2>&1; then \
	  echo "FAIL  netlist_cfg_unreset.py passed the four-state reset check"; exit 1; \
	fi
	echo "PASS  netlist_cfg_unreset.py fails as it must: $$(grep -h '^FAIL' $(RESET_DIR)/netlist_case/check.txt | head -1)"

# each sed script edits the RTL file of its name, and the copy must fail
check-reset-x-case: $(RTL_FILES) tb/reset/dcf_reset_tb.sv
	status=0; \
	for case in tests/cases/reset_x/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(RESET_DIR)/cases/$$name; mkdir -p $$folder; \
	  sed -f $$case rtl/$$name.sv > $$folder/$$name.sv; \
	  if cmp -s rtl/$$name.sv $$folder/$$name.sv; then echo "FAIL  $$case changed nothing"; status=1; continue; fi; \
	  files=$$(echo $(RTL_FILES) | sed "s|rtl/$$name.sv|$$folder/$$name.sv|"); \
	  if ( $(call reset_check,$$files,$$folder) ) > $$folder/check.txt 2>&1; then \
	    echo "FAIL  $$case passed the four-state reset check (see $$folder/check.txt)"; status=1; \
	  else \
	    echo "PASS  $$case fails as it must: $$(grep -h '^FAIL' $$folder/check.txt | head -1)"; \
	  fi; \
	done; \
	exit $$status

check-hold: $(ROUTED_DEF) scripts/check_hold_buffers.py
	python3 scripts/check_hold_buffers.py $(ROUTED_DEF)

# the good case must pass and the others fail
check-hold-cases: scripts/check_hold_buffers.py
	mkdir -p $(CHECKS_DIR)
	status=0; \
	python3 scripts/check_hold_buffers.py tests/cases/hold/good.def || status=1; \
	for case in tests/cases/hold/over.def tests/cases/hold/delay.def; do \
	  if python3 scripts/check_hold_buffers.py $$case > $(CHECKS_DIR)/hold_case.txt; then \
	    echo "FAIL  $$case passed the hold-buffer check"; status=1; \
	  else \
	    echo "PASS  $$case fails as it must: $$(grep -h '^FAIL' $(CHECKS_DIR)/hold_case.txt | head -1)"; \
	  fi; \
	done; \
	exit $$status

# asynchronous resets of the synthesized netlist against the clock domains
check-reset-domains: $(CHECKED_SYNTH) scripts/check_reset_domains.py $(MACRO_LIBS)
	python3 scripts/check_reset_domains.py $< --liberty $(STD_LIB_SLOW) $(addprefix --liberty ,$(MACRO_LIBS))

# the same on the routed netlist, which adds the reset trees and the spare
# flip-flops, and those must be tied off
check-reset-domains-routed: $(ROUTED_NETLIST) scripts/check_reset_domains.py $(MACRO_LIBS)
	python3 scripts/check_reset_domains.py $< --liberty $(STD_LIB_SLOW) $(addprefix --liberty ,$(MACRO_LIBS))

# the good case, with a tied spare and a fill cell, must pass and each bad
# one fail
check-reset-domains-cases: scripts/check_reset_domains.py
	python3 scripts/check_reset_domains.py tests/cases/reset_domains/good.v --liberty $(STD_LIB_SLOW)
	for case in bad_cross bad_clock bad_syntax spare_in_reset tied_register; do \
	  if python3 scripts/check_reset_domains.py tests/cases/reset_domains/$$case.v --liberty $(STD_LIB_SLOW) > /dev/null; then \
	    echo "FAIL  check_reset_domains passed $$case"; exit 1; \
	  fi; \
	  echo "PASS  $$case fails as it must"; \
	done

# cell path model against the ideal channel, with its listed misses
check-ideal: model/ideal_checks.py model/cell_path.py
	python3 model/ideal_checks.py

# the model without the hold rule of P2 symbol 0, the one that ignores the
# timing moves, and the one with 64 chips of pn(l), must each fail
IDEAL_CASES := no_hold no_turn pn64

check-ideal-case: model/ideal_checks.py model/cell_path.py $(foreach case,$(IDEAL_CASES),tests/cases/ideal/$(case).sed)
	mkdir -p $(CHECKS_DIR)/ideal
	status=0; \
	for case in $(IDEAL_CASES); do \
	  folder=$(CHECKS_DIR)/ideal/$$case; mkdir -p $$folder; \
	  sed -f tests/cases/ideal/$$case.sed model/cell_path.py > $$folder/cell_path.py; \
	  if cmp -s model/cell_path.py $$folder/cell_path.py; then echo "FAIL  $$case.sed changed nothing"; status=1; continue; fi; \
	  if python3 model/ideal_checks.py --model $$folder/cell_path.py > $$folder/case.txt; then \
	    echo "FAIL  the model of $$case.sed passed the ideal checks"; status=1; \
	  else \
	    echo "PASS  the model of $$case.sed fails as it must: $$(grep -h '^FAIL' $$folder/case.txt | head -1)"; \
	  fi; \
	done; \
	exit $$status

# each SRAM clock pin through its own port gate, and that gate on the tree
# ============================================================================
# SRAM input wiring
# ============================================================================

SRAM_INPUT_DIR := $(CHECKS_DIR)/sram_inputs

.PHONY: check-sram-inputs check-sram-inputs-case

# no SRAM input of the routed block keeps long met3 or met4 wiring
check-sram-inputs: $(LAYOUT_DIR)/final.def flow/check_sram_inputs.tcl flow/sram_inputs.tcl
	mkdir -p $(SRAM_INPUT_DIR)
	$(call run_layout_script,flow/check_sram_inputs.tcl,$(SRAM_INPUT_DIR)/final.log,LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) CHECK_STAGE=final); \
	status=$$?; \
	grep -E '^(PASS|FAIL)  |^  ' $(SRAM_INPUT_DIR)/final.log; \
	grep -q '^PASS  sram inputs' $(SRAM_INPUT_DIR)/final.log || status=1; \
	exit $$status

# the routed block before its SRAM inputs are buffered must fail
check-sram-inputs-case: $(LAYOUT_DIR)/final.def flow/check_sram_inputs.tcl flow/sram_inputs.tcl
	mkdir -p $(SRAM_INPUT_DIR)
	$(call run_layout_script,flow/check_sram_inputs.tcl,$(SRAM_INPUT_DIR)/8_drt.log,LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) CHECK_STAGE=8_drt); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  sram inputs: [0-9]* pins' $(SRAM_INPUT_DIR)/8_drt.log; then \
	  echo "PASS  the unbuffered routed block fails as it must: $$(grep '^FAIL  sram inputs' $(SRAM_INPUT_DIR)/8_drt.log)"; \
	else echo "FAIL  the unbuffered routed block passed the SRAM input check (see $(SRAM_INPUT_DIR)/8_drt.log)"; exit 1; fi

MACRO_CLOCK_ARGS := $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEFS)) --clock clk_core --clock clk_sample
MACRO_CLOCK_DIR  := $(CHECKS_DIR)/macro_clocks

check-macro-clocks: $(ROUTED_NETLIST) scripts/check_macro_clocks.py
	python3 scripts/check_macro_clocks.py $(ROUTED_NETLIST) $(MACRO_CLOCK_ARGS)

# $(call macro_clock_case,case,wrapper,reason)
define macro_clock_case
mkdir -p $(MACRO_CLOCK_DIR)/$(1); \
if python3 tests/cases/macro_clocks/rewire.py $(1) $(2) $(ROUTED_NETLIST) $(MACRO_CLOCK_DIR)/$(1)/final.v; then \
  $(call expect_failure,$(1) in $(2),$(3),python3 scripts/check_macro_clocks.py $(MACRO_CLOCK_DIR)/$(1)/final.v $(MACRO_CLOCK_ARGS),$(MACRO_CLOCK_DIR)/$(1)/check.txt); \
else echo "FAIL  $(1) could not be applied to $(ROUTED_NETLIST)"; status=1; fi
endef

# Each rewired copy of the routed netlist must fail on the pin it changed:
# a chain fed ahead of its gate, a read chain on the write gate, a gate
# clocked by another gate, and a gate clock tied low.
check-macro-clocks-case: $(ROUTED_NETLIST) scripts/check_macro_clocks.py tests/cases/macro_clocks/rewire.py
	status=0; \
	$(call macro_clock_case,bypass,u_pilot_a/u_store0,u_pilot_a/u_store0/u_macro/clk0: reaches the port clk_core); \
	$(call macro_clock_case,other_gate,u_gi_b/u_window,u_gi_b/u_window/u_macro/clk1: driven by the gate .*u_write_gate); \
	$(call macro_clock_case,gate_behind_gate,u_p1_b/u_delay_line,u_p1_b/u_delay_line/u_macro/clk1: .*not from the clock tree); \
	$(call macro_clock_case,tied_clock,u_align_a/u_delay_line,u_align_a/u_delay_line/u_macro/clk1: .*tied to); \
	exit $$status

check-cells-routed: $(ROUTED_DEF) $(ROUTED_NETLIST) $(CELLS_DIR)/approved.txt
	status=0; \
	for design in $(ROUTED_DEF) $(ROUTED_NETLIST); do \
	  python3 scripts/check_cell_list.py $$design --approved $(CELLS_DIR)/approved.txt --macro 'sky130_sram_*' || status=1; \
	done; \
	exit $$status

# ============================================================================
# Hold against sign-off
# ============================================================================

HOLD_COMPARE_DIR := $(CHECKS_DIR)/hold_compare

.PHONY: compare-hold

# The flow's hold slack of every endpoint of the routed block at ff and ss,
# from its own extraction, against a sign-off run of the slack check on the
# same layout in SIGNOFF_OUT. The hold margins of the settings are derived
# from it.
compare-hold: $(LAYOUT_DIR)/final.def flow/report_endpoints.tcl scripts/compare_hold.py
	mkdir -p $(HOLD_COMPARE_DIR)
	status=0; \
	for scene in func_fast func_slow; do \
	  $(call run_layout_script,flow/report_endpoints.tcl,$(HOLD_COMPARE_DIR)/$$scene.log,LAYOUT_DIR=$(abspath $(LAYOUT_DIR)) \
	    REPORT_STAGE=final REPORT_SCENE=$$scene REPORT_DELAY=min REPORT_SLACK_MAX=1.0 \
	    REPORT_FILE=$(abspath $(HOLD_COMPARE_DIR))/$$scene.txt) || status=1; \
	done; \
	python3 scripts/compare_hold.py --signoff $(SIGNOFF_OUT) --flow ff_n40C_1v95=$(HOLD_COMPARE_DIR)/func_fast.txt \
	  --flow ss_100C_1v60=$(HOLD_COMPARE_DIR)/func_slow.txt || status=1; \
	exit $$status

# ============================================================================
# Spare cells of the routed block
# ============================================================================

SPARE_USED  ?=
SPARE_CHECK := python3 scripts/check_spares.py --settings flow/settings.tcl --placed $(LAYOUT_DIR)/5_place.def \
               $(if $(SPARE_USED),--used $(SPARE_USED))
SPARE_DIR   := $(CHECKS_DIR)/spares

.PHONY: check-spares check-spares-cases

# every spare of the placement still there with its master and its ties, and
# every tie cell padded as the placement left it
check-spares: $(ROUTED_DEF) $(LAYOUT_DIR)/5_place.odb scripts/check_spares.py scripts/check_floorplan.py
	$(SPARE_CHECK) $(ROUTED_DEF)

# Each damaged copy of the routed DEF must fail the check it names: a spare
# NAND of another drive, a spare input taken off its tie net, and a spare tie
# cell moved against the logic cell on its left.
check-spares-cases: $(ROUTED_DEF) $(LAYOUT_DIR)/5_place.odb scripts/check_spares.py scripts/check_floorplan.py \
                    tests/cases/floorplan/spare_input_open.py tests/cases/spares/tie_abutting.py
	rm -rf $(SPARE_DIR)
	mkdir -p $(SPARE_DIR)
	status=0; \
	sed 's/^\( *- spare_5_nand2 \)sky130_fd_sc_hd__nand2_2 /\1sky130_fd_sc_hd__nand2_4 /' $(ROUTED_DEF) > $(SPARE_DIR)/resized.def; \
	if cmp -s $(ROUTED_DEF) $(SPARE_DIR)/resized.def; then echo "FAIL  the resized case changed nothing"; status=1; fi; \
	python3 tests/cases/floorplan/spare_input_open.py $(ROUTED_DEF) $(SPARE_DIR)/input_open.def || status=1; \
	python3 tests/cases/spares/tie_abutting.py $(ROUTED_DEF) $(SPARE_DIR)/tie_abutting.def || status=1; \
	$(call expect_failure,resized,spares kept .*spare_5_nand2,$(SPARE_CHECK) $(SPARE_DIR)/resized.def,$(SPARE_DIR)/resized.txt); \
	$(call expect_failure,input_open,spare ties .*spare_0_nand2/B,$(SPARE_CHECK) $(SPARE_DIR)/input_open.def,$(SPARE_DIR)/input_open.txt); \
	$(call expect_failure,tie_abutting,tie padding .*spare_[0-9]*_tie,$(SPARE_CHECK) $(SPARE_DIR)/tie_abutting.def,$(SPARE_DIR)/tie_abutting.txt); \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Mutants join the sign-off part once the bench passes.
CI_SIGNOFF := lock,design,bench,mutants,coverage
CI_PARTS   := ci-signoff ci-flow check-flow check-flow-cases equiv-placed early-placed \
              check-floorplan check-floorplan-case check-cell-list-cases check-ideal check-ideal-case \
              check-reset-domains check-reset-domains-cases check-pn-rom check-pn-rom-case \
              check-pins-placed check-pins-placed-cases check-cfg-unit check-cfg-unit-case check-sram-unit \
              check-cell-path-unit check-grade-cases check-grade-cases-case check-extra-runs check-framing-pad \
              check-extra-runs-case check-framing-pad-case

.PHONY: ci ci-signoff ci-flow

# Every part runs even when one before it failed, and the wall time of each
# is listed at the end.
ci:
	mkdir -p $(CHECKS_DIR)/ci
	rm -f $(CHECKS_DIR)/ci/parts.txt
	status=0; \
	for part in $(CI_PARTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$part; then result=PASS; else result=FAIL; status=1; fi; \
	  printf '%s  %-24s %5d s\n' $$result $$part $$(( $$(date +%s) - start )) >> $(CHECKS_DIR)/ci/parts.txt; \
	done; \
	cat $(CHECKS_DIR)/ci/parts.txt; \
	exit $$status

ci-signoff:
	signoff run signoff/dcf.toml --only $(CI_SIGNOFF) -j $(THREADS)

ci-flow: cells kit-views synth floorplan place
