# Antenna repair on a routed database, shared by the routing and ECO stages.
#
# Each round of repair_antennas puts a diode on a net that breaks a ratio and routes the
# changed nets again. In run full-8 one net kept its violation through all five rounds of
# the routing stage: the scan enable branch into input_stage.pin_gate.gate/SCE, whose gate
# read 211.9 against 200 on Metal2. Every round added a diode a few rows below the gate, and
# the router joined each one to the gate's Metal2 through a Metal3 jumper, so that no diode
# protected the gate while its Metal2 was the top layer. A gate pin still over its ratio after
# the rounds gets a diode legalized in its own row beside it, with every other cell held in
# place, and its net is routed again from scratch.

# {net inst/pin} of every gate pin that the report marks VIOLATED. Any line of a form that
# this does not know stops the stage, since a skipped line could hide a violation.
proc violated_gate_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    set text [string trim $line]
    if {$text eq ""} {
      continue
    } elseif {[regexp {^Net:\s+(\S+)$} $text -> net]} {
      set pin ""
    } elseif {[regexp {^Pin:\s+(\S+)\s+\(\S+\)$} $text -> pin]} {
    } elseif {[regexp {^Layer:\s+\S+$} $text]} {
    } elseif {[regexp {^(Partial|Cumulative) (side )?area ratio:\s+[0-9.eE+-]+$} $text]} {
    } elseif {[regexp {^Required ratio:\s+[0-9.eE+-]+ \([^)]*\)( \(VIOLATED\))?$} $text -> violated]} {
      if {$violated ne ""} {
        if {$net eq "" || $pin eq ""} {
          close $stream
          error "antennas: VIOLATED before any net and pin in $report"
        }
        if {[lsearch -exact $pins [list $net $pin]] < 0} {
          lappend pins [list $net $pin]
        }
      }
    } else {
      close $stream
      error "antennas: unparsed line in $report: $line"
    }
  }
  close $stream
  return $pins
}

# Puts a diode beside the cell of each violated gate pin, legalizes it alone and routes the
# pins' nets again. Returns the number of diodes added. The block is looked up here, since
# the routing stage has no global of that name: run full-9's routing stage stopped there
# ("can't read block") after its five antenna rounds.
set protected_gates 0
proc protect_gates {report route_options} {
  global antenna_diode layer_adjustments protected_gates
  set block [ord::get_db_block]
  set pins [violated_gate_pins $report]
  if {![llength $pins]} {
    return 0
  }
  set master [[ord::get_db] findMaster $antenna_diode]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set diodes {}
  set nets [dict create]
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antennas: $net_name or $pin_name from the report is not in the database"
    }
    set diode [odb::dbInst_create $block $master "ANTENNA_GATE_$protected_gates"]
    lassign [$inst getLocation] x y
    $diode setLocation [expr {$x - [$master getWidth]}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set nets [$net getName] $net
    puts "antennas: diode ANTENNA_GATE_$protected_gates beside $pin_name on $net_name"
    incr protected_gates
  }
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_options
  return [llength $diodes]
}
