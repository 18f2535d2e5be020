source [file dirname [info script]]/views.tcl

read_views
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints [setting SDC_FILE constraints/abf_func.sdc]
set_layer_rules
set_thread_count $grt_threads
set_dont_use [lsearch -all -inline -not -exact $synth_dont_use $antenna_diode]

set reports $flow_dir/reports
set started [clock seconds]
proc elapsed {step} {
  puts [format "global_route: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# TRACKS
# The floorplan gives Metal1 to Metal5 the platform's tracks and then the cell grid's on top,
# so each layer carries two interleaved sets. Only the cell grid's set is kept: 0.48 um in x
# and 0.42 um in y.
set block [ord::get_db_block]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    odb::dbTrackGrid_destroy $grid
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}

# LAYER ADJUSTMENTS
# Metal2 carries most pin access, so the global router keeps it lightly loaded, which takes
# far more time off detailed routing than it costs in wire length.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow stops the stage here, since congestion is judged at this point and not patched
# later. GRT_ALLOW_CONGESTION=1 lets a trial run go on to detailed routing with the overflow
# on record.
proc overflow_in {report} {
  set total 0
  if {[file exists $report]} {
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read [open $report]]] {
      incr total $count
    }
  }
  return $total
}
file delete $reports/congestion.rpt
set route_options [list -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -verbose]
if {$allow_congestion} {
  lappend route_options -allow_congestion
}
if {[catch {global_route {*}$route_options} message]} {
  write_db $flow_dir/global_route_failed.odb
  puts stderr "global_route: $message"
  puts stderr "global_route: overflow [overflow_in $reports/congestion.rpt], congested edges in $reports/congestion.rpt"
  exit 1
}
set overflow [overflow_in $reports/congestion.rpt]
elapsed "global route, overflow $overflow"

# REPAIR ON GLOBAL ROUTES
# Placement estimates draw every net straight through the SRAMs, but a net into a channel or
# onto a pin edge that faces away from its driver has to go round the macro stack. Those
# detours first show in the global routes (SRAM pins at 1.8 ns of slew after routing in the
# first full pass), so design and timing repair run again on the routed parasitics. Each
# repair runs inside an incremental route, which reroutes only the nets that it changed.
# Removing buffers outside such a window crashes the router (signal 11 in removeNet), so
# rebuffer chains are not taken out at this stage.
# The incremental route writes no congestion report when it is let finish with overflow, and
# it left the hold repair of run full-5 congested (GRT-0115) while the count read zero. So it
# is not let finish: congestion stops it with an error and a report, which stops the stage.
proc repair_step {name script} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  set report $::reports/congestion_$name.rpt
  file delete $report
  set options [list -congestion_report_file $report]
  if {$::allow_congestion} {
    lappend options -allow_congestion
  }
  if {[catch {global_route -end_incremental {*}$options} message]} {
    write_db $::flow_dir/global_route_failed.odb
    puts stderr "global_route: $message"
    puts stderr "global_route: overflow [overflow_in $report] after $name repair, congested edges in $report"
    exit 1
  }
  set overflow [overflow_in $report]
  elapsed "$name repair, overflow $overflow"
}

if {$route_repair} {
  set_dont_use $repair_dont_use
  repair_step design {
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  }
  repair_step setup {
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns $setup_repair_tns
  }

  # The functional SDC holds scan_en low, which hides the scan paths that shift mode times
  # for hold (-0.185 ns at sign-off in the first full pass). It is freed for this repair.
  # Half the tree's margin: at 0.1 ns the repair of run full-5 put 407 buffers on 395
  # endpoints whose worst slack was -0.011 ns, and its incremental route ended congested. The
  # ECO repairs hold again on the extracted wires.
  set route_hold_margin 0.05
  repair_step hold {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ANTENNAS
# The kit's SRAM LEFs give every input an ANTENNAGATEAREA, so the checker already sees the
# macro pins and no diode is put beside them by hand.
repair_antennas $antenna_diode -iterations $antenna_rounds -ratio_margin $antenna_margin \
  {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]
check_placement -verbose
elapsed "antenna repair"

# REPORTS
estimate_parasitics -global_routing
set stream [open $reports/global_route_summary.txt w]
puts $stream "overflow $overflow"
if {$route_repair} {
  foreach name {design setup hold} {
    puts $stream "overflow_after_${name}_repair [overflow_in $reports/congestion_$name.rpt]"
  }
}
foreach corner {slow fast} {
  puts $stream [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $stream [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $stream [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
  puts $stream [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
}
# The term loop's endpoints on their own, as at the tree stage
set term_ends {}
foreach cell [get_cells $term_registers] {
  lappend term_ends {*}[get_pins -quiet [get_full_name $cell]/D]
}
if {![llength $term_ends]} {
  error "global_route: no term-loop endpoint matches $term_registers"
}
puts $stream [format "term_setup_wns_slow_ns %.3f" [tcl::mathfunc::min {*}[lmap pin $term_ends {get_property $pin slack_max}]]]
puts $stream [format "term_hold_wns_ns %.3f" [tcl::mathfunc::min {*}[lmap pin $term_ends {get_property $pin slack_min}]]]
close $stream
puts [read [open $reports/global_route_summary.txt]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/global_route_worst.rpt

write_db $flow_dir/global_route.odb
elapsed "done"
