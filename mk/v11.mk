# ======================================================================
# v11.mk  release 1.1 counter saturation ECO
# ======================================================================

V11_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
V11_ROOT    := $(abspath $(dir $(V11_MK))/..)
V11_PYTHON  ?= $(or $(PYTHON_EXE),python3)
V11_THREADS ?= $(shell sed -n 's/^export NUM_CORES *= *//p' $(V11_ROOT)/flow/config.mk)

# The patched copy lies under build/ at a path that the sign-off
# configuration names, relative to the project
V11_DIR      = build/v11
V11_SRC      = $(V11_DIR)/src
V11_PATCH    = $(V11_ROOT)/eco/counter_saturation.patch
V11_MUTANT   = $(V11_ROOT)/tests/cases/v11_mutant/lower_half.patch
V11_CONFIG   = signoff/rse_v11.toml

# Layout: the final database that make signoff has built (variant eco)
# in, variant v11 out
V11_FLOW_BUILD ?= $(or $(FLOW_BUILD),$(V11_ROOT)/build/rse)
V11_START_DIR  ?= $(V11_FLOW_BUILD)/results/ihp-sg13g2/rse/eco
V11_RESULTS     = $(V11_FLOW_BUILD)/results/ihp-sg13g2/rse/v11
V11_REPORTS     = $(V11_FLOW_BUILD)/reports/ihp-sg13g2/rse/v11
V11_LOGS        = $(V11_FLOW_BUILD)/logs/ihp-sg13g2/rse/v11
V11_WORK        = $(V11_FLOW_BUILD)/objects/ihp-sg13g2/rse/v11/eco

V11_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(V11_ROOT)/flow/config.mk RSE_BUILD=$(V11_FLOW_BUILD) FLOW_VARIANT=v11

V11_SLOW_CAP = $(shell sed -n 's/^export RSE_SLOW_CAP *= *//p' $(V11_ROOT)/flow/config.mk)
V11_FAST_CAP = $(shell sed -n 's/^export RSE_FAST_CAP *= *//p' $(V11_ROOT)/flow/config.mk)
# Paths through the new gates must meet setup on their global routes by
# the closure ECO stage's margin for the step to extraction, and hold by
# +0.017 ns, release 1.0's thinnest hold slack at the fast corner, where
# the margins were worked out (specification, section 13)
V11_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
V11_HOLD_FLOOR   ?= 0.017

