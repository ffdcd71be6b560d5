# Yosys synthesis of one level, run as: LEVEL=rop_part yosys -c flow/lib/synth.tcl

yosys -import

set level $::env(LEVEL)
set out build/$level
file mkdir $out

# sources and macros from the design description
set design [exec python3 -c {
import glob, json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(name for pattern in design["files"] for name in sorted(glob.glob(pattern))))
print(" ".join(design.get("inc") or []))
print(" ".join(design.get("macros") or []))
} designs/$level.json]
lassign [split $design "\n"] top files includes macros

# libraries at the slow corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so every flop must come out as DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# read
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach macro $macros {
  if {[file exists $nldm/$macro.lib]} {
    read_liberty -overwrite -setattr liberty_cell -lib $nldm/$macro.lib
  }
}

# hardened blocks below this level keep only their ports
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
foreach macro $macros {
  if {![file exists $nldm/$macro.lib]} {
    lappend slang_args --blackboxed-module $macro
  }
}
foreach dir $includes {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# Registers that the RTL declares keep are copies, one per load (a
# partition's port register, say). Their cells get the attribute too, so
# that no pass merges them.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} t:* %i

# coarse
synth -top $top -run :fine

# hierarchy
# Library cells get a gate count from their area (a NAND2 is one), and
# hardened blocks a nominal one, which keep_hierarchy needs to weigh the
# modules that hold them.
foreach cell [tee -q -s result.string select -list-mod =A:liberty_cell =A:area %i] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {max(1, int($area / 0.08748))}]
}
foreach block [tee -q -s result.string select -list-mod =A:blackbox =A:gate_cost_equivalent %d] {
  rtlil::set_attr -mod -uint $block gate_cost_equivalent 1000
}

# Units with real logic keep their boundary, so ABC maps each on its own and
# cells keep the unit's name. Wrappers of one cell dissolve into their parent.
keep_hierarchy -min_cost 200
# Booth multipliers and Kogge-Stone carry chains, mapped for delay
synth -top $top -flatten -booth -run coarse:fine
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# flops
# Registers are named after the wire they drive before mapping, so the
# netlist's flops carry their RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# logic
# ABC maps each module alone, with no clock-to-output, setup, uncertainty or
# wires, so we give it half the period as its target. Its sizing then picks
# SLVT only on the longest paths (about a fifth of the cells).
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D 500 -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# The netlist reader in OpenROAD takes no parameters on an instance, and a
# hardened block's instances carry its RTL parameters.
foreach macro $macros {
  set text [tee -q -s result.string dump t:$macro]
  foreach {match name} [regexp -all -inline {parameter (?:signed )?\\(\S+)} $text] {
    setparam -unset $name t:$macro
  }
}

# reports
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -top $top {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
