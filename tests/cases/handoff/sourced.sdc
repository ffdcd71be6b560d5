# Partition budget that still needs the sign-off helpers, which the hand-off SDC check must refuse
create_clock -name clk -period 1000 [get_ports clk]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports in_valid]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports in_valid]