V11_SLEW_LIMIT = $(shell sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' $(V11_ROOT)/constraints/rse_func.sdc)

.PHONY: v11-src v11-synth v11-layout v11-bench v11-sat v11-sat-bad v11-signoff v11-paths \
        v11-checks v11-views v11-build v11-ports v11-ports-bad fourstate-netlist

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

# The copy holds what the patch and the benches read. Its design.json
# keeps the tree's relative paths, for the targets that run inside the
# copy; build/v11/design.json names the same files from the project's
# root, as the sign-off configuration needs.
v11-src:
	rm -rf $(V11_SRC)
	mkdir -p $(V11_SRC)/tests
	cd $(V11_ROOT) && cp -r rtl tb model design.json $(CURDIR)/$(V11_SRC)/ && cp -r tests/unit $(CURDIR)/$(V11_SRC)/tests/
	patch -p1 -s -d $(V11_SRC) < $(V11_PATCH)
	$(V11_PYTHON) $(V11_ROOT)/eco/design_json.py $(V11_SRC)/design.json $(V11_SRC) > $(V11_DIR)/design.json

V11_RTL = $(shell $(V11_PYTHON) -c "import json; print(' '.join(json.load(open('$(V11_DIR)/design.json'))['files']))")

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The flow's own synthesis, settings unchanged, into variant v11. Its
# netlist is the reference of the ECO's equivalence check.
v11-synth:
	test -f $(V11_DIR)/design.json
	$(V11_ORFS) RTL_FILES="$(V11_RTL)" synth

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

V11_FINAL = 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_final.gds

# Parasitics of the start: its own typical extraction, and slow and
# fast copies with sign-off's capacitance scaling
define v11_corner_spefs
head -n 20 $(1) | grep -q '^\*C_UNIT 1 PF$$' || { echo "v11: no '*C_UNIT 1 PF' line in $(1)"; exit 1; }
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(V11_SLOW_CAP) PF/' $(1) > $(2)_slow.spef
sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(V11_FAST_CAP) PF/' $(1) > $(2)_fast.spef
endef

v11-layout:
	test -f $(V11_START_DIR)/6_final.odb
	test $(V11_START_DIR)/6_final.spef -nt $(V11_START_DIR)/6_final.odb || { echo "v11: the start's SPEF is older than its database"; exit 1; }
	rm -rf $(V11_WORK) $(V11_LOGS) $(V11_REPORTS) $(addprefix $(V11_RESULTS)/,6_* $(V11_FINAL))
	mkdir -p $(V11_WORK) $(V11_LOGS) $(V11_REPORTS) $(V11_RESULTS)
	@date +%s > $(V11_WORK)/start
	$(call v11_corner_spefs,$(V11_START_DIR)/6_final.spef,$(V11_WORK)/start)
	V11_ROOT=$(V11_ROOT) V11_START_ODB=$(V11_START_DIR)/6_final.odb V11_CHANGES=$(V11_WORK)/changes.txt \
	V11_CHANGED_NETS=$(V11_WORK)/changed_nets.txt V11_LOG=$(V11_LOGS)/v11_layout.log V11_KEEP_DIR=$(V11_WORK)/kept \
	V11_SPEF_SLOW=$(V11_WORK)/start_slow.spef V11_SPEF_FAST=$(V11_WORK)/start_fast.spef \
	V11_SLOW_CAP=$(V11_SLOW_CAP) V11_FAST_CAP=$(V11_FAST_CAP) \
	V11_SETUP_MARGIN=$(V11_SETUP_MARGIN) V11_HOLD_FLOOR=$(V11_HOLD_FLOOR) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SLEW_LIMIT=$(V11_SLEW_LIMIT) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) \
	    $(V11_ORFS) NUM_CORES=$(V11_THREADS) run RUN_SCRIPT=$(V11_ROOT)/eco/layout.tcl RUN_LOG_NAME_STEM=v11_layout > /dev/null \
	    || { tail -n 30 $(V11_LOGS)/v11_layout.log; exit 1; }
	rm -f $(V11_WORK)/start_slow.spef $(V11_WORK)/start_fast.spef
	cp $(V11_RESULTS)/6_1_fill.sdc $(V11_RESULTS)/6_final.sdc
	$(V11_ORFS) NUM_CORES=$(V11_THREADS) SKIP_REPORT_METRICS=1 do-6_report > /dev/null
	$(V11_ORFS) do-gds > /dev/null
	echo "run time $$(( ($$(date +%s) - $$(cat $(V11_WORK)/start)) / 60 )) min" >> $(V11_WORK)/changes.txt
	cat $(V11_WORK)/changes.txt

# ----------------------------------------------------------------------
# Unit benches of the counters
# ----------------------------------------------------------------------

# Verilator build and run of a unit bench of rse_regs: RTL folder, bench,
# build folder. The run is judged on its last line, since Verilator adds
# its own '- ' line after $finish and, with the raised error limit that
# lets every miss print, exits 0 on a failing run.
V11_UNIT_RTL = rse_reset_sync.sv rse_regs.sv rse_axi_slave.sv

define v11_unit_run
rm -rf $(3); mkdir -p $(3)
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module $(basename $(notdir $(2))) \
    --Mdir $(3)/obj $(addprefix $(1)/,$(V11_UNIT_RTL)) $(2) > $(3)/build.log 2>&1 \
    || { tail -n 20 $(3)/build.log; exit 1; }
timeout 120 $(3)/obj/V$(basename $(notdir $(2))) +verilator+error+limit+10000 > $(3)/sim.log 2>&1; \
    grep -v '^- ' $(3)/sim.log | tail -n 1 > $(3)/last.txt; tail -n 3 $(3)/sim.log
endef

# The saturation bench presets a counter near the top by forcing the
# register vector for one cycle, which reaches the RTL only; the unit
# bench of 1.0 runs with its count model made saturating.
v11-sat:
	$(call v11_unit_run,$(V11_SRC)/rtl,$(V11_SRC)/tests/unit/rse_regs_sat_tb.sv,$(V11_DIR)/sat)
	test "$$(cat $(V11_DIR)/sat/last.txt)" = "BENCH PASS"
	$(call v11_unit_run,$(V11_SRC)/rtl,$(V11_SRC)/tests/unit/rse_regs_tb.sv,$(V11_DIR)/unit_regs)
	! grep -q "BENCH FAIL\|%Error" $(V11_DIR)/unit_regs/sim.log
	grep -q "PASS" $(V11_DIR)/unit_regs/last.txt

