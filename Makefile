include tools/tools.mk

BUILD ?= build/flow
TOP := arnprior

# revision: 1 talker for the base, 2 for the final revision, which is built into its own folder
TALKERS ?= 1
DESIGN := $(if $(filter 2,$(TALKERS)),designs/arnprior_dual.json,designs/arnprior.json)
SIGNOFF_CONFIG := $(if $(filter 2,$(TALKERS)),signoff/arnprior_dual.toml,signoff/arnprior.toml)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)
SYNTH_UNITS ?= arnprior_core tdm_receiver sample_writer frame_buffer snapshot sequencer transform lane grid grid_half tracker register_file ring_node

# die side in um: 61% of the scan-inserted cell area with the macros, inside the pad ring and core ring at the kit minimums
DIE_SIZE ?= 2818

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_SETTINGS := flow/settings.tcl flow/macros.tcl $(LAYOUT_HOOKS) $(if $(filter 2,$(TALKERS)),flow/regions_dual.tcl)

export BUILD DIE_SIZE TALKERS THREADS PLATFORM KIT TECH_LEF CELL_LEF IO_LEF BONDPAD_LEF SRAM_LEFS SLOW_LIBS
export NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all synth floorplan place flow picture check-floorplan early ci clean-flow FORCE
.DELETE_ON_ERROR:

all: flow

# A stage is rebuilt when the content of its inputs changes: each stamp holds a hash of
# its files and settings and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(SYNTH_UNITS) $(SYNTH_EFFORT) $(THREADS) $(TALKERS))

$(BUILD)/stamps/%: FORCE
	$(call stamp,flow/$*.tcl $(FLOW_SETTINGS) $(FUNC_SDC) tools/tools.mk,$(THREADS) $(DIE_SIZE))

$(NETLIST): $(BUILD)/stamps/synth
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN) is missing or empty"; exit 1; }
	$(call run_synthesis,$(TOP),$(RTL_FILES),$(FUNC_SDC),$(BUILD)/synth,$(SYNTH_UNITS))
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

$(BUILD)/1_floorplan.odb: $(NETLIST) $(BUILD)/stamps/floorplan
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/1_floorplan.log)

$(BUILD)/2_scan_swap.odb: $(BUILD)/1_floorplan.odb $(BUILD)/stamps/scan_swap
	$(call run_layout,flow/scan_swap.tcl,$(BUILD)/2_scan_swap.log)

$(BUILD)/3_power_grid.odb: $(BUILD)/2_scan_swap.odb $(BUILD)/stamps/power_grid
	$(call run_layout,flow/power_grid.tcl,$(BUILD)/3_power_grid.log)

$(BUILD)/4_global_place.odb: $(BUILD)/3_power_grid.odb $(BUILD)/stamps/global_place
	$(call run_layout,flow/global_place.tcl,$(BUILD)/4_global_place.log)

$(BUILD)/5_scan_stitch.odb: $(BUILD)/4_global_place.odb $(BUILD)/stamps/scan_stitch
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/5_scan_stitch.log)

$(BUILD)/6_detail_place.odb: $(BUILD)/5_scan_stitch.odb $(BUILD)/stamps/detail_place
	$(call run_layout,flow/detail_place.tcl,$(BUILD)/6_detail_place.log)

$(BUILD)/placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	$(call run_viewer,flow/picture.tcl,$(BUILD)/picture.log)

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/6_detail_place.odb
picture: $(BUILD)/placed.png
flow: place picture

PLACED_DEF ?= $(BUILD)/placed.def
# the final revision adds about 8% logic in the same core: its placed utilization is held
# to this ceiling (the specification asks about 66%; the base keeps utilization_limit)
FINAL_UTILIZATION_LIMIT ?= 0.69

