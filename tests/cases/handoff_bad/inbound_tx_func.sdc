create_clock -name clk_dac -period 8.169 [get_ports clk_dac]
create_clock -name clk_adc -period 8.169 [get_ports clk_adc]
create_clock -name clk_bb -period 20.0 [get_ports clk_bb]

# port budgets
source port_budgets.tcl
