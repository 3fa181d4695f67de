# ======================================================================
# flow.mk  physical flow targets through placement
# ======================================================================

FLOW_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT   := $(abspath $(dir $(FLOW_MK))/..)
FLOW_BUILD  ?= $(FLOW_ROOT)/build/rse
FLOW_CONFIG  = $(FLOW_ROOT)/flow/config.mk
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/rse/base

# The ECO stage's output is the final layout that sign-off reads
FINAL_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/rse/eco
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) RSE_BUILD=$(FLOW_BUILD) $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

.PHONY: synth floorplan gp place cts grt route finish place-timing place-triage power-sources flow-images floorplan-check floorplan-check-bad flow-clean

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth:
	$(ORFS) synth
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --build $(FLOW_BUILD) --count

$(FLOW_BUILD)/floorplan/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb $(FLOW_ROOT)/flow/floorplan.py
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/floorplan.py --build $(FLOW_BUILD)
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*

floorplan: synth
	$(MAKE) -f $(FLOW_MK) $(FLOW_BUILD)/floorplan/floorplan.mk
	$(ORFS) floorplan

# Global placement with its hooks, which move the SRAM interface flops
# and stitch the scan chains
gp: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# Metal fill, the final report, the netlist and the GDS
finish: route
	$(ORFS) finish

place-timing:
	$(ORFS) RSE_STAGE=3_place run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_timing.tcl | tee $(FLOW_BUILD)/place_timing.txt

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

FLOW_IMAGES = $(FLOW_BUILD)/images

flow-images:
	mkdir -p $(FLOW_IMAGES)
	for stage in 2_floorplan 3_place; do \
	    echo "read_db $(FLOW_RESULTS)/$$stage.odb; write_def $(FLOW_IMAGES)/$$stage.def" | openroad -no_init -exit || exit 1; \
	    klayout -b -r $(FLOW_ROOT)/flow/images.py -rd def_path=$(FLOW_IMAGES)/$$stage.def \
	        -rd png_path=$(FLOW_IMAGES)/$$stage.png -rd hide_grid=0 || exit 1; \
	    klayout -b -r $(FLOW_ROOT)/flow/images.py -rd def_path=$(FLOW_IMAGES)/$$stage.def \
	        -rd png_path=$(FLOW_IMAGES)/$${stage}_cells.png -rd hide_grid=1 || exit 1; \
	done

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

# The legal placement unless FLOORPLAN_STAGE=3_3_place_gp, where the
# items that need legal cells take their global placement form.
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_MODE   = $(if $(filter 3_3_place_gp,$(FLOORPLAN_STAGE)),--global-placement)

floorplan-check:
	openroad -no_init -threads 2 -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --odb $(FLOW_RESULTS)/$(FLOORPLAN_STAGE).odb $(FLOORPLAN_MODE) --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb \
	    --config $(FLOW_CONFIG)

# The bad input must fail the check in both forms, on its wrongly oriented
# bank and on the buffer fixed in a halo above all. Its south banks keep
# the spread places under the closed layout, lane 0 has a register, a
# gate and a load buffer outside its fence, whose two boxes overlap, and
# lanes 1 to 3 have no fence.
floorplan-check-bad:
	mkdir -p $(FLOW_BUILD)
	openroad -no_init -threads 2 -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --def $(FLOW_ROOT)/tests/cases/floorplan_bad/rse_bad.def \
	    --config $(FLOW_ROOT)/tests/cases/floorplan_bad/config.mk > $(FLOW_BUILD)/floorplan_bad.log 2>&1; \
	    test $$? -eq 1
	grep -q "^MISS  bank 5 orientation R0, MX wanted" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  pin edges by interface" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  no cell inside a macro halo (1 found" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  every SRAM read-data net within" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  at most 1 load on every SRAM read-data pin" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  banks 5 and 6 119.8 um apart (closed street" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  bank 4 49.4 um from the west core edge" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  lane groups placed for the closed layout (1 of 4" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  lane0_fence boundaries disjoint (boxes 2, overlapping pairs 1)" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  lane0_fence inside the street" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  lane 0 rx_clk side inside lane0_fence (3 of 5 cells outside" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^      lane 0 outside: registers 1, clock gates 0, gates 1, load buffers 1$$" $(FLOW_BUILD)/floorplan_bad.log
	grep -q "^MISS  lane 1 fence lane1_fence in the database (no region)" $(FLOW_BUILD)/floorplan_bad.log
	openroad -no_init -threads 2 -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	    --def $(FLOW_ROOT)/tests/cases/floorplan_bad/rse_bad.def --global-placement \
	    --config $(FLOW_ROOT)/tests/cases/floorplan_bad/config.mk > $(FLOW_BUILD)/floorplan_bad_gp.log 2>&1; \
	    test $$? -eq 1
	grep -q "^MISS  bank 5 orientation R0, MX wanted" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  no fixed cell inside a macro halo (1 found" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  every supply pin on a supply net by the stored rules" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  every SRAM read-data net within" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  at most 1 load on every SRAM read-data pin" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  lane 0 rx_clk side inside lane0_fence (3 of 5 cells outside" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^      lane 0 outside: registers 1, clock gates 0, gates 1, load buffers 1$$" $(FLOW_BUILD)/floorplan_bad_gp.log
	grep -q "^MISS  lane 1 fence lane1_fence in the database (no region)" $(FLOW_BUILD)/floorplan_bad_gp.log

flow-clean:
	rm -rf $(FLOW_BUILD)

# Failing endpoints of the placed design grouped by unit pair
place-triage:
	$(ORFS) RSE_STAGE=3_place run RUN_SCRIPT=$(FLOW_ROOT)/flow/timing_triage.tcl | tee $(FLOW_BUILD)/place_triage.txt

# Feed points for the sign-off configuration's [power] table
power-sources:
	RSE_ODB=$(FLOW_RESULTS)/2_floorplan.odb RSE_SOURCES=$(FLOW_BUILD)/power_sources.toml \
	    openroad -no_init -exit $(FLOW_ROOT)/flow/power_sources.tcl
	cat $(FLOW_BUILD)/power_sources.toml
