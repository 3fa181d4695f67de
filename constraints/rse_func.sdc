# ======================================================================
# rse_func.sdc  functional mode constraints
# ======================================================================

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period  8.333
set cfg_period   16.666
set lane_period  8.331

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is divided from core_clk outside the block and rises with every
# second core_clk edge at the pins. It is declared at twice the core
# period, not at the nominal 16.667 ns, so that the two clocks keep an
# exact 1:2 relation and their paths are timed as synchronous.
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]

foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period $lane_period [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk rx_clk*}]
set_clock_uncertainty -setup 0.50 [get_clocks cfg_clk]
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

# Test mode and scan enable are held low only in sign-off's sessions.
# The flow leaves both free, so that their nets and the reset bypass
# behind test_mode are buffered and the shift paths get repair. Held
# constant, the bypass muxes' outputs were left unbuffered (2.4 ns slew
# on a lane reset net in the first routed trial).
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Lanes, rx_clk0 to rx_clk3 at the pin
# ----------------------------------------------------------------------

foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list lane${lane}_data* lane${lane}_k*]]
    set_input_delay -clock rx_clk$lane -max 3.3 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 0.6 $lane_inputs
}

# ----------------------------------------------------------------------
# Radio ports, core_clk
# ----------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set radio_inputs  [get_ports {radio_in_valid radio_in_data* radio_in_last radio_out_ready}]
set radio_outputs [get_ports {radio_in_ready radio_out_valid radio_out_data* radio_out_last}]
set_input_delay  {*}$core_outside -max 4.2 $radio_inputs
set_input_delay  {*}$core_outside -min 0.0 $radio_inputs
set_output_delay {*}$core_outside -max 4.2 $radio_outputs
set_output_delay {*}$core_outside -min 0.0 $radio_outputs

# ----------------------------------------------------------------------
# Backbone output, core_clk
# ----------------------------------------------------------------------

set backbone_inputs  [get_ports bb_ready]
set backbone_outputs [get_ports {bb_valid bb_data* bb_start bb_end bb_bytes*}]
set_input_delay  {*}$core_outside -max 3.8 $backbone_inputs
set_input_delay  {*}$core_outside -min 0.0 $backbone_inputs
set_output_delay {*}$core_outside -max 3.8 $backbone_outputs
set_output_delay {*}$core_outside -min 0.0 $backbone_outputs

# ----------------------------------------------------------------------
# AXI4-Lite, cfg_clk
# ----------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$cfg_outside -max 7.5 $axi_inputs
set_input_delay  {*}$cfg_outside -min 0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 7.5 $axi_outputs
set_output_delay {*}$cfg_outside -min 0.0 $axi_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Each chain's input is given its shift clock's budget at 40% of the core
# period, counted from the mean register arrival like the other ports.
# Chains 0 to 6 are core_clk, 7 cfg_clk, 8 to 11 rx_clk0 to 3.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
for {set chain 0} {$chain < 12} {incr chain} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$chain_outside -max 3.3 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
}

# Each chain's output carries its last flip-flop and gets the same budget
for {set chain 0} {$chain < 12} {incr chain} {
    set chain_outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_output_delay {*}$chain_outside -max 3.3 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Lane clock crossings
# ----------------------------------------------------------------------

# rx_clkN is asynchronous to core_clk. Every path between them is a Gray
# pointer or another synchronizer input, or a FIFO word that a pointer
# qualifies. Each is bounded by the shorter of the two periods with clock
# latency left out, and hold is left to the synchronizers.
foreach lane {0 1 2 3} {
    # Write pointer and FIFO words into the core side, at most one period
    set_max_delay $lane_period -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Read pointer back into the lane side, at most one period
    set_max_delay $lane_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    # Asynchronous crossing, no hold check at the synchronizers
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    # Asynchronous crossing, no hold check at the synchronizers
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# ----------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n rx_rst*_n}]

# The raw resets are asynchronous and enter only reset synchronizers.
# They are bounded by the shortest destination period, 8.331 ns.
set_max_delay $lane_period -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs, released through their synchronizers
set_false_path -hold -from $reset_inputs
