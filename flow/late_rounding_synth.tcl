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

# Four-input NANDs and NORs are left out as well: in trial late-7 the worst routed paths ran
# through a unit nand4 at fanout 8 (1.84 ns, 2.18 ns slew) and a nor4 after it (1.44 ns).
set dont_use {}
foreach cell [concat $synth_dont_use sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_nor4_2] {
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
