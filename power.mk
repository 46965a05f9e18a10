POWER ?= build/power
# the bench reads the revision from the same define as the RTL
POWER_DEFINES := $(if $(filter 2,$(TALKERS)),-DARNPRIOR_TALKERS=2)

.PHONY: idle-ratio idle-ratio-routed grid-em grid-em-cases

# idle ratio on the sustained run of the synthesized netlist
POWER_NETLIST ?= $(NETLIST)
POWER_HOP ?= 3
POWER_PLUSARGS ?=
POWER_SIM := $(POWER)/sim
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
STA ?= sta -no_init -exit

# mean clock-pin slew of the routed layout at the typical corner, for the netlist that has no tree yet
POWER_CLOCK_TRANSITION ?= 0.05

TYPICAL_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_LIBS := $(TYPICAL_CELL_LIB) $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)
POWER_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/verilog/$(name).v) \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v

# the kit's cell models clock their flip-flops from specify-block signals, which a cycle-based build never drives
$(POWER_SIM)/cells.v: $(POWER_NETLIST) $(TYPICAL_CELL_LIB) tests/power/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/power/cell_models.py $(TYPICAL_CELL_LIB) $(POWER_NETLIST) --output $@

POWER_BENCH ?= tb/arnprior_tb.sv
POWER_SOURCES := $(POWER_NETLIST) $(POWER_SIM)/cells.v $(POWER_MODELS) $(POWER_BENCH) \
                 tests/power/power_harness.sv tests/power/power_main.cpp

$(POWER_SIM)/obj/Vpower_harness: $(POWER_SOURCES)
	$(call build_activity,power_harness,$(POWER_DEFINES) $(abspath $(POWER_SOURCES)),$(POWER_SIM)/obj,$(POWER_SIM)/build.log)

$(POWER_SIM)/sustained.log: $(POWER_SIM)/obj/Vpower_harness
	@test -n "$(CORE_PERIOD)" || { echo "no core_clk period in $(DESIGN)"; exit 1; }
	$< +test=sustained +period_ns=$(CORE_PERIOD) +power_hop=$(POWER_HOP) +activity=$(POWER_SIM)/sustained \
	  $(POWER_PLUSARGS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

idle-ratio: $(POWER_SIM)/sustained.log
	python3 scripts/idle_ratio.py --log $< --activity $(POWER_SIM)/sustained --netlist $(POWER_NETLIST) \
	  --sdc $(FUNC_SDC) --liberty $(TYPICAL_LIBS) --clock-transition $(POWER_CLOCK_TRANSITION) --sta "$(STA)" \
	  --period $(CORE_PERIOD) --work $(POWER)/idle_ratio

# the same windows on the routed netlist, whose units are flattened, with its extracted parasitics
POWER_ROUTED_NETLIST ?= build/signoff/arnprior/layout/final.v
POWER_ROUTED_SPEF ?= build/signoff/arnprior/parasitics/typ_1p20V_25C.spef
POWER_ROUTED := $(POWER)/routed

$(POWER_ROUTED)/cells.v: $(POWER_ROUTED_NETLIST) $(TYPICAL_CELL_LIB) tests/power/cell_models.py
	@mkdir -p $(dir $@)
	python3 tests/power/cell_models.py $(TYPICAL_CELL_LIB) $(POWER_ROUTED_NETLIST) --output $@

POWER_ROUTED_SOURCES := $(POWER_ROUTED_NETLIST) $(POWER_ROUTED)/cells.v tests/power/bondpad.v $(POWER_MODELS) \
                        tb/arnprior_tb.sv tests/power/power_harness.sv tests/power/power_main.cpp

$(POWER_ROUTED)/obj/Vpower_harness: $(POWER_ROUTED_SOURCES)
	$(call build_activity,power_harness,-DPOWER_FIXED_WINDOWS $(POWER_DEFINES) $(abspath $(POWER_ROUTED_SOURCES)),$(POWER_ROUTED)/obj,$(POWER_ROUTED)/build.log)

$(POWER_ROUTED)/sustained.log: $(POWER_ROUTED)/obj/Vpower_harness $(POWER_SIM)/sustained.log
	windows=$$(python3 scripts/idle_ratio.py --log $(POWER_SIM)/sustained.log --plusargs) && \
	$< +test=sustained +period_ns=$(CORE_PERIOD) $$windows +activity=$(POWER_ROUTED)/sustained \
	  $(POWER_PLUSARGS) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

idle-ratio-routed: $(POWER_ROUTED)/sustained.log
	python3 scripts/idle_ratio.py --log $< --reference $(POWER_SIM)/sustained.log --activity $(POWER_ROUTED)/sustained \
	  --netlist $(POWER_ROUTED_NETLIST) --flat --spef $(POWER_ROUTED_SPEF) --sdc $(FUNC_SDC) --liberty $(TYPICAL_LIBS) \
	  --sta "$(STA)" --period $(CORE_PERIOD) --work $(POWER)/idle_ratio_routed

# current density of the power grid, from the sign-off run's ir folder
GRID_EM_RUN ?= build/signoff/arnprior
GRID_EM_IR ?= $(GRID_EM_RUN)/ir
GRID_EM_DEF ?= $(GRID_EM_RUN)/layout/final.def

grid-em:
	python3 scripts/grid_em.py --lef $(TECH_LEF) --ir $(GRID_EM_IR) --def $(GRID_EM_DEF)

# the check on small cases: one within its limits, three it must refuse
GRID_EM_CASES := tests/cases/grid_em

grid-em-cases:
	python3 scripts/grid_em.py --lef $(TECH_LEF) --ir $(GRID_EM_CASES)/within --def $(GRID_EM_CASES)/grid.def
	! python3 scripts/grid_em.py --lef $(TECH_LEF) --ir $(GRID_EM_CASES)/over_limit --def $(GRID_EM_CASES)/grid.def
	! python3 scripts/grid_em.py --lef $(TECH_LEF) --ir $(GRID_EM_CASES)/unparsed --def $(GRID_EM_CASES)/grid.def
	! python3 scripts/grid_em.py --lef $(GRID_EM_CASES)/no_limit/tech.lef --ir $(GRID_EM_CASES)/no_limit --def $(GRID_EM_CASES)/grid.def
