VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work

# corners, by the names of the kit's Liberty
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
            $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/lib/$(name)_typ_1p20V_25C.lib)

VIEW_LIBS_slow_1p08V_125C = $(SLOW_LIBS)
VIEW_LIBS_typ_1p20V_25C = $(TYP_LIBS)
VIEW_LIBS_fast_1p32V_m40C = $(FAST_LIBS)

# Parasitics are sign-off's own extraction of the final layout, which its timing checks read, so that the models
# time the chip as it was signed. VIEWS_PARASITICS may name another folder of CORNER.spef of the same layout.
VIEWS_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
VIEWS_PARASITICS ?= $(VIEWS_WORK)/so_parasitics/parasitics

VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_supplies.v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
              $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc

.PHONY: views views-check

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(TOP)_supplies.v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final_supplies.v $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc &: $(BUILD)/final.odb flow/views_abstract.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS) $(call run_layout,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)

$(VIEWS_WORK)/layout/final.def: $(BUILD)/final.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/final.def $@

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/so_parasitics/parasitics/$(corner).spef) &: $(VIEWS_WORK)/layout/final.def
	signoff run $(VIEWS_SIGNOFF_CONFIG) -D layout=$(VIEWS_WORK)/layout --only parasitics -j $(THREADS) \
	  --out $(VIEWS_WORK)/so_parasitics > $(VIEWS_WORK)/parasitics.log 2>&1 || { tail -20 $(VIEWS_WORK)/parasitics.log; exit 1; }
	@grep -q '^PASS  parasitics' $(VIEWS_WORK)/parasitics.log || { tail -20 $(VIEWS_WORK)/parasitics.log; exit 1; }

$(VIEWS)/$(TOP)_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(BUILD)/final.odb flow/views.tcl $(FUNC_SDC) $(FLOW_SETTINGS)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$* VIEWS_LIBS='$(VIEW_LIBS_$*)' VIEWS_SPEF=$< VIEWS_MODEL=$@ \
	$(call run_layout,flow/views.tcl,$(VIEWS_WORK)/$*.log)

# every view present, not empty and of its kind; the corners' models must differ
define check_views
	@failed=0; \
	for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "view missing or empty: $$file"; failed=1; continue; fi; \
	  case $$file in \
	    *.gds) [ "$$(od -An -tx1 -N4 $$file | tr -d ' ')" = 00060002 ] ;; \
	    *.lef) grep -q -m1 '^MACRO $(TOP)$$' $$file ;; \
	    *.lib) grep -q -m1 '^ *cell *( *"\?$(TOP)"\? *)' $$file ;; \
	    *.spef) grep -q -m1 '^\*D_NET' $$file ;; \
	    *.sdc) grep -q -m1 '^create_clock' $$file ;; \
	    *.v) grep -q -m1 '^module $(TOP)' $$file ;; \
	  esac || { echo "view not of its kind: $$file"; failed=1; }; \
	done; \
	if cmp -s $(VIEWS)/$(TOP)_slow_1p08V_125C.lib $(VIEWS)/$(TOP)_fast_1p32V_m40C.lib; then \
	  echo "slow and fast timing models are the same"; failed=1; \
	fi; \
	[ $$failed = 0 ] && echo "views: $(words $(VIEW_FILES)) files in $(VIEWS)"
endef

views: $(VIEW_FILES)
	$(check_views)

views-check:
	$(check_views)
