# ======================================================================
# views.mk  hand-off views of the final layout
# ======================================================================

VIEWS_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
VIEWS_ROOT    := $(abspath $(dir $(VIEWS_MK))/..)
VIEWS_BUILD   ?= $(or $(FLOW_BUILD),$(VIEWS_ROOT)/build/rse)
VIEWS_VARIANT ?= eco
VIEWS_RESULTS ?= $(VIEWS_BUILD)/results/ihp-sg13g2/rse/$(VIEWS_VARIANT)
VIEWS_OUT     ?= $(VIEWS_ROOT)/build/views
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_SCRIPTS  = $(VIEWS_ROOT)/scripts/views

VIEWS_ODB      = $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      = $(VIEWS_RESULTS)/6_final.gds

# ----------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------

VIEWS_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_MACROS   := $(shell sed -n 's/^SRAM_MACROS *= *//p' $(VIEWS_ROOT)/flow/config.mk)

VIEWS_TECH_LEF  = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lef/$(macro).lef)
VIEWS_LEFS      = $(VIEWS_TECH_LEF) $(VIEWS_CELL_LEFS)

# Sign-off's extraction: the kit's OpenRCX rules and its LEF via values
VIEWS_RCX_RULES    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

VIEWS_LIBS_SLOW = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
VIEWS_LIBS_TYP  = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_FAST = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

export VIEWS_ODB VIEWS_OUT VIEWS_TECH_LEF VIEWS_LEFS VIEWS_RCX_RULES VIEWS_KIT_TECH_LEF
export VIEWS_LIBS_SLOW VIEWS_LIBS_TYP VIEWS_LIBS_FAST

# One OpenROAD session with its log. It fails on an error or a failed
# check in the log, and a check must also report that it is done.
define views_session
openroad -no_init -threads 2 -exit $(VIEWS_SCRIPTS)/$(1) > $(VIEWS_OUT)/$(2).log 2>&1 \
    || { tail -20 $(VIEWS_OUT)/$(2).log; exit 1; }; \
! grep -E '^\[ERROR|^VIEWS FAIL' $(VIEWS_OUT)/$(2).log
endef

define views_check
$(call views_session,$(1),$(2)); \
grep -E '^VIEWS DONE' $(VIEWS_OUT)/$(2).log
endef

.PHONY: views views-write views-read views-ports views-check-bad

views: views-write views-read views-ports

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

views-write: $(VIEWS_OUT)/rse.gds $(VIEWS_OUT)/rse.lef \
             $(VIEWS_OUT)/rse_func.sdc $(VIEWS_OUT)/rse_shift.sdc \
             $(VIEWS_OUT)/rse_slow.lib $(VIEWS_OUT)/rse_typ.lib $(VIEWS_OUT)/rse_fast.lib

# The flow's final GDS already holds the SRAM layouts, so it is copied
# and the read-back holds it to the kit's macro GDS.
$(VIEWS_OUT)/rse.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/rse.lef $(VIEWS_OUT)/rse.v $(VIEWS_OUT)/rse_lvs.v &: $(VIEWS_ODB)
	mkdir -p $(VIEWS_OUT)
	$(call views_session,netlist.tcl,netlist)

$(VIEWS_OUT)/rse_slow.spef $(VIEWS_OUT)/rse_typ.spef $(VIEWS_OUT)/rse_fast.spef &: $(VIEWS_ODB)
	mkdir -p $(VIEWS_OUT)
	$(call views_session,spef.tcl,spef)

# The port budgets count from the register nearest the mean clock
# arrival at the slow corner, which sign-off's slow session also picks.
$(VIEWS_OUT)/rse_%.sdc: $(VIEWS_ROOT)/constraints/rse_%.sdc $(VIEWS_OUT)/rse_slow.spef
	VIEWS_CORNERS=slow VIEWS_MODE=$* VIEWS_SDC=$< $(call views_session,sdc.tcl,sdc_$*)

$(VIEWS_OUT)/rse_func_model.sdc $(VIEWS_OUT)/rse_func_ports.sdc: $(VIEWS_OUT)/rse_func.sdc

$(VIEWS_OUT)/rse_%.lib: $(VIEWS_OUT)/rse_func_model.sdc $(VIEWS_OUT)/rse_%.spef
	VIEWS_CORNERS=$* $(call views_session,model.tcl,model_$*)

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# OpenROAD's netlist reader keeps no supply pins and warns on each one,
# so the netlist for LVS has its supply pins checked from its text. Each
# hand-off SDC must time its mode exactly as the mode's own SDC does.

