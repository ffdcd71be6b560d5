# Hold ECO of the routed top: endpoints that only flat timing sees
#
# The partition's timing views carry no on-chip variation inside the
# partition: write_timing_model leaves the derates out, so a view's hold
# constraint at an input lacks the late derate on the partition's clock tree
# and the early one on its input path (about 10 ps at FF on a 165 ps tree).
# This sta session reads the top as flow/rop_top/hold_fix.tcl has extracted
# it (netlist and SPEF of build/rop_top/5_trim.odb) with the routed
# partition's netlist and SPEF at every copy, in one mode and corner
# (scripts/flat_timing.tcl loads them), and lists each hold path under the
# target that the top can mend: one that enters a partition from the top gets
# its buffers at the partition's pin, and one that ends at a top register at
# that register's pin. A path inside one partition is the partition's own,
# and one to an output port is timed alike on the views: both are only
# reported.
#
# Inputs come from the environment as for scripts/flat_timing.tcl, with
# HOLD_TARGET (ps) and HOLD_OUTPUT, the list to write: one line a path,
# {top driver pin} {copy or "top"} {endpoint} {slack ps}.

set ::flat_load_only 1
source scripts/flat_timing.tcl

set target $::env(HOLD_TARGET)
set listing [open $::env(HOLD_OUTPUT).new w]
set inside 0
set found 0
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
    -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set end_region [region $end]
  # the last pin outside the endpoint's copy, a driver on the top's side
  set crossing ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_region [region $pin]
    if {$pin_region eq $end_region} {
      break
    }
    if {$pin_region eq "top" && [sta::pin_direction $pin] eq "output"} {
      set crossing [get_full_name $pin]
    }
  }
  if {$end_region in $::copies && $crossing eq ""} {
    incr inside
    puts [format "hold flat: %.1f ps at %s, inside %s" $slack [get_full_name $end] $end_region]
    continue
  }
  if {$end_region eq "port"} {
    # The top on the views times its output ports as flat timing does.
    puts [format "hold flat: %.1f ps at output %s, left to the top's own repair" $slack [get_full_name $end]]
    continue
  }
  if {$end_region ni $::copies} {
    set crossing ""
  }
  puts $listing [list $crossing $end_region [get_full_name $end] [format %.1f $slack]]
  incr found
}
close $listing
file rename -force $::env(HOLD_OUTPUT).new $::env(HOLD_OUTPUT)
puts "hold flat: $::mode $::corner, $found paths under $target ps that the top can mend, $inside inside a partition"
