# rop_part: libraries, corners and constraints

set level rop_part
set_thread_count 8

source flow/lib/platform.tcl
source flow/lib/stage.tcl

# corners
# The flow works at slow and fast together. A timing view is written from a
# session that holds its corner alone (CORNER=slow, typical or fast), since
# with several loaded every view gets the slow clock-to-output.
set corners {slow SS fast FF}
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER) [dict get {slow SS typical TT fast FF} $::env(CORNER)]]
}

# The SRAM has one typical view, read at every corner and derated in the SDC.
set fakeram_lib $nldm_dir/fakeram7_256x32.lib
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef]
read_corners $corners [dict create fakeram7_256x32 \
  [dict create slow $fakeram_lib typical $fakeram_lib fast $fakeram_lib]]

set sdc constraints/rop_part/func.sdc
set scan_enable_port scan_en

# placement
set place_density 0.65

# routing
set route_top M6
