VERIFY := build/verify

KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach name,$(SRAM_NAMES),$(KIT)/sg13g2_sram/verilog/$(name).v)

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-stitched scan-sim

# reset from an unknown start, on the RTL, the synthesized netlist and the stitched netlist of the placed database
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(NETLIST)

xcheck: xcheck-rtl xcheck-netlist xcheck-stitched

xcheck-rtl:
	@mkdir -p $(VERIFY)/xcheck
	@printf '%s\n' $(XCHECK_RTL) $(KIT_MODELS) tests/xcheck/xcheck_tb.sv > $(VERIFY)/xcheck/rtl.f
	$(call run_four_state,$(VERIFY)/xcheck/rtl.f,xcheck_tb,$(VERIFY)/xcheck/rtl.log)
	@grep -q '^XCHECK PASS' $(VERIFY)/xcheck/rtl.log
	@echo "reset check on the RTL: pass"

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(VERIFY)/xcheck
	@printf '%s\n' $(XCHECK_NETLIST) $(KIT_MODELS) tests/xcheck/xcheck_tb.sv > $(VERIFY)/xcheck/netlist.f
	$(call run_four_state,$(VERIFY)/xcheck/netlist.f,xcheck_tb,$(VERIFY)/xcheck/netlist.log)
	@grep -q '^XCHECK PASS' $(VERIFY)/xcheck/netlist.log
	@echo "reset check on $(XCHECK_NETLIST): pass"

# shift through every chain of the stitched netlist, which only the placed database holds, held to the chain
# description that the stitcher wrote beside it
SCAN_DATABASE ?= $(BUILD)/6_detail_place.odb
SCAN_WRITTEN := $(VERIFY)/scan/arnprior_scan.v
SCAN_NETLIST ?= $(SCAN_WRITTEN)
SCAN_CHAINS ?= $(dir $(SCAN_DATABASE))scan_chains.txt

$(SCAN_WRITTEN): $(SCAN_DATABASE) flow/scan_netlist.tcl
	@mkdir -p $(dir $@)
	SCAN_DATABASE=$< SCAN_NETLIST=$@ $(call run_layout,flow/scan_netlist.tcl,$(VERIFY)/scan/netlist.log)

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(VERIFY)/scan
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --plusargs $(VERIFY)/scan/chains.f
	@printf '%s\n' $(SCAN_NETLIST) $(KIT_MODELS) tests/scan/scan_tb.sv > $(VERIFY)/scan/scan.f
	@cat $(VERIFY)/scan/chains.f >> $(VERIFY)/scan/scan.f
	$(call run_four_state,$(VERIFY)/scan/scan.f,scan_tb,$(VERIFY)/scan/scan.log)
	@grep -q '^SCAN PASS' $(VERIFY)/scan/scan.log
	@echo "scan shift on $(SCAN_NETLIST): pass"

# the reset check on the stitched netlist, whose chains end on the scan_out pads
xcheck-stitched: $(SCAN_NETLIST)
	@mkdir -p $(VERIFY)/xcheck
	@printf '%s\n' $(SCAN_NETLIST) $(KIT_MODELS) tests/xcheck/xcheck_tb.sv > $(VERIFY)/xcheck/stitched.f
	$(call run_four_state,$(VERIFY)/xcheck/stitched.f,xcheck_tb,$(VERIFY)/xcheck/stitched.log)
	@grep -q '^XCHECK PASS' $(VERIFY)/xcheck/stitched.log
	@echo "reset check on $(SCAN_NETLIST): pass"
