# ======================================================================
# layout.mk  TopMetal2, utilization and strict antenna checks
# ======================================================================

LAYOUT_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
LAYOUT_ROOT    := $(abspath $(dir $(LAYOUT_MK))/..)
LAYOUT_BUILD   ?= $(or $(FLOW_BUILD),$(LAYOUT_ROOT)/build/rse)
LAYOUT_RESULTS ?= $(or $(FLOW_RESULTS),$(LAYOUT_BUILD)/results/ihp-sg13g2/rse/base)
LAYOUT_GDS     ?= $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_ODB     ?= $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_PYTHON  ?= $(or $(FLOW_PYTHON),$(PYTHON_EXE),python3)
LAYOUT_LIBERTY  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

LAYOUT_UTILIZATION = openroad -no_init -threads 2 -exit -python $(LAYOUT_ROOT)/scripts/utilization.py \
                     --liberty $(LAYOUT_LIBERTY)

.PHONY: topmetal2-check topmetal2-check-bad utilization utilization-bad antenna-strict antenna-strict-bad antenna-strict-stripped

# ----------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------

topmetal2-check:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; $(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/check_topmetal2.py --gds $(LAYOUT_GDS) --top rse \
	    | tee $(LAYOUT_BUILD)/topmetal2.txt

# Two wide straps 4 um apart must fail on the shapes and on TM2.bR.
topmetal2-check-bad:
	mkdir -p $(LAYOUT_BUILD)/topmetal2_bad
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/tests/cases/topmetal2_bad/make_gds.py $(LAYOUT_BUILD)/topmetal2_bad/rse_bad.gds
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/scripts/check_topmetal2.py --gds $(LAYOUT_BUILD)/topmetal2_bad/rse_bad.gds \
	    --top rse > $(LAYOUT_BUILD)/topmetal2_bad.log 2>&1; test $$? -eq 1
	grep -q "^MISS  3 shapes on TopMetal2, none allowed$$" $(LAYOUT_BUILD)/topmetal2_bad.log
	grep -q "^MISS  TM2.bR 2 edge pairs under 5.0 um, closest 4.00 um$$" $(LAYOUT_BUILD)/topmetal2_bad.log

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

utilization:
	mkdir -p $(LAYOUT_BUILD)
	set -o pipefail; $(LAYOUT_UTILIZATION) --odb $(LAYOUT_ODB) 2>&1 | tee $(LAYOUT_BUILD)/utilization.txt

# A small core filled to 75% must fail on the row bar.
utilization-bad:
	mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_UTILIZATION) --def $(LAYOUT_ROOT)/tests/cases/utilization_bad/rse_bad.def \
	    > $(LAYOUT_BUILD)/utilization_bad.log 2>&1; test $$? -eq 1
	grep -q "^MISS  standard cells / placeable rows 75.2%, over 60%$$" $(LAYOUT_BUILD)/utilization_bad.log

# ----------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------

# The kit's antenna deck counts a net as protected when any diffusion lies
# on it, whichever metal joins it, and check_antennas sees an SRAM only
# through its LEF. The strict copy, written at run time into the build
# folder, counts a diode or a driver's drain only from the metal that
# joins it to the gate, and reads the whole GDS, the SRAMs' own metal and
# gates included. scripts/antenna_strict.py judges its report. The deck
# takes over half an hour on the final GDS.
ANTENNA_DECKS  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD  = $(LAYOUT_BUILD)/antenna
ANTENNA_ODB   ?= $(patsubst %.gds,%.odb,$(LAYOUT_GDS))
ANTENNA_CHECK  = openroad -no_init -threads 1 -exit -python $(LAYOUT_ROOT)/scripts/antenna_strict.py

# The three edits must each apply once: a deck that has changed stops here
$(ANTENNA_BUILD)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4
	mv $@.new $@

antenna-strict: $(ANTENNA_BUILD)/strict.drc
	rm -f $(ANTENNA_BUILD)/rse.lyrdb $(ANTENNA_BUILD)/deck.log
	klayout -b -r $< -rd input=$(LAYOUT_GDS) -rd topcell=rse -rd report=$(ANTENNA_BUILD)/rse.lyrdb \
	    > $(ANTENNA_BUILD)/deck.log 2>&1
	set -o pipefail; $(ANTENNA_CHECK) --lyrdb $(ANTENNA_BUILD)/rse.lyrdb --log $(ANTENNA_BUILD)/deck.log \
	    --odb $(ANTENNA_ODB) 2>&1 | tee $(LAYOUT_BUILD)/antenna_strict.txt

# Three copies of one gate under a Metal4 plate: with no diffusion, with a
# diode on Metal1 and with one joined only over Metal5. The first and last
# must fail, the second pass.
antenna-strict-bad: $(ANTENNA_BUILD)/strict.drc
	mkdir -p $(ANTENNA_BUILD)/bad
	rm -f $(ANTENNA_BUILD)/bad/*
	$(LAYOUT_PYTHON) $(LAYOUT_ROOT)/tests/cases/antenna_bad/make_gds.py $(ANTENNA_BUILD)/bad/rse_bad.gds
	klayout -b -r $< -rd input=$(ANTENNA_BUILD)/bad/rse_bad.gds -rd topcell=rse \
	    -rd report=$(ANTENNA_BUILD)/bad/rse_bad.lyrdb > $(ANTENNA_BUILD)/bad/deck.log 2>&1
	$(ANTENNA_CHECK) --lyrdb $(ANTENNA_BUILD)/bad/rse_bad.lyrdb --log $(ANTENNA_BUILD)/bad/deck.log \
	    > $(ANTENNA_BUILD)/bad/check.log 2>&1; test $$? -eq 1
	cat $(ANTENNA_BUILD)/bad/check.log
	grep -q "^MISS   ratio  563.3 on Metal4 (largest  563.3), gate at 1.00,0.50 um in net_A" $(ANTENNA_BUILD)/bad/check.log
	grep -q "^MISS   ratio  563.3 on Metal4 (largest  563.3), gate at 81.00,0.50 um in net_C" $(ANTENNA_BUILD)/bad/check.log
	! grep -q "in net_B" $(ANTENNA_BUILD)/bad/check.log
	grep -q "^strict antenna: 2 gates at or over the metal ratio 200, 0 of them at most 220 (stand), 2 misses$$" \
	    $(ANTENNA_BUILD)/bad/check.log

# The final GDS with the SRAM diodes of flow/macro_diodes.tcl taken out,
# judged by the same check, which must fail on the SRAMs' inputs. Outside
# make signoff: the deck takes as long as on the final GDS.
antenna-strict-stripped:
	mkdir -p $(ANTENNA_BUILD)/stripped
	openroad -no_init -threads 1 -exit -python $(LAYOUT_ROOT)/scripts/macro_diode_boxes.py $(ANTENNA_ODB) \
	    $(ANTENNA_BUILD)/stripped/diodes.txt
	klayout -b -r $(LAYOUT_ROOT)/scripts/strip_diodes.py -rd gds=$(LAYOUT_GDS) \
	    -rd boxes=$(ANTENNA_BUILD)/stripped/diodes.txt -rd out=$(ANTENNA_BUILD)/stripped/rse_stripped.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) antenna-strict LAYOUT_BUILD=$(ANTENNA_BUILD)/stripped \
	    LAYOUT_GDS=$(ANTENNA_BUILD)/stripped/rse_stripped.gds ANTENNA_ODB=$(ANTENNA_ODB); test $$? -ne 0
	grep -q "^MISS .*bank.macro (RM_IHPSG13_1P" $(ANTENNA_BUILD)/stripped/antenna_strict.txt
