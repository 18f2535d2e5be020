source [file dirname [info script]]/views.tcl

if {![info exists ::env(ECO_ROUND)]} {
  # ROUNDS
  # Each round is an openroad session of its own on the previous round's database, since a
  # session that has extracted the database cannot route it again (DRT-1010). Rounds go on
  # until setup, hold and capacitance are met on the extracted wires, and every net's extraction
# reaches all its pins, or the limit is reached.
  # This script is the driver, and with ECO_ROUND set it runs one round. A round after the
  # first that fails leaves the previous round's database as the result, and the summary
  # says so with roundN_failed.
  set eco_rounds 2
  set reports $flow_dir/reports
  set round_script [file normalize [info script]]
  set summary [open $reports/eco_summary.txt w]
  set result 0
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {[catch {exec env ECO_ROUND=$round openroad -no_init -exit $round_script >@ stdout 2>@ stderr} message]} {
      if {$round == 1} {
        error "eco: round 1 failed: $message"
      }
      puts stderr "eco: round $round failed, round $result stands: $message"
      puts $summary "round${round}_failed 1"
      break
    }
    set result $round
    set figures [dict create]
    set stream [open $reports/eco_round${round}_summary.txt]
    foreach line [split [string trim [read $stream]] \n] {
      if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "eco: unparsed summary line in round $round: $line"
      }
      dict set figures {*}$line
      puts $summary "round${round}_$line"
    }
    close $stream
    set met [expr {[dict get $figures after_setup_wns_slow_ns] >= $eco_setup_margin
                   && [dict get $figures after_hold_wns_slow_ns] >= 0
                   && [dict get $figures after_hold_wns_fast_ns] >= 0
                   && [dict get $figures after_capacitance_violations] == 0
                   && [dict get $figures after_parasitic_islands] == 0}]
    if {$met} {
      break
    }
  }
  set round $result
  puts $summary "rounds $round"
  close $summary
  file copy -force $flow_dir/eco_round$round.odb $flow_dir/eco.odb
  puts [read [open $reports/eco_summary.txt]]
  exit
}

read_views
# The routed database and not its DEF: read from DEF, the design has no route guides, so the
# incremental route lays every net again (889,726 violations after the first pass on run
# full-4). From the database an incremental route with no change ends with none.
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "route" : "eco_round[expr {$round - 1}]"}]
read_db $flow_dir/$input.odb
set ::clock_tree_built 1
read_constraints [setting SDC_FILE constraints/abf_func.sdc]
set_layer_rules
set_thread_count $route_threads
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set reports $flow_dir/reports
set started [clock seconds]
proc elapsed {step} {
  puts [format "eco: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# PARASITICS
# The repair works on the parasitics that sign-off reads: the kit's OpenRCX rules, with the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. On run full-4 the
# platform's rules at nominal read setup +0.152 ns where sign-off read -0.132 ns; these read
# -0.132 ns. Each extraction runs in a session of its own, because it rewrites the routed
# wires in its own order, and the router then reads bends at SRAM and port pins as diagonal
# segments and stops (DRT-1010 on 54 nets of full-4 after an extraction in the same session).
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_rc_factors {slow 1.12 fast 0.88}
set flow_scripts [file normalize [file dirname [info script]]]
proc extract {database tag} {
  dict for {corner factor} $::corner_rc_factors {
    set spef $::flow_dir/${tag}_$corner.spef
    set script $::flow_dir/${tag}_$corner.tcl
    set stream [open $script w]
    puts $stream [join [list \
      "source $::flow_scripts/views.tcl" \
      read_views \
      "read_db $database" \
      "define_process_corner -ext_model_index 0 X" \
      "extract_parasitics -ext_model_file $::kit_rcx_rules" \
      "adjust_rc -cc_factor $factor -gndc_factor $factor" \
      "write_spef $spef"] \n]
    close $stream
    exec openroad -no_init -exit $script >@ stdout 2>@ stderr
  }
  read_extracted $tag
}
proc read_extracted {tag} {
  foreach corner [dict keys $::corner_rc_factors] {
    read_spef -corner $corner $::flow_dir/${tag}_$corner.spef
  }
}

# The previous round extracted its result already
if {$round == 1} {
  extract $flow_dir/$input.odb ${input}_rc
} else {
  read_extracted ${input}_rc
}
# PARASITIC ISLANDS
# OpenRCX orders a routed net's segments into a tree from its pins, and on some junctions it
# leaves a branch out: in run f15 net _008100_ came from detailed routing with a Metal2 branch
# to _067498_/A that met the rest at a point with three Metal2 segments and two vias, and the
# extraction gave that branch and its pin a network of their own. Sign-off then found the pin
# unannotated (run full-14, the same net). Such nets are routed again in the round, and the
# round's result is extracted and counted once more.
proc parasitic_islands {} {
  set ::island_loads {}
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set section ""
  set count -1
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
    } elseif {[regexp {^Found \d+ } $line]} {
      set section other
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      set object [expr {[string first / $pin] >= 0 ? [get_pins $pin] : [get_ports $pin]}]
      lappend nets [get_full_name [get_nets -of_objects $object]]
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> pin]} {
      lappend ::island_loads $pin
    }
  }
  if {$count < 0} {
    error "eco: report_parasitic_annotation gave no count of partially unannotated drivers"
  }
  if {[llength $nets] != $count} {
    error "eco: report_parasitic_annotation counts $count partially unannotated drivers and lists [llength $nets]"
  }
  return [lsort -unique $nets]
}
set islands [parasitic_islands]
if {[llength $islands]} {
  puts "eco: [llength $islands] nets with a branch that the extraction leaves unconnected: [join $islands {, }]"
}

