# Ittiri-CFR, scan shift mode (ps, fF)

# Clocks
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# test_mode is reserved and nothing reads it. The top ties it low in every mode.
set_case_analysis 0 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds the core reset released.
set_case_analysis 1 [get_ports rst_n]
# Shift mode: the tester holds the AHB reset released.
set_case_analysis 1 [get_ports hresetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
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

# clk: scan chains 0 to 15, test controls and core reset, 4 ns
set clk_outside [at_mean_arrival clk]
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set clk_scan_inputs [get_ports [concat test_mode scan_en rst_n [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# clk: symbol input and sample output, 4 ns
set clk_inputs [get_ports {sym_valid sym_first sym_data[*] smp_ready}]
set clk_outputs [get_ports {sym_ready smp_valid smp_data[*]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# hclk: scan chain 16, 4 ns
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[16]}]

# hclk: AHB-Lite slave and its reset, 4 ns
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_outside -max 4000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 4000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Crossings between clk and hclk
# The tester runs the two clocks from separate pins and each chain stays within one clock, so the
# functional crossings (mailbox and reset synchronizers) keep their functional bound of one clk
# period, 943.4 ps, as in functional mode.
set_max_delay -ignore_clock_latency 943.4 -from [get_clocks hclk] -to [get_clocks clk]
# Same crossing: the core side samples held or synchronized data, so hold has no meaning here.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Reverse direction of the same mailbox and reset copies, with the same bound.
set_max_delay -ignore_clock_latency 943.4 -from [get_clocks clk] -to [get_clocks hclk]
# Same crossing: the AHB side samples held or synchronized data, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
