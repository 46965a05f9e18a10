# Release 1.1: a functional ECO on the released layouts. The released sources stay as they are; the patch is
# applied to a copy, which the ECO's synthesis, bench and checks read. The ECO stage works on the release's
# routed database of each revision and writes its own build folder.

# the patches in the order they apply: event-driven report_ready, then the frame guard after a core reset
ECO_PATCHES := eco/event_ready.patch eco/frame_guard.patch
ECO_SRC := build/eco_src
ECO_BUILD ?= $(if $(filter 2,$(TALKERS)),build/dual_eco,build/eco)
ECO_CONFIG := $(if $(filter 2,$(TALKERS)),signoff/arnprior_dual_eco.toml,signoff/arnprior_eco.toml)
ECO_DESIGN := $(if $(filter 2,$(TALKERS)),designs/arnprior_dual_eco.json,designs/arnprior_eco.json)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
RELEASE_SOURCES := $(sort $(wildcard rtl/*.sv)) tb/arnprior_tb.sv

.PHONY: eco-sources eco-synth eco-layout eco-layouts eco-picture

$(ECO_SRC)/stamp: FORCE
	$(call stamp,$(RELEASE_SOURCES) $(ECO_PATCHES),$(RELEASE_SOURCES))

$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# Synthesis of the patched sources with the release's settings. Synthesis maps even the unchanged units a
# little differently when any source changes, and the proof of the layout against such a netlist left 14
# registers of a lane undecided, so the ECO's netlist takes the changed units from this synthesis and every
# other unit from the release's.
ECO_FULL_SYNTH := $(ECO_BUILD)/synth_patched

$(ECO_BUILD)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(ECO_RTL_FILES) $(SYNTH_UNITS) $(SYNTH_EFFORT) $(THREADS) $(TALKERS))

$(ECO_FULL_SYNTH)/$(TOP).v: $(ECO_BUILD)/stamps/synth
	$(call run_synthesis,$(TOP),$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_FULL_SYNTH),$(SYNTH_UNITS))

$(ECO_NETLIST): $(ECO_FULL_SYNTH)/$(TOP).v $(NETLIST) scripts/eco_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_netlist.py --released $(NETLIST) --patched $< --sources rtl --patched-sources $(ECO_SRC)/rtl \
	  --out $@.new > $(dir $@)/merge.log 2>&1 || { cat $(dir $@)/merge.log; exit 1; }
	mv $@.new $@

eco-synth: $(ECO_NETLIST)

# The changed endpoints and their cones, found by comparing the patched netlist with the released one. The
# macros' and pads' views give only their pin directions.
ECO_CELL_LIB := $(firstword $(SLOW_LIBS))
ECO_BOX_LIBS := $(filter-out $(ECO_CELL_LIB),$(SLOW_LIBS))

$(ECO_BUILD)/stamps/patch: $(ECO_NETLIST) $(NETLIST) $(BUILD)/final.odb FORCE
	$(call stamp,$(ECO_NETLIST) $(NETLIST) $(BUILD)/final.v scripts/eco_patch.py $(SLOW_LIBS),$(TOP))

# An unchanged patch keeps its date, and the stamp takes that date, so the stage does not run again.
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/patch
	python3 scripts/eco_patch.py --released $(NETLIST) --patched $(ECO_NETLIST) --lib $(ECO_CELL_LIB) \
	  $(addprefix --box-lib ,$(ECO_BOX_LIBS)) --layout $(BUILD)/final.v --top $(TOP) --tcl $@.new \
	  --report $(ECO_BUILD)/patch_report.txt > $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; touch -r $@ $(ECO_BUILD)/stamps/patch; else mv $@.new $@; fi

$(ECO_BUILD)/stamps/functional_eco: FORCE
	@mkdir -p $(dir $@)
	$(call stamp,flow/functional_eco.tcl $(BACK_END_SETTINGS),$(THREADS) $(DIE_SIZE))

$(ECO_BUILD)/functional_eco.odb: $(BUILD)/final.odb $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/stamps/functional_eco
	ECO_BUILD=$(ECO_BUILD) ECO_PATCH_TCL=$(ECO_BUILD)/patch.tcl RELEASE_DATABASE=$(BUILD)/final.odb \
	$(call run_layout,flow/functional_eco.tcl,$(ECO_BUILD)/functional_eco.log)

# the release's last steps on the ECO database: ports on the top signal layer, netlists and the GDS
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/functional_eco.odb $(BUILD)/stamps/finish
	BUILD=$(ECO_BUILD) FINAL_SOURCE=$< $(call run_layout,flow/finish.tcl,$(ECO_BUILD)/final.log)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/finish.py flow/fill.py
	BUILD=$(ECO_BUILD) python3 flow/finish.py > $(ECO_BUILD)/final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/final_gds.log; exit 1; }

# the routed picture with the cells that the ECO added marked
$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.odb flow/picture.py
	sed -n '/^cells added/,/^cells removed/p' $(ECO_BUILD)/reports/functional_eco_summary.txt | awk 'NF == 2 {print $$1}' \
	  > $(ECO_BUILD)/reports/added_cells.txt
	python3 flow/picture.py $(ECO_BUILD)/final.def $@ $(ECO_BUILD)/reports/added_cells.txt > $(ECO_BUILD)/routed_picture.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/routed_picture.log; exit 1; }

eco-layout: $(ECO_BUILD)/final.gds
eco-picture: $(ECO_BUILD)/routed.png

# Sign-off of release 1.1: each revision's ECO layout, its whole sign-off run and the checks of our own on it.
# A whole run takes longer than some sessions on this machine, so each half keeps a record of its result with
# a hash of every file that the run and the checks read, with the half's own rows of runs/signoff.csv in place
# of the whole file, and a later call that finds the same hash prints the recorded result instead of running
# the half again. Recording one half therefore leaves the other's record standing.
ECO_SIGNOFF_RUN := $(SIGNOFF_OUT)/$(basename $(notdir $(ECO_CONFIG)))
ECO_RECORD := $(ECO_BUILD)/signoff_record.txt
ECO_NAME := $(basename $(notdir $(ECO_CONFIG)))
ECO_CHECKS := check-floorplan route-check clock-report scan-sim equiv xcheck grid-em idle-ratio antenna-strict
ECO_INPUTS = $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final.odb \
             $(ECO_BUILD)/scan_chains.txt $(ECO_NETLIST) $(ECO_CONFIG) $(subst _eco.toml,.limits.toml,$(ECO_CONFIG)) \
             $(ECO_DESIGN) $(ECO_RTL_FILES) $(ECO_SRC)/tb/arnprior_tb.sv $(FUNC_SDC) $(SHIFT_SDC) signoff/pending \
             $(sort $(shell find scripts tests -type f -not -name '*.pyc')) Makefile $(wildcard *.mk flow/*.mk tools/*)

# The own checks on an ECO layout: the release's targets, pointed at the ECO's build folder. The floorplan check
# reads the placed stage, which the ECO takes unchanged from the release ([frozen] placement holds it).
ECO_CHECK_MAKE = $(MAKE) -k --no-print-directory $(addprefix -o ,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds \
                 $(ECO_BUILD)/6_detail_place.odb $(ECO_BUILD)/11_eco_signoff.odb $(ECO_NETLIST)) \
                 BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)/unused DESIGN=$(ECO_DESIGN) PLACED_DEF=$(BUILD)/placed.def \
                 ROUTE_CHECK_NAME=functional_eco SCAN_DATABASE=$(ECO_BUILD)/final.odb VERIFY=$(ECO_BUILD)/verify \
                 EQUIV=$(ECO_BUILD)/equiv EQUIV_SYNTH_NETLIST=$(ECO_FULL_SYNTH)/$(TOP).v EQUIV_HINTS=$(ECO_FULL_SYNTH)/stages \
                 POWER=$(ECO_BUILD)/power POWER_BENCH=$(ECO_SRC)/tb/arnprior_tb.sv \
                 GRID_EM_RUN=$(ECO_SIGNOFF_RUN)

.PHONY: eco-checks signoff-eco signoff-release-1.1

eco-checks: $(ECO_BUILD)/final.gds
	$(ECO_CHECK_MAKE) $(ECO_CHECKS)

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, so the record is keyed by the inputs
# as they stand after the run.
SIGNOFF_RECORD ?=

signoff-eco: eco-layout eco-picture
	@hash=$$({ cat $(ECO_INPUTS); grep '^$(ECO_NAME),' runs/signoff.csv; } | sha256sum | cut -c1-64); \
	if [ -f $(ECO_RECORD) ] && [ "$$(head -n 1 $(ECO_RECORD))" = "inputs $$hash" ]; then \
	  echo "$(ECO_CONFIG): recorded for these inputs"; cat $(ECO_RECORD); \
	else \
	  rm -f $(ECO_RECORD); \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_RUN) > $(ECO_BUILD)/signoff_run.log 2>&1; \
	  echo "signoff $$?" > $(ECO_RECORD).new; \
	  $(ECO_CHECK_MAKE) $(ECO_CHECKS) > $(ECO_BUILD)/checks_run.log 2>&1; echo "checks $$?" >> $(ECO_RECORD).new; \
	  grep -h '^SIGNOFF ' $(ECO_BUILD)/signoff_run.log >> $(ECO_RECORD).new; \
	  grep -h ': pass\|FAIL\|^pass \|^open ' $(ECO_BUILD)/checks_run.log >> $(ECO_RECORD).new; \
	  hash=$$({ cat $(ECO_INPUTS); grep '^$(ECO_NAME),' runs/signoff.csv; } | sha256sum | cut -c1-64); \
	  { echo "inputs $$hash"; cat $(ECO_RECORD).new; } > $(ECO_RECORD); rm -f $(ECO_RECORD).new; cat $(ECO_RECORD); \
	fi; \
	! grep -q '^\(signoff\|checks\) [1-9]' $(ECO_RECORD)

signoff-release-1.1:
	$(MAKE) signoff-eco
	$(MAKE) signoff-eco TALKERS=2 BUILD=build/dual

# hand-off views of an ECO layout, with sign-off's extraction of it
.PHONY: eco-views
eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.gds BUILD=$(ECO_BUILD) \
	  ECO_BUILD=$(ECO_BUILD)/unused VIEWS_SIGNOFF_CONFIG=$(ECO_CONFIG) views
