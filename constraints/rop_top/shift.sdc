# rop_top scan shift (ps, fF)

# clocks
# The tester runs both clocks at 100 MHz from one source, so they are timed
# together in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test mode hands the resets to their ports and scan enable turns every
# chain into a shift register.
set_case_analysis 1 [get_ports tst_mode]
set_case_analysis 1 [get_ports tst_scan_en]

# The tester holds both resets inactive while it shifts. Test mode passes
# them straight to the logic, so a live reset would time as a path from one
# tester pin to another through the ready outputs.
set_case_analysis 1 [get_ports {rst_n presetn}]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# APB, BIST status and the APB reset
set apb_inputs [concat [get_ports -filter "direction == input" apb_*] [get_ports presetn]]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 5000 [get_ports tst_bist_*]
set_output_delay {*}$apb -min 0 [get_ports tst_bist_*]

# tester pins on the core clock
# Chain 16 starts at the pclk flops, so its input counts from pclk.
set core_inputs {}
foreach port [get_ports -filter "direction == input" {frag_* kill_* axi_* tst_* rst_n}] {
  if {[get_full_name $port] ne "tst_scan_in\[16\]"} {
    lappend core_inputs $port
  }
}
set_input_delay {*}$apb -max 5000 [get_ports {tst_scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {tst_scan_in[16]}]
set core_outputs [get_ports -filter "direction == output" {frag_* kill_* axi_* tst_scan_out*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# crossings
# In shift every flop takes SI, so the functional paths from pclk flops to
# clk flops carry nothing, and the two trees stand about 400 ps apart. Those
# paths keep the functional mode's bound of one core period without the
# clock latencies and lose their hold check. The one real crossing, chain
# 16's hop through the lockup latch into an SI pin, stays timed in full.
set core_data_pins {}
foreach register [get_cells [all_registers -clock clk -edge_triggered]] {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend core_data_pins $pin
    }
  }
}
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to $core_data_pins
set_false_path -hold -from [get_clocks pclk] -to $core_data_pins
