FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export FAST_LIBS PDK_ROOT

BACK_END_SETTINGS := $(FLOW_SETTINGS) flow/scenes.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
BACK_END_STAGES := cts global_route detail_route eco finish

.PHONY: cts route eco gds clock-report routed-picture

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

$(BUILD)/final.odb: $(BUILD)/10_eco.odb $(BUILD)/stamps/finish
	$(call run_layout,flow/finish.tcl,$(BUILD)/final.log)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/finish.py
	python3 flow/finish.py > $(BUILD)/final_gds.log 2>&1 || { tail -20 $(BUILD)/final_gds.log; exit 1; }

$(BUILD)/routed.png: $(BUILD)/final.odb flow/picture.py
	python3 flow/picture.py $(BUILD)/final.def $@ > $(BUILD)/routed_picture.log 2>&1 || { tail -20 $(BUILD)/routed_picture.log; exit 1; }

cts: $(BUILD)/7_cts.odb
route: $(BUILD)/9_detail_route.odb
eco: $(BUILD)/10_eco.odb
gds: $(BUILD)/final.gds
routed-picture: $(BUILD)/routed.png

# insertion, skew and SRAM read skew at every corner; a miss or anything unmeasured fails
CLOCK_REPORT_DB ?= $(BUILD)/final.odb
CLOCK_CORNERS := slow typ fast

clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))
.PHONY: $(addprefix clock-report-,$(CLOCK_CORNERS))

$(addprefix clock-report-,$(CLOCK_CORNERS)): clock-report-%: $(CLOCK_REPORT_DB)
	@mkdir -p $(BUILD)/reports
	CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_CORNER=$* CLOCK_REPORT_OUT=$(BUILD)/reports/clock_$*.txt \
	$(call run_layout,scripts/clock_report.tcl,$(BUILD)/reports/clock_$*.log)
