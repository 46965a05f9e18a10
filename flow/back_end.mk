FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export FAST_LIBS PDK_ROOT

BACK_END_SETTINGS := $(FLOW_SETTINGS) flow/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
BACK_END_STAGES := cts global_route detail_route eco finish

.PHONY: cts route eco gds clock-report routed-picture route-check

$(addprefix $(BUILD)/stamps/,$(BACK_END_STAGES)): $(BUILD)/stamps/%: FORCE
	$(call stamp,$(wildcard flow/$*.tcl flow/$*.py) $(BACK_END_SETTINGS),$(THREADS) $(DIE_SIZE))

$(BUILD)/7_cts.odb: $(BUILD)/6_detail_place.odb $(BUILD)/stamps/cts
	$(call run_layout,flow/cts.tcl,$(BUILD)/7_cts.log)

$(BUILD)/8_global_route.odb: $(BUILD)/7_cts.odb $(BUILD)/stamps/global_route
	$(call run_layout,flow/global_route.tcl,$(BUILD)/8_global_route.log)

$(BUILD)/9_detail_route.odb: $(BUILD)/8_global_route.odb $(BUILD)/stamps/detail_route
	$(call run_layout,flow/detail_route.tcl,$(BUILD)/9_detail_route.log)

$(BUILD)/10_eco.odb: $(BUILD)/9_detail_route.odb $(BUILD)/stamps/eco
	$(call run_layout,flow/eco.tcl,$(BUILD)/10_eco.log)

# Second round, on sign-off's own extraction of the first (maximum RC at the slow corner, minimum at the fast),
# which its slack check reads. Sign-off reads the layout as final.def in the folder given for layout.
SIGNOFF_SLOW := slow_1p08V_125C
SIGNOFF_FAST := fast_1p32V_m40C
ECO_SIGNOFF := $(BUILD)/eco_signoff
ECO_SPEF := $(ECO_SIGNOFF)/parasitics/parasitics

$(BUILD)/stamps/eco_signoff: FORCE
	$(call stamp,flow/eco.tcl $(BACK_END_SETTINGS) $(SIGNOFF_CONFIG) $(subst .toml,.limits.toml,$(SIGNOFF_CONFIG)),$(THREADS) $(DIE_SIZE))

$(ECO_SIGNOFF)/layout/final.def: $(BUILD)/10_eco.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/eco.def $@

$(ECO_SPEF)/$(SIGNOFF_SLOW).spef: $(ECO_SIGNOFF)/layout/final.def $(BUILD)/stamps/eco_signoff
	signoff run $(SIGNOFF_CONFIG) -D layout=$(ECO_SIGNOFF)/layout --only parasitics --out $(ECO_SIGNOFF)/parasitics \
	  > $(ECO_SIGNOFF)/parasitics.log 2>&1 || { tail -20 $(ECO_SIGNOFF)/parasitics.log; exit 1; }
	@test -s $(ECO_SPEF)/$(SIGNOFF_FAST).spef || { echo "sign-off wrote no $(SIGNOFF_FAST).spef"; exit 1; }
	@test -s $@ || { echo "sign-off wrote no $(SIGNOFF_SLOW).spef"; exit 1; }

$(BUILD)/11_eco_signoff.odb: $(BUILD)/10_eco.odb $(ECO_SPEF)/$(SIGNOFF_SLOW).spef $(BUILD)/stamps/eco_signoff
	ECO_FROM=$(BUILD)/10_eco.odb ECO_TO=$@ ECO_NAME=eco_signoff \
	ECO_SPEF_SLOW=$(ECO_SPEF)/$(SIGNOFF_SLOW).spef ECO_SPEF_FAST=$(ECO_SPEF)/$(SIGNOFF_FAST).spef \
	$(call run_layout,flow/eco.tcl,$(BUILD)/11_eco_signoff.log)

$(BUILD)/final.odb: $(BUILD)/11_eco_signoff.odb $(BUILD)/stamps/finish
	$(call run_layout,flow/finish.tcl,$(BUILD)/final.log)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/finish.py flow/fill.py
	python3 flow/finish.py > $(BUILD)/final_gds.log 2>&1 || { tail -20 $(BUILD)/final_gds.log; exit 1; }