proc slacks {stream tag} {
  foreach corner {slow fast} {
    puts $stream [format "%s_setup_wns_%s_ns %.3f" $tag $corner [worst_slack -max -corner $corner]]
    puts $stream [format "%s_setup_tns_%s_ns %.3f" $tag $corner [total_negative_slack -max -corner $corner]]
    puts $stream [format "%s_hold_wns_%s_ns %.3f" $tag $corner [worst_slack -min -corner $corner]]
  }
}
set summary $reports/eco_round${round}_summary.txt
set stream [open $summary w]
slacks $stream before
elapsed "extraction"

# CAPACITANCE
# Design repair runs without estimated parasitics here (EST-0027), so it buffers by wire-load
# guesses and left a capture flop driving 870 um of wire at 318.6 fF in trial eco-4. Each
# driver still over its limit on the extracted wires is resized to the next drive of its family.
proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^max capacitance} $line] || [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "eco: unparsed line in the capacitance report: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc repair_capacitance {} {
  foreach pin [capacitance_violators] {
    set cell [get_cells -of_objects [get_pins $pin]]
    set master [get_property $cell ref_name]
    set larger {}
    if {[regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      foreach size {2 4 8 16} {
        if {$size > $drive && [llength [get_lib_cells -quiet */${family}_$size]]} {
          set larger ${family}_$size
          break
        }
      }
    }
    if {$larger eq ""} {
      puts "eco: $pin over its capacitance limit and $master has no larger drive"
      continue
    }
    replace_cell $cell $larger
    puts "eco: [get_full_name $cell] from $master to $larger for the load on $pin"
  }
}

# REPAIR
# Each cell's master and place are noted first, so that only new, resized or moved cells are
# legalized and only their nets are routed again.
set before [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    dict set nets_of [$inst getName] $names
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# With extracted parasitics alone the resizer has no estimate for a net that it changes
# (EST-0027) and takes it as bare pins: trial eco-5 claimed +0.102 ns after the repair and
# read -0.076 ns once routed. An estimate of every net comes first and the extraction is read
# over it, so each unchanged net stays extracted and each changed net is estimated. The
# estimate is the placement's: the routed database's guides need not reach every pin (a
# resized cell's moved pin, a pin that the router reached outside its guides), and on such
# nets the resizer stopped with RSZ-0074 in run full-5's second round and crashed in run
# full-6's first (GRT-0304 on in_subband[3], then signal 11). On full-5's first-round
# database this repair ran and claimed -0.163 to +0.066 ns.
estimate_parasitics -placement
read_extracted ${input}_rc
repair_design
repair_capacitance
# A later round repairs setup by sizing and pin swaps alone. Its other moves build trees from
# the routed nets' guides and stopped with RSZ-0074 where an earlier round's changed net had a
# guide that reached one of its two pins (run full-8's second round, at
# snapshot_buffer.scan_subband[1]/Q, with -0.113 ns left, also with -skip_buffering, whose
# sequence still unbuffers and clones; run full-5's the same). The second round of run full-7
# needed only resizes to go from -0.120 to +0.150 ns, and full-8's so limited reached +0.155 ns
# by its estimate with 5 resizes and 5 pin swaps.
# No round removes a buffer. Removing one merges the global routes of the nets on its two sides,
# and a route taken from the routed database need not end on each pin's position: run full-13's
# first round stopped so at its first move (GRT-0703, at -0.376 ns), after design repair had
# added 6 buffers. Full-12's first round closed with resizes, pin swaps and 8 new buffers and no
# removal.
# The late stage's database has such changed nets from its first round (trial late-7's first
# round stopped with RSZ-0074 on a net of the rounding correction), so its rounds size and
# swap pins alone (ECO_SIZING_ONLY=1, set by flow/late.mk).
set setup_options [expr {$round > 1 || [setting ECO_SIZING_ONLY 0] ? {-sequence sizeup,swap} : {-skip_buffer_removal}}]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$setup_options
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]
elapsed "timing repair"

set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}