views-read: views-write
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/gds_check.py --gds $(VIEWS_OUT)/rse.gds \
	    --macro-gds $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/gds/$(macro).gds) > $(VIEWS_OUT)/gds_check.log 2>&1 \
	    || { cat $(VIEWS_OUT)/gds_check.log; exit 1; }
	VIEWS_SIGNAL_PINS=$$(sed -n 's/^signal ports //p' $(VIEWS_OUT)/netlist.log) \
	    $(call views_check,lef_check.tcl,lef_check)
	VIEWS_NETLIST=$(VIEWS_OUT)/rse.v \
	    VIEWS_CELLS=$$(sed -n 's/^logic cells //p' $(VIEWS_OUT)/netlist.log) \
	    VIEWS_PORTS=$$(sed -n 's/^signal ports //p' $(VIEWS_OUT)/netlist.log) \
	    $(call views_check,netlist_check.tcl,netlist_check)
	! grep -E '^\[WARNING STA' $(VIEWS_OUT)/netlist_check.log
	VIEWS_NETLIST=$(VIEWS_OUT)/rse_lvs.v \
	    VIEWS_CELLS=$$(sed -n 's/^all cells //p' $(VIEWS_OUT)/netlist.log) \
	    VIEWS_PORTS=$$(sed -n 's/^ports //p' $(VIEWS_OUT)/netlist.log) \
	    $(call views_check,netlist_check.tcl,netlist_lvs_check)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/netlist_supply.py --netlist $(VIEWS_OUT)/rse_lvs.v --lef $(VIEWS_CELL_LEFS) \
	    > $(VIEWS_OUT)/netlist_supply.log 2>&1 || { tail -20 $(VIEWS_OUT)/netlist_supply.log; exit 1; }
	VIEWS_CORNERS="slow typ fast" $(call views_check,spef_check.tcl,spef_check)
	for mode in func shift; do \
	    for kind in mode handoff; do \
	        VIEWS_CORNERS=slow VIEWS_MODE=$$mode VIEWS_SDC_KIND=$$kind VIEWS_SDC=$(VIEWS_ROOT)/constraints/rse_$$mode.sdc \
	            $(call views_check,sdc_check.tcl,sdc_$${mode}_$${kind}) || exit 1; \
	    done; \
	    diff $(VIEWS_OUT)/sdc_$${mode}_mode.txt $(VIEWS_OUT)/sdc_$${mode}_handoff.txt || exit 1; \
	done

# ----------------------------------------------------------------------
# Model against flat timing
# ----------------------------------------------------------------------

# The Liberty read-back times the slow model in a wrapper, and the
# flat session times the same arcs on the routed database. The slack
# between core_clk and cfg_clk gives the phase window at their pins.
views-ports: views-write
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/ports.py wrapper --netlist $(VIEWS_OUT)/rse.v --out $(VIEWS_OUT)/rse_wrapper.v
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/ports.py arcs --lib $(VIEWS_OUT)/rse_slow.lib --out $(VIEWS_OUT)/port_arcs.tsv
	$(call views_check,model_ports.tcl,model_ports)
	VIEWS_CORNERS=slow $(call views_session,flat_ports.tcl,flat_ports)
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/ports.py report --model $(VIEWS_OUT)/port_model.tsv \
	    --flat $(VIEWS_OUT)/port_flat.tsv --derated $(VIEWS_OUT)/port_flat_derated.tsv \
	    --out $(VIEWS_OUT)/port_timing.txt --tsv $(VIEWS_OUT)/port_timing.tsv
	VIEWS_CORNERS="slow fast" $(call views_check,clock_window.tcl,clock_window)
	cat $(VIEWS_OUT)/clock_window.txt

# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------

# The abstract check must fail on an abstract with a TopMetal2
# obstruction and its supply pins on Metal5, the supply check on a
# netlist with one ground pin on VDD and one left open, and the GDS
# check on a layout with an empty SRAM, a missing one and a stray top.
views-check-bad:
	mkdir -p $(VIEWS_OUT)/bad
	VIEWS_OUT=$(VIEWS_ROOT)/tests/cases/views_bad VIEWS_SIGNAL_PINS=2 \
	    openroad -no_init -threads 2 -exit $(VIEWS_SCRIPTS)/lef_check.tcl > $(VIEWS_OUT)/bad/lef_check.log 2>&1; \
	    test $$? -eq 1
	grep -q "^VIEWS FAIL  obstruction on TopMetal2" $(VIEWS_OUT)/bad/lef_check.log
	grep -q "^VIEWS FAIL  supply pin VDD on Metal5" $(VIEWS_OUT)/bad/lef_check.log
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/netlist_supply.py --netlist $(VIEWS_ROOT)/tests/cases/views_bad/rse_lvs.v \
	    --lef $(VIEWS_CELL_LEFS) > $(VIEWS_OUT)/bad/netlist_supply.log 2>&1; test $$? -eq 1
	grep -q "^VIEWS FAIL  clock_buffer (sg13g2_buf_4) VSS on VDD, VSS wanted" $(VIEWS_OUT)/bad/netlist_supply.log
	grep -q "^VIEWS FAIL  output_buffer (sg13g2_buf_1) VSS on nothing, VSS wanted" $(VIEWS_OUT)/bad/netlist_supply.log
	$(VIEWS_PYTHON) $(VIEWS_ROOT)/tests/cases/views_bad/bad_gds.py $(VIEWS_OUT)/bad/rse_bad.gds
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/gds_check.py --gds $(VIEWS_OUT)/bad/rse_bad.gds \
	    --macro-gds $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/gds/$(macro).gds) > $(VIEWS_OUT)/bad/gds_check.log 2>&1; \
	    test $$? -eq 1
	grep -q "^VIEWS FAIL  top cells \['rse', 'stray'\], only rse wanted" $(VIEWS_OUT)/bad/gds_check.log
	grep -q "^VIEWS FAIL  macro RM_IHPSG13_1P_512x64_c2_bm_bist is not placed in rse" $(VIEWS_OUT)/bad/gds_check.log
	grep -q "^VIEWS FAIL  macro RM_IHPSG13_2P_512x16_c2_bm_bist: [0-9]* cells and [0-9]* shapes" $(VIEWS_OUT)/bad/gds_check.log
