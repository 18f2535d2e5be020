# Synthesis of the late stage's rounding correction (flow/late_rounding.sv) with the flow's own
# mapping: the slow corner's cells, its dont-use list and ABC script. The netlist goes to
# $flow_dir/late_rounding.v, from which scripts/late_rounding.py writes the stage's cell list.
source [file dirname [info script]]/settings.tcl
yosys -import

set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top abf_late_rounding [file dirname [info script]]/late_rounding.sv
hierarchy -check -top abf_late_rounding
synth -top abf_late_rounding -flatten -noabc

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
set constraints $flow_dir/late_rounding.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $abc_driver"
puts $stream "set_load [expr {$abc_load_ff / 1000.0}]"
close $stream
set abc_args [list -liberty $cell_lib {*}$dont_use -constr $constraints]
if {$abc_script ne "builtin"} {
  lappend abc_args -script $abc_script
}
abc {*}$abc_args
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
tee -q -o $flow_dir/reports/late_rounding_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr $flow_dir/late_rounding.v
