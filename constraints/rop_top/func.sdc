# rop_top functional mode (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test mode and scan enable are low outside the tester's modes.
set_case_analysis 0 [get_ports tst_mode]
set_case_analysis 0 [get_ports tst_scan_en]

# port drive and load
# The hand-off timing views are written without the clock ports' driver,
# which write_timing_model would count into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
}
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# fragment port, from the shader export across the die
set_input_delay {*}$core -max 550 [get_ports {frag_valid frag_data*}]
set_input_delay {*}$core -min 0 [get_ports {frag_valid frag_data*}]
set_output_delay {*}$core -max 550 [get_ports frag_ready]
set_output_delay {*}$core -min 0 [get_ports frag_ready]

# kill mask from the depth unit next to the notch
set_input_delay {*}$core -max 350 [get_ports {kill_valid kill_mask*}]
set_input_delay {*}$core -min 0 [get_ports {kill_valid kill_mask*}]
set_output_delay {*}$core -max 350 [get_ports kill_ready]
set_output_delay {*}$core -min 0 [get_ports kill_ready]

# AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 450 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 450 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# scan ports
# The scan inputs reach only SI pins and the scan outputs carry nothing
# outside shift, where both are timed to the tester; here they keep a budget
# only so that every port has one. Holding scan enable low does not stop the
# timer from checking setup at SI, so the inputs are false here.
#
# Chain 16 starts at the pclk flops, so its input counts from pclk and the
# first hop stays inside one clock.
set core_scan_inputs [get_ports {tst_mode tst_scan_en}]
foreach port [get_ports tst_scan_in*] {
  if {[get_full_name $port] ne "tst_scan_in\[16\]"} {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$apb -max 500 [get_ports {tst_scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {tst_scan_in[16]}]
set_output_delay {*}$core -max 500 [get_ports tst_scan_out*]
set_output_delay {*}$core -min 0 [get_ports tst_scan_out*]
set_false_path -from [get_ports tst_scan_in*]
set_false_path -to [get_ports tst_scan_out*]

# APB and BIST status
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 5000 [get_ports tst_bist_*]
set_output_delay {*}$apb -min 0 [get_ports tst_bist_*]

# clock crossings
# Commands and status cross between clk and pclk by toggles through two-flop
# synchronizers, with the data held steady while a toggle crosses. Each
# direction is bounded to one core period, so the data settles before the
# synchronized toggle can select it, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Both resets are asserted asynchronously and released through a reset
# synchronizer in each domain, so they are bounded like a crossing.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