# Nets of a removed buffer are routed again as well, since the net that survives it still
# carries the wires to the buffer's old pins.
# The incremental global route has already taken the wires off some nets that the repair
# changed, so every such net is counted, wired or not.
proc reroute {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::touched [$net getName] 1
}
set touched [dict create]
# Routed again as it was, such a net came back with the same branch (trial eco-f15, on
# _008100_). The load that the extraction leaves out trades its input with the other input of
# its gate where the two are interchangeable, so that the router reaches another pin; both nets
# are routed again. An island whose loads have no such partner is routed again as it stands.
foreach pin $island_loads {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for the island load $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  set partner ""
  if {[regexp {^sg13g2_(nand|nor|and|or|xor|xnor)2_[0-9]+$} [$master getName]]} {
    set partner [dict get {A B B A} $name]
  } elseif {[regexp {^sg13g2_(a21oi|a21o|o21ai)_[0-9]+$} [$master getName]] && $name in {A1 A2}} {
    set partner [dict get {A1 A2 A2 A1} $name]
  }
  if {$partner eq ""} {
    continue
  }
  set other [[$iterm getInst] findITerm $partner]
  set net [$iterm getNet]
  set other_net [$other getNet]
  $iterm disconnect
  $other disconnect
  $iterm connect $other_net
  $other connect $net
  reroute $other_net
  puts "eco: $pin swapped with its gate's $partner, which the extraction had left out of [$net getName]"
}
foreach name $islands {
  reroute [$block findNet $name]
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    reroute [$iterm getNet]
  }
}
set removed 0
dict for {name names} $nets_of {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net_name $names {
      reroute [$block findNet $net_name]
    }
  }
}
puts "eco: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set route_options [list -output_drc $reports/eco_round${round}_drc.rpt -verbose 1]
if {$route_end_iteration > 0} {
  lappend route_options -droute_end_iter $route_end_iteration
}
detailed_route {*}$route_options
elapsed "incremental route"

# ANTENNAS
# Rerouted nets can break a ratio again (one net on Metal3 in trial eco-4), so the routing
# stage's rounds of diodes and rerouting follow.
set antenna_round 0
while {[check_antennas -report_file $reports/eco_round${round}_antennas.rpt]
       && $antenna_round < $antenna_rounds} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route {*}$route_options
  incr antenna_round
  elapsed "antenna round $antenna_round"
}

# A gate pin that the rounds leave over its ratio gets a diode beside it (flow/antennas.tcl).
source [file dirname [info script]]/antennas.tcl
set gate_rounds 0
while {[check_antennas -report_file $reports/eco_round${round}_antennas.rpt] && $gate_rounds < 2} {
  if {![protect_gates $reports/eco_round${round}_antennas.rpt $route_options]} {
    error "eco: the antenna check fails but its report marks no gate pin VIOLATED"
  }
  incr gate_rounds
  elapsed "gate diode round $gate_rounds"
}

# RESULT
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
set result [expr {($violations || $antennas) && !$route_allow_violations ? "eco_failed" : "eco_round$round"}]
write_db $flow_dir/$result.odb
extract $flow_dir/$result.odb ${result}_rc
slacks $stream after
puts $stream "after_capacitance_violations [llength [capacitance_violators]]"
puts $stream "after_parasitic_islands [llength [parasitic_islands]]"
puts $stream "drc_violations $violations"
puts $stream "antenna_violations $antennas"
puts $stream "antenna_rounds $antenna_round"
puts $stream "gate_diodes $protected_gates"
close $stream
puts [read [open $summary]]

if {$result eq "eco_failed"} {
  puts stderr "eco: $violations routing and $antennas antenna violations left, see $reports/eco_round${round}_drc.rpt"
  exit 1
}
elapsed "done"
