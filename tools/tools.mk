# synthesis, layout, simulation and equivalence tools

SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
VIEWER := openroad

# options of the layout tool beyond OpenROAD's, sourced by flow/settings.tcl
export LAYOUT_HOOKS := tools/layout_hooks.tcl

THREADS ?= 8
SYNTH_EFFORT ?= medium

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
IO_LEF := $(PLATFORM)/lef/sg13g2_io.lef
BONDPAD_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lef/$(name).lef)

SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# synthesis: $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) kept modules
define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_KEEP='$(5)' \
	SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_TALKERS='$(TALKERS)' SYNTH_LIBS='$(SLOW_LIBS)' \
	TECH_LEF='$(TECH_LEF)' CELL_LEF='$(CELL_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; exit 1; }
endef

# layout stage: $(1) script, $(2) log
define run_layout
	$(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# picture of a DEF: $(1) script, $(2) log
define run_viewer
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# four-state simulation with the kit's cell models, specify blocks off: $(1) file list, $(2) top, $(3) log
define run_four_state
	$(SIMULATOR) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(THREADS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# cycle-based build of an activity harness that writes SAIF: $(1) top, $(2) sources with the C++ harness, $(3) build folder, $(4) log
define build_activity
	mkdir -p $(3)
	$(SIMULATOR) verilate --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal --timescale 1ns/1ps \
	  --top-module $(1) -Mdir $(3) --build-jobs $(THREADS) $(2) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
