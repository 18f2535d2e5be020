source [file dirname [info script]]/views.tcl

read_views
read_db $flow_dir/global_route.odb
set_layer_rules
set_thread_count $route_threads

set reports $flow_dir/reports
set started [clock seconds]
proc elapsed {step} {
  puts [format "detail_route: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# DETAILED ROUTE
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
if {$route_end_iteration > 0} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_options
elapsed "detailed route"

# ANTENNAS
# Routed wires can differ from the guides enough to break a ratio again. Each round adds
# diodes where they do and routes the changed nets once more.
set round 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $round < $antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route {*}$route_options
  incr round
  elapsed "antenna round $round"
}

# A gate pin that the rounds leave over its ratio gets a diode beside it (flow/antennas.tcl).
source [file dirname [info script]]/antennas.tcl
set gate_rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $gate_rounds < 2} {
  if {![protect_gates $reports/route_antennas.rpt $route_options]} {
    error "route: the antenna check fails but its report marks no gate pin VIOLATED"
  }
  incr gate_rounds
  elapsed "gate diode round $gate_rounds"
}

# RESULT
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
set stream [open $reports/route_summary.txt w]
puts $stream "drc_violations $violations"
puts $stream "antenna_violations $antennas"
puts $stream "antenna_rounds $round"
puts $stream "gate_diodes $protected_gates"
close $stream
report_design_area

# A database with violations is kept apart, so that make never takes it for a routed one.
# ROUTE_ALLOW_VIOLATIONS=1 lets a trial run go on to fill, GDS and sign-off with them on record.
if {($violations || $antennas) && !$route_allow_violations} {
  write_db $flow_dir/route_failed.odb
  puts stderr "detail_route: $violations routing violations and $antennas antenna violations left, see $reports/route_drc.rpt"
  exit 1
}
if {$violations || $antennas} {
  puts stderr "detail_route: $violations routing violations and $antennas antenna violations kept for a trial run"
}
write_db $flow_dir/route.odb
elapsed "done"
