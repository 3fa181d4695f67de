# ======================================================================
# rse_shift.sdc  scan shift mode constraints
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives every clock pin from one source at 20 ns, so all
# clocks are synchronous in shift.
set shift_period 20.0

foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable and test mode are held high while the chains shift
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# The tester strobes at 40% of the shift period. Chains 0 to 6 are
# core_clk, 7 cfg_clk, 8 to 11 rx_clk0 to rx_clk3.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
for {set chain 0} {$chain < 12} {incr chain} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$chain_outside -max 8.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max 8.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------

# The tester holds or strobes every other port on the same 40% rule
# against the clock of the logic behind it.
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set core_inputs  [get_ports {radio_in_valid radio_in_data* radio_in_last radio_out_ready bb_ready}]
set core_outputs [get_ports {radio_in_ready radio_out_valid radio_out_data* radio_out_last bb_valid bb_data* bb_start bb_end bb_bytes*}]
set_input_delay  {*}$core_outside -max 8.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg_outside -max 8.0 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 8.0 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# The tester strobes the lanes like every other port, so their budget
# counts from the mean register arrival and not from the rx_clk pin.
foreach lane {0 1 2 3} {
    set lane_inputs  [get_ports [list lane${lane}_data* lane${lane}_k*]]
    set lane_outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$lane_outside -max 8.0 $lane_inputs
    set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
}

# ----------------------------------------------------------------------
# Lane clock crossings
# ----------------------------------------------------------------------

# The crossings between rx_clkN and core_clk keep their functional bounds.
# While shifting, every flip-flop takes its scan input, so the value that
# reaches a synchronizer's data input is never captured.
foreach lane {0 1 2 3} {
    # Write pointer and FIFO words into the core side, at most 8.331 ns
    set_max_delay 8.331 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Read pointer back into the lane side, at most 8.331 ns
    set_max_delay 8.331 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # Functional crossing, not captured while shifting
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Functional crossing, not captured while shifting
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst*_n}]

# The tester holds every reset high while the chains shift, because with
# test_mode at 1 an asserted reset clears the chains through the
# synchronizer bypass. Resets are applied with scan_en low only.
set_case_analysis 1 $reset_inputs
