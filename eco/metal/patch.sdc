# The patch alone: one clock, inputs from registers, the output into a register's data input
set clock_period 943.4
create_clock -name clk -period $clock_period [get_ports clk]
set_input_delay [expr {0.2 * $clock_period}] -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay [expr {0.2 * $clock_period}] -clock clk [all_outputs]
