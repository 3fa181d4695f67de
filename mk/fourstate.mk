# ======================================================================
# fourstate.mk  four-state simulation of the outputs after reset
# ======================================================================

FOURSTATE_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
FOURSTATE_ROOT   := $(abspath $(dir $(FOURSTATE_MK))/..)
FOURSTATE_BUILD  ?= $(or $(FLOW_BUILD),$(FOURSTATE_ROOT)/build/rse)/fourstate
FOURSTATE_PYTHON ?= $(or $(PYTHON_EXE),python3)
FOURSTATE_KIT    ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref

FOURSTATE_RTL     = $(shell cd $(FOURSTATE_ROOT) && $(FOURSTATE_PYTHON) -c \
                      "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOURSTATE_TB      = $(FOURSTATE_ROOT)/tb/fourstate/rse_fourstate_tb.sv
FOURSTATE_BAD     = $(FOURSTATE_ROOT)/tests/cases/fourstate_bad/drop_reset.sed
FOURSTATE_BAD_RTL = rtl/rse_axi_slave.sv

# Liberty gives the macros and the clock gate cell as black boxes to Yosys
FOURSTATE_LIBS   = $(FOURSTATE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(FOURSTATE_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                   $(FOURSTATE_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# Simulation models, the same that the main bench reads
FOURSTATE_MODELS = $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                   $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: fourstate fourstate-bad

# ----------------------------------------------------------------------
# Conversion and simulation
# ----------------------------------------------------------------------

# Icarus 13 stops on the constant mask functions and packed struct arrays of
# rse_parser, rse_extractor, rse_buffer_manager, rse_crossbar and
# rse_segmenter. The RTL is therefore elaborated by Yosys (read_slang, proc)
# and written out as flat Verilog, which keeps every register and its reset
# as written, so uninitialized state still starts as X. Only bwmuxmap is
# added, because Icarus has no model of the $bwmux cell.
#
# Arguments: folder that holds the RTL paths of design.json, work folder
define fourstate_run
rm -rf $(2)/work
mkdir -p $(2)/work
yosys -q -l $(2)/work/convert.log -p "read_liberty -lib $(FOURSTATE_LIBS); \
    read_slang -j 1 $(addprefix $(1)/,$(FOURSTATE_RTL)) --top rse; hierarchy -check -top rse; \
    proc; bwmuxmap; write_verilog -noattr $(2)/work/rse_rtl.v"
iverilog -g2012 -o $(2)/work/rse_fourstate.vvp -s rse_fourstate_tb $(FOURSTATE_TB) \
    $(2)/work/rse_rtl.v $(FOURSTATE_MODELS) > $(2)/work/compile.log 2>&1 || \
    { grep -v "ifnone with an edge-sensitive path" $(2)/work/compile.log; exit 1; }
timeout 120 vvp -n $(2)/work/rse_fourstate.vvp > $(2)/sim.log 2>&1; \
    status=$$?; cat $(2)/sim.log; test $$status -eq 0
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

fourstate:
	$(call fourstate_run,$(FOURSTATE_ROOT),$(FOURSTATE_BUILD)/rtl)
	tail -n 1 $(FOURSTATE_BUILD)/rtl/sim.log | grep -q "^FOURSTATE PASS"

# axi_bvalid loses its reset in a copy of the RTL, so the run must report
# it unknown from the first edge checked and end in a miss.
fourstate-bad:
	rm -rf $(FOURSTATE_BUILD)/bad
	mkdir -p $(FOURSTATE_BUILD)/bad
	cd $(FOURSTATE_ROOT) && cp --parents $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/bad/
	sed -f $(FOURSTATE_BAD) $(FOURSTATE_ROOT)/$(FOURSTATE_BAD_RTL) > $(FOURSTATE_BUILD)/bad/$(FOURSTATE_BAD_RTL)
	! cmp -s $(FOURSTATE_ROOT)/$(FOURSTATE_BAD_RTL) $(FOURSTATE_BUILD)/bad/$(FOURSTATE_BAD_RTL)
	$(call fourstate_run,$(FOURSTATE_BUILD)/bad,$(FOURSTATE_BUILD)/bad)
	grep -q "^MISS  axi_bvalid unknown at" $(FOURSTATE_BUILD)/bad/sim.log
	tail -n 1 $(FOURSTATE_BUILD)/bad/sim.log | grep -q "^FOURSTATE MISS"
