# case_top at 250 ps (ps, fF)

create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports in]
set_load 5 [all_outputs]
set_input_delay -clock clk 80 [get_ports in]
set_output_delay -clock clk 0 [all_outputs]
