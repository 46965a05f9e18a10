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
