# Timing views without the inputs' driver delay

# write_timing_model counts an input's driving cell into that input's setup
# and hold arcs, and the level above adds its own driver on top, so a view
# read hold at every input about one driver delay too well (21 ps at FF on
# the partition's bist_addr[1]). A view session therefore reads its
# constraints with set_driving_cell on the data inputs left out, and gives
# each input the slew its driver had instead, as flow/view_slews.tcl
# measured it in a session of its own.
proc read_without_input_drivers {slews body} {
  if {![file readable $slews]} {
    utl::error FLW 192 "view: $slews is missing (flow/view_slews.tcl writes it)"
  }
  set ::view_driven {}
  rename ::set_driving_cell ::view_set_driving_cell
  proc ::set_driving_cell {args} {
    set inputs [lmap object [all_inputs -no_clocks] {get_full_name $object}]
    foreach port [lmap object [get_ports [lindex $args end]] {get_full_name $object}] {
      if {$port ni $inputs} {
        utl::error FLW 193 "view: set_driving_cell on $port, which is no data input"
      }
      lappend ::view_driven $port
    }
  }
  set status [catch {uplevel 1 $body} result options]
  rename ::set_driving_cell {}
  rename ::view_set_driving_cell ::set_driving_cell
  if {$status} {
    return -options $options $result
  }

  set inputs [llength [all_inputs -no_clocks]]
  set driven [llength [lsort -unique $::view_driven]]
  if {$driven != $inputs} {
    utl::error FLW 194 "view: driving cells on $driven of $inputs data inputs"
  }
  source $slews
  utl::info FLW 195 "view: $inputs data inputs take their drivers' slews from $slews"
}