# The tree's unpatched RTL, which wraps, and a copy of 1.1 whose lower half keeps
# stepping at all ones must both fail the saturation bench.
v11-sat-bad:
	$(call v11_unit_run,$(V11_ROOT)/rtl,$(V11_SRC)/tests/unit/rse_regs_sat_tb.sv,$(V11_DIR)/sat_v10)
	test "$$(cat $(V11_DIR)/sat_v10/last.txt)" = "BENCH FAIL"
	grep -q "the counter wrapped past 0xFFFF_FFFF instead of stopping" $(V11_DIR)/sat_v10/sim.log
	rm -rf $(V11_DIR)/mutant; mkdir -p $(V11_DIR)/mutant; cp -r $(V11_SRC)/rtl $(V11_DIR)/mutant/
	patch -p1 -s -d $(V11_DIR)/mutant < $(V11_MUTANT)
	$(call v11_unit_run,$(V11_DIR)/mutant/rtl,$(V11_SRC)/tests/unit/rse_regs_sat_tb.sv,$(V11_DIR)/sat_mutant)
	test "$$(cat $(V11_DIR)/sat_mutant/last.txt)" = "BENCH FAIL"
	grep -q "the counter is not held at 0xFFFF_FFFF" $(V11_DIR)/sat_mutant/sim.log

# CI: the patched copy's sign-off bench and the unit benches
v11-bench:
	$(MAKE) --no-print-directory v11-src
	$(SIGNOFF) run $(V11_CONFIG) -j 4 --only design,bench --out build/signoff/ci_v11_bench
	$(MAKE) --no-print-directory v11-sat v11-sat-bad

# Patched copy, its synthesis and the layout on the final database that
# make signoff has built (make v11-release, outside make signoff)
v11-build:
	$(MAKE) --no-print-directory v11-src
	$(MAKE) --no-print-directory v11-synth
	$(MAKE) --no-print-directory v11-layout

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

V11_SIGNOFF_OUT ?= build/signoff/v11

v11-signoff:
	$(SIGNOFF) run $(V11_CONFIG) --record --out $(V11_SIGNOFF_OUT)

# Worst paths through the new gates at slow and fast, and the five worst
# hold paths at fast, on sign-off's extraction of the ECO's layout
V11_PVT_slow = slow_1p08V_125C
V11_PVT_fast = fast_1p32V_m40C