$(BUILD)/routed.png: $(BUILD)/final.odb flow/picture.py
	python3 flow/picture.py $(BUILD)/final.def $@ > $(BUILD)/routed_picture.log 2>&1 || { tail -20 $(BUILD)/routed_picture.log; exit 1; }

cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_detail_route.odb
eco: $(BUILD)/11_eco_signoff.odb
gds: $(BUILD)/final.gds
routed-picture: $(BUILD)/routed.png

# router markers, unrouted nets and the slack of every scene after the last ECO round; signoff/pending may hold a miss open
ROUTE_CHECK_NAME ?= eco_signoff

route-check: $(BUILD)/11_eco_signoff.odb
	python3 scripts/route_check.py --design $(TOP) --pending signoff/pending \
	  --summary $(BUILD)/reports/$(ROUTE_CHECK_NAME)_summary.txt --drc $(BUILD)/reports/$(ROUTE_CHECK_NAME)_drc.rpt \
	  --scenes $(BUILD)/reports/$(ROUTE_CHECK_NAME)_scenes.txt --def $(BUILD)/$(ROUTE_CHECK_NAME).def \
	  --corner slow=$(SIGNOFF_SLOW) --corner fast=$(SIGNOFF_FAST)

# insertion, skew and SRAM read skew at every corner; a miss or anything unmeasured fails
CLOCK_REPORT_DB ?= $(BUILD)/final.odb
CLOCK_CORNERS := slow typ fast

clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))
.PHONY: $(addprefix clock-report-,$(CLOCK_CORNERS))

$(addprefix clock-report-,$(CLOCK_CORNERS)): clock-report-%: $(CLOCK_REPORT_DB)
	@mkdir -p $(BUILD)/reports
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_OUT=$(BUILD)/reports/clock_$*.txt \
	$(call run_layout,scripts/clock_report.tcl,$(BUILD)/reports/clock_$*.log)

# Antenna ratios of the final GDS with the kit's antenna deck made stricter at run time: a net's ratio is counted
# layer by layer as the metals are built up, a diode counts only where it is joined at that layer, and no other
# credit is given for a driver that only a higher metal joins. The kit's deck as it stands gives that credit, and
# the router's own antenna check reads the LEF's view, so this is the one check of the drawn antennas. Any
# marker fails, as does a deck whose edits did not take or a report that is missing or unread.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_THREADS ?= 4

$(ANTENNA_DIR)/strict.lyrdb: $(BUILD)/final.gds
	@mkdir -p $(ANTENNA_DIR) $(BUILD)/reports
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" \
	  $(KIT_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	@for edit in "'has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$(KIT_DECKS)'"; do \
	  grep -qF "$$edit" $(ANTENNA_DIR)/strict.drc || { echo "antenna-strict: the deck's edit did not take: $$edit"; exit 1; }; \
	done
	rm -f $@
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=$(TOP) -rd report=$(abspath $@.new) \
	  -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/strict.log 2>&1 || { tail -20 $(ANTENNA_DIR)/strict.log; exit 1; }
	mv $@.new $@

.PHONY: antenna-strict
antenna-strict: $(ANTENNA_DIR)/strict.lyrdb
	python3 scripts/antenna_report.py $< --report $(BUILD)/reports/antenna_strict.txt

# The same deck and report on a bad input: one gate with a long Metal1 wire and no diode must give a marker.
ANTENNA_TEST := build/antenna_test
.PHONY: antenna-strict-test
antenna-strict-test:
	@mkdir -p $(ANTENNA_TEST)
	$(PYTHON_EXE) tests/cases/antenna/make_gds.py $(ANTENNA_TEST)/final.gds antenna_wire
	$(MAKE) --no-print-directory $(ANTENNA_TEST)/antenna/strict.lyrdb BUILD=$(ANTENNA_TEST) TOP=antenna_wire -o $(ANTENNA_TEST)/final.gds
	@if python3 scripts/antenna_report.py $(ANTENNA_TEST)/antenna/strict.lyrdb --report $(ANTENNA_TEST)/antenna_strict.txt; then \
	  echo "antenna-strict-test: FAIL, the bad input passed"; exit 1; \
	else \
	  grep -q '^Ant.b_Metal1  *[1-9]' $(ANTENNA_TEST)/antenna_strict.txt || { echo "antenna-strict-test: FAIL, no Ant.b marker"; exit 1; }; \
	  echo "antenna-strict-test: pass, the bad input gives its Ant.b marker"; \
	fi
