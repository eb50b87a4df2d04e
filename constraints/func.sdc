# Ittiri-CFR, functional mode (ps, fF)

# Clocks
# The fast speed grade sets CLK_PERIOD_PS (833.3); every budget below follows the period.
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 943.4
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set hclk_period 2500.0
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode is reserved and nothing reads it. The top ties it low in every mode.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable held low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The block's timing views are written with the clock ports undriven, so that their arcs carry no
# driver delay that the top would count a second time.
if {[info exists ::timing_view] && $::timing_view} {
    set driven_inputs [all_inputs -no_clocks]
} else {
    set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so the macros carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

source /opt/signoff/sdc.tcl

# clk: symbol input, 45%
set clk_outside [at_mean_arrival clk]
set sym_inputs [get_ports {sym_valid sym_first sym_data[*]}]
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $sym_inputs
set_input_delay {*}$clk_outside -min 0 $sym_inputs
set_output_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] [get_ports sym_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports sym_ready]

# clk: sample output, 40% of the period
# The ECO revision sets the share to 52% before this file is read. smp_ready comes from the same
# block at the far end of the interface, so it takes the same share.
if {![info exists ::sample_share]} {
    set ::sample_share 0.40
}
set smp_outputs [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$clk_outside -max [expr {$::sample_share * $clk_period}] $smp_outputs
set_output_delay {*}$clk_outside -min 0 $smp_outputs
set_input_delay {*}$clk_outside -max [expr {$::sample_share * $clk_period}] [get_ports smp_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports smp_ready]

# clk: scan chains 0 to 15 and test controls, 50%
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set clk_test_inputs [get_ports [concat test_mode scan_en [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# hclk: AHB-Lite slave and its reset, 50%
set hclk_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# hclk: scan chain 16, 50%
set_input_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[16]}]

# clk: core reset
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and reaches only the clear pins of the core reset synchronizer,
# which retimes its release. It is bounded to one clk period from the edge that its input delay
# counts from, so that all three stages see an assertion within the same cycle.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Same path: an asynchronous clear has no hold relation to the clock.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The AHB side holds its transfer bundle from before it raises the request until the acknowledge
# returns, and the request, the acknowledge and each reset copy pass two-flop synchronizers. Every
# path from hclk to clk is bounded to one clk period, so the bundle settles before the synchronized
# request can select it.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# Same crossing: the core side samples held or synchronized data, so hold has no meaning here.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The core side holds its read data and acknowledge until the request falls, and the AHB side
# takes them behind its own two-flop synchronizer; bounded to one clk period for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# Same crossing: the AHB side samples held or synchronized data, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