v11-paths:
	for corner in slow fast; do \
	    V11_ODB=$(V11_RESULTS)/6_final.odb V11_CORNER=$$corner V11_SPEF=$(CURDIR)/$(V11_SIGNOFF_OUT)/parasitics/$$(test $$corner = slow && echo $(V11_PVT_slow) || echo $(V11_PVT_fast)).spef \
	    V11_SDC=$(V11_ROOT)/constraints/rse_func.sdc \
	        $(V11_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(V11_ROOT)/eco/paths.tcl RUN_LOG_NAME_STEM=v11_paths_$$corner > /dev/null \
	        || { tail -n 20 $(V11_LOGS)/v11_paths_$$corner.log; exit 1; }; \
	done
	grep -h "^v11 " $(V11_LOGS)/v11_paths_slow.log $(V11_LOGS)/v11_paths_fast.log | tee $(V11_WORK)/paths.txt

# Own checks whose inputs the ECO changes, on its final database
V11_CHECKS = scan-shift clock-report utilization topmetal2-check floorplan-check fourstate

v11-checks:
	mkdir -p $(V11_DIR)/checks; rm -f $(V11_DIR)/checks/summary.txt; status=0; \
	for check in $(V11_CHECKS); do \
	    if $(MAKE) --no-print-directory v11-check-$$check > $(V11_DIR)/checks/$$check.log 2>&1; \
	    then result=PASS; else result=FAIL; status=1; fi; \
	    echo "$$result  $$check" | tee -a $(V11_DIR)/checks/summary.txt; \
	done; exit $$status

v11-check-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(V11_RESULTS)/6_final.odb SCAN_BUILD=$(CURDIR)/$(V11_DIR)/scan

v11-check-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(V11_RESULTS)/6_final.odb \
	    CLOCK_PARASITICS=$(CURDIR)/$(V11_SIGNOFF_OUT)/parasitics CLOCK_BUILD=$(CURDIR)/$(V11_DIR)

v11-check-utilization:
	$(MAKE) --no-print-directory utilization LAYOUT_ODB=$(V11_RESULTS)/6_final.odb LAYOUT_BUILD=$(CURDIR)/$(V11_DIR)

v11-check-topmetal2-check:
	$(MAKE) --no-print-directory topmetal2-check LAYOUT_GDS=$(V11_RESULTS)/6_final.gds LAYOUT_BUILD=$(CURDIR)/$(V11_DIR)

v11-check-floorplan-check:
	openroad -no_init -threads 2 -exit -python $(V11_ROOT)/scripts/check_floorplan.py \
	    --odb $(V11_RESULTS)/6_final.odb --floorplan $(V11_FLOW_BUILD)/results/ihp-sg13g2/rse/base/2_1_floorplan.odb \
	    --config $(V11_ROOT)/flow/config.mk

# The four-state run elaborates the patched RTL of the copy
v11-check-fourstate:
	$(MAKE) --no-print-directory fourstate FOURSTATE_ROOT=$(CURDIR)/$(V11_SRC) FOURSTATE_BUILD=$(CURDIR)/$(V11_DIR)/fourstate

# Hand-off views of release 1.1 and their read-back
V11_VIEWS_OUT = $(CURDIR)/build/views_v11

v11-views:
	$(MAKE) --no-print-directory views VIEWS_VARIANT=v11 VIEWS_BUILD=$(V11_FLOW_BUILD) VIEWS_OUT=$(V11_VIEWS_OUT)

# Release 1.1's port timing against that of the design that make signoff
# builds, arc by arc
V11_PORTS_BEFORE ?= $(CURDIR)/build/views/port_timing.tsv

v11-ports:
	set -o pipefail; $(V11_PYTHON) $(V11_ROOT)/eco/port_compare.py --before $(V11_PORTS_BEFORE) \
	    --after $(V11_VIEWS_OUT)/port_timing.tsv | tee $(V11_DIR)/port_compare.txt

# One clock-to-output arc made 0.02 ns later must fail the comparison.
v11-ports-bad:
	mkdir -p $(V11_DIR)
	awk 'BEGIN { OFS = "\t" } $$1 == "clock_to_output" && !done { $$4 += 0.02; done = 1 } { print }' \
	    $(V11_PORTS_BEFORE) > $(V11_DIR)/port_timing_bad.tsv
	$(V11_PYTHON) $(V11_ROOT)/eco/port_compare.py --before $(V11_PORTS_BEFORE) \
	    --after $(V11_DIR)/port_timing_bad.tsv > $(V11_DIR)/port_compare_bad.log 2>&1; test $$? -eq 1
	grep -q "^MISS  clock_to_output changed by more than 0.005 ns" $(V11_DIR)/port_compare_bad.log

# ----------------------------------------------------------------------
# Four-state run on a final netlist
# ----------------------------------------------------------------------

# The four-state bench on a final netlist in place of the RTL, with the
# kit's cell models. It fails on release 1.0's netlist: scan_out, tied
# to 0 in the RTL, carries the last register of each chain in the
# netlist (a listed miss, design review section 8).
FOURSTATE_NETLIST ?= $(V11_RESULTS)/6_final.v
FOURSTATE_NETLIST_BUILD ?= $(CURDIR)/$(V11_DIR)/fourstate_netlist

fourstate-netlist:
	rm -rf $(FOURSTATE_NETLIST_BUILD); mkdir -p $(FOURSTATE_NETLIST_BUILD)
	iverilog -g2012 -o $(FOURSTATE_NETLIST_BUILD)/rse_fourstate.vvp -s rse_fourstate_tb $(FOURSTATE_TB) \
	    $(FOURSTATE_NETLIST) $(FOURSTATE_MODELS) > $(FOURSTATE_NETLIST_BUILD)/compile.log 2>&1 || \
	    { grep -v "ifnone with an edge-sensitive path" $(FOURSTATE_NETLIST_BUILD)/compile.log; exit 1; }
	timeout 1200 vvp -n $(FOURSTATE_NETLIST_BUILD)/rse_fourstate.vvp > $(FOURSTATE_NETLIST_BUILD)/sim.log 2>&1; \
	    status=$$?; cat $(FOURSTATE_NETLIST_BUILD)/sim.log; test $$status -eq 0
	tail -n 1 $(FOURSTATE_NETLIST_BUILD)/sim.log | grep -q "^FOURSTATE PASS"
