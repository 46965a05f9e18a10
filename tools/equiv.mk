# equivalence of the flow's netlists with the RTL

EQUIV ?= build/equiv
# the netlist that is proved against the RTL with its synthesis stages as hints; an ECO layout's own netlist
# takes unchanged units from the release, so it names its full synthesis here (flow/functional_eco.mk)
EQUIV_SYNTH_NETLIST ?= $(NETLIST)
EQUIV_HINTS ?= $(BUILD)/synth/stages
EQUIV_THREADS ?= 4

# A good proof takes under a minute. A fault deep in a register loop can end as no answer only when the budget is
# spent, so the budget bounds the time of a failing run.
EQUIV_WALL ?= 600

# the last database of the flow, written out without fill, taps and pad-ring spacers
EQUIV_DATABASE ?= $(BUILD)/final.odb
EQUIV_WRITTEN := $(EQUIV)/netlist/$(TOP).v
EQUIV_NETLIST ?= $(EQUIV_WRITTEN)

EQUIV_JOB = python3 tools/equiv_job.py --design $(DESIGN) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
            $(addprefix --lib ,$(SLOW_LIBS)) --pad-lib $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Only a stitched netlist drives scan_out from the chains, so that port is taken off both sides and the layout is
# proved with scan_en and test_mode low.
EQUIV_SCAN := --remove-port scan_out --constant scan_en=0 --constant test_mode=0

.PHONY: equiv equiv-synth equiv-direct

$(EQUIV_WRITTEN): $(EQUIV_DATABASE) flow/write_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(call run_layout,flow/write_netlist.tcl,$(EQUIV)/netlist/write.log)

# RTL against the synthesized netlist, guided by the synthesis stages
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(EQUIV_JOB) --hints $(EQUIV_HINTS) --netlist $(EQUIV_SYNTH_NETLIST) --work $(EQUIV)/synth

# The layout netlist is proved against the synthesized one register by register. With equiv-synth this proves it
# equal to the RTL in a few seconds, where the direct job below takes minutes.
equiv: equiv-synth $(EQUIV_NETLIST)
	$(EQUIV_JOB) --golden $(NETLIST) --netlist $(EQUIV_NETLIST) --work $(EQUIV)/layout $(EQUIV_SCAN)

# The layout netlist straight against the RTL, with the same hints as equiv-synth.
equiv-direct: $(EQUIV_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(EQUIV_JOB) --hints $(EQUIV_HINTS) --netlist $(EQUIV_NETLIST) --work $(EQUIV)/direct $(EQUIV_SCAN) --wall 1800