check-floorplan: $(BUILD)/6_detail_place.odb
	@mkdir -p $(BUILD)/reports
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --macros flow/macros.tcl \
	  --lef $(TECH_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) --cell-lef $(CELL_LEF) --report $(BUILD)/reports/floorplan_check.txt \
	  $(if $(filter 2,$(TALKERS)),--utilization-limit $(FINAL_UTILIZATION_LIMIT))

early: $(BUILD)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

SIGNOFF_OUT ?= build/signoff
UNIT_TESTS := fft512 transform grid tracker front ring clocking sram lane

.PHONY: test test-model test-units test-bench bench-signoff

test-model:
	python3 -m pytest -q -p no:cacheprovider model

test-units:
	@for unit in $(UNIT_TESTS); do \
	  echo "unit test $$unit"; \
	  bash tests/unit/$$unit/run.sh > build/unit_$$unit.log 2>&1 || { tail -30 build/unit_$$unit.log; echo "unit test $$unit failed"; exit 1; }; \
	done
	@echo "unit test grid, final revision"
	@TALKERS=2 BUILD_DIR=build/unit/grid_dual bash tests/unit/grid/run.sh > build/unit_grid_dual.log 2>&1 || \
	  { tail -30 build/unit_grid_dual.log; echo "unit test grid, final revision, failed"; exit 1; }

test-bench:
	bash tests/bench/run.sh

# the bench on the RTL as sign-off runs it; pending rows keep a known miss open
bench-signoff:
	signoff run signoff/arnprior.toml --only lock,design,bench,mutants -j 6 --out $(SIGNOFF_OUT)/bench

test: test-model test-units test-bench

# release 1.1's bench on the patched copy, as sign-off runs it; the ECO stage itself is left to make signoff
.PHONY: bench-signoff-eco
bench-signoff-eco: eco-sources
	signoff run signoff/arnprior_eco.toml --only lock,design,bench -j 6 --out $(SIGNOFF_OUT)/bench_eco

ci: test-model test-units bench-signoff bench-signoff-eco flow check-floorplan early route eco route-check equiv xcheck scan-sim

# Release 1.0: both revisions from a clean checkout to GDS, each with the whole sign-off run and the checks of
# our own. A failing check does not stop the others; the target fails at the end if any failed. Release 1.1,
# which make signoff signs, is in flow/functional_eco.mk.
DUAL_BUILD := build/dual
OWN_CHECKS := check-floorplan route-check clock-report scan-sim equiv grid-em

.PHONY: signoff signoff-1.0 signoff-base signoff-dual

signoff: signoff-release-1.1

signoff-1.0: signoff-base signoff-dual

signoff-base:
	$(MAKE) gds routed-picture
	signoff run signoff/arnprior.toml --out $(SIGNOFF_OUT)/arnprior; echo $$? > $(BUILD)/signoff.status
	$(MAKE) -k $(OWN_CHECKS) xcheck idle-ratio; echo $$? >> $(BUILD)/signoff.status
	@! grep -qv '^0$$' $(BUILD)/signoff.status

signoff-dual:
	$(MAKE) gds routed-picture TALKERS=2 BUILD=$(DUAL_BUILD)
	signoff run signoff/arnprior_dual.toml --out $(SIGNOFF_OUT)/arnprior_dual; echo $$? > $(DUAL_BUILD)/signoff.status
	$(MAKE) -k $(OWN_CHECKS) xcheck-stitched idle-ratio TALKERS=2 BUILD=$(DUAL_BUILD) VERIFY=$(DUAL_BUILD)/verify EQUIV=$(DUAL_BUILD)/equiv \
	  POWER=$(DUAL_BUILD)/power GRID_EM_RUN=$(SIGNOFF_OUT)/arnprior_dual; echo $$? >> $(DUAL_BUILD)/signoff.status
	@! grep -qv '^0$$' $(DUAL_BUILD)/signoff.status

clean-flow:
	rm -rf $(BUILD)

# checks of their own, after the variables they use
include verify.mk
include power.mk
include flow/back_end.mk
include tools/equiv.mk
include flow/views.mk
include flow/functional_eco.mk
