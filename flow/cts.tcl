source [file dirname [info script]]/views.tcl

read_views
read_db $flow_dir/place.odb
set sdc [setting SDC_FILE constraints/abf_func.sdc]
read_constraints $sdc
set_layer_rules
set_thread_count $repair_threads
set_dont_use $synth_dont_use

# The platform's clock wire figure is that of the lower layers, but global routing takes the
# long clock wires up to Metal4 and Metal5. Estimated with it, the SRAM clock leads came out
# 0.1 to 0.4 ns larger once routed.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $flow_dir/reports
set started [clock seconds]
proc elapsed {step} {
  puts [format "cts: %s after %.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# SCAN ENABLE
# Both modes hold scan_en constant, so design repair has never seen its fanout. Its case
# analysis is lifted for one repair pass, which buffers it like any other net.
# The weakest buffer is barred here as in every later repair: in run full-8 a buf_1 that this
# pass left on a 250 um scan_en branch gave the one gate that five antenna rounds could not
# clear (design review S22).
unset_case_analysis [get_ports scan_en]
set_dont_use $repair_dont_use
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
elapsed "scan enable"

# SRAM CLOCK PINS
# The tree builder would balance the SRAMs with the registers, so their clock pins come off
# before the tree and go back on an earlier branch of their own domain once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend srams $inst [$pin getNet]
    $pin disconnect
  }
}

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
elapsed "clock trees"

# TIMING HELPERS
proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Midway between the early and late arrival of a rising clock at the pin, in ns.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] $corner]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# MACRO CROSSINGS
# Placement estimates draw a clock wire straight through an SRAM, but the router has to take
# a wire into the channel between two stacked SRAMs round the stack and in at the open end.
# In the first full pass a leaf into the east arm's channel came out at 0.45 pF and 644 ps.
# Every clock net with sinks across a macro from its driver is rebuilt through the channel
# mouth, so that the trimming, the SRAM taps and timing repair see the wires to be routed.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc blocked {x1 y1 x2 y2} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

# Both L-shaped routes between the two points run through a macro
proc crosses_macro {x1 y1 x2 y2} {
  expr {([blocked $x1 $y1 $x2 $y1] || [blocked $x2 $y1 $x2 $y2])
    && ([blocked $x1 $y1 $x1 $y2] || [blocked $x1 $y2 $x2 $y2])}
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Channels between two macros of the same width, one above the other, each with a mouth just
# outside every end that does not meet the core edge
set core_left [[$block getCoreArea] xMin]
set core_right [[$block getCoreArea] xMax]
set mouth_offset [expr {round(20.0 * $dbu)}]   ;# repeater just outside a channel's open end
set channels {}
foreach lower $macro_boxes {
  lassign $lower left bottom right top
  set ceiling ""
  foreach upper $macro_boxes {
    lassign $upper upper_left upper_bottom upper_right
    if {$upper_left == $left && $upper_right == $right && $upper_bottom > $top
        && ($ceiling eq "" || $upper_bottom < $ceiling)} {
      set ceiling $upper_bottom
    }
  }
  if {$ceiling eq ""} {
    continue
  }
  set middle [expr {($top + $ceiling) / 2}]
  set mouths {}
  if {$left > $core_left} {
    lappend mouths [list [expr {$left - $mouth_offset}] $middle]
  }
  if {$right < $core_right} {
    lappend mouths [list [expr {$right + $mouth_offset}] $middle]
  }
  lappend channels [list $left $top $right $ceiling $mouths]
}

proc channel_at {x y} {
  foreach channel $::channels {
    lassign $channel left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $channel
    }
  }
  return ""
}

# The mouth that a wire between the two points has to pass, nearest the point outside
proc mouth_between {x1 y1 x2 y2} {
  set channel [channel_at $x2 $y2]
  set outside [list $x1 $y1]
  if {$channel eq "" || $channel eq [channel_at $x1 $y1]} {
    set channel [channel_at $x1 $y1]
    set outside [list $x2 $y2]
  }
  set best ""
  foreach mouth [lindex $channel 4] {
    set distance [expr {abs([lindex $mouth 0] - [lindex $outside 0]) + abs([lindex $mouth 1] - [lindex $outside 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $mouth
      set best_distance $distance
    }
  }
  return $best
}

# Lengths of the wires between two points, two of them when the route has to pass a mouth
proc route_legs {x1 y1 x2 y2} {
  set mouth ""
  if {[crosses_macro $x1 $y1 $x2 $y2]} {
    set mouth [mouth_between $x1 $y1 $x2 $y2]
  }
  if {$mouth eq ""} {
    return [list [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  }
  lassign $mouth x y
  return [list [expr {abs($x1 - $x) + abs($y1 - $y)}] [expr {abs($x - $x2) + abs($y - $y2)}]]
}

# SRAM clock pins are left out, since their receivers sit beside the pin by construction.
proc crossing_sinks {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  lassign [place_of $driver] x y
  set found {}
  foreach iterm [loads_of $net] {
    if {![[[$iterm getInst] getMaster] isBlock] && [crosses_macro $x $y {*}[place_of $iterm]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc clock_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
}

# Points every relay_run or less along an L-shaped route that stays clear of the macros,
# ending at the far point
proc relay_points {x1 y1 x2 y2} {
  set corner [list $x2 $y1]
  if {[blocked $x1 $y1 $x2 $y1] || [blocked $x2 $y1 $x2 $y2]} {
    set corner [list $x1 $y2]
  }
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set count [expr {int(ceil($length / double($::relay_run)))}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    lassign $corner x y
    set first [expr {abs($x - $x1) + abs($y - $y1)}]
    if {$along <= $first} {
      set fraction [expr {$first ? $along / double($first) : 0}]
      lappend points [list [expr {round($x1 + ($x - $x1) * $fraction)}] [expr {round($y1 + ($y - $y1) * $fraction)}]]
    } else {
      set fraction [expr {($along - $first) / double($length - $first)}]
      lappend points [list [expr {round($x + ($x2 - $x) * $fraction)}] [expr {round($y + ($y2 - $y) * $fraction)}]]
    }
  }
  return $points
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [place_of $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# A chain of repeaters from the driver through the mouth to the loads, the last one at
# their centre
proc relay {net loads mouth} {
  global block mouth_master repeaters
  lassign [place_of [driver_of $net]] x y
  set target [centroid $loads]
  set points [concat [relay_points $x $y {*}$mouth] [relay_points {*}$mouth {*}$target]]
  foreach point $points {
    set repeater [odb::dbInst_create $block $mouth_master "clock_relay_$repeaters"]
    $repeater setLocation {*}$point
    $repeater setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clock_relay_wire_$repeaters"]
    $branch setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $branch
    set net $branch
    incr repeaters
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# WIDE CLOCK NETS
# The kit's cells are characterized up to a fanout of 8 (cts_cluster_size). With buffers every
# 250 um the tree builder hung all 32 cluster buffers of ring_clk and of the input stage's two
# gated domains, and 16 of the correlator's operand clock, straight on their root buffer (run
# full-7's sign-off: fanout 32 against 8). The loads of every clock net over the limit are
# halved along the wider side of their spread until each part fits, in parts of about equal
# size and no more of them than the limit needs, and each part gets a buffer at its centre.
# A driver left over the limit by its new buffers is split again in the next round. This
# runs before the macro crossings, so that the new wires are routed round the macros like any
# other, and again before the SRAM taps and before timing repair, for any net that a later
# step has widened.
proc split_groups {iterms} {
  set limit $::cts_cluster_size
  set count [llength $iterms]
  if {$count <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [place_of $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [place_of $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lmap iterm $iterms x $xs y $ys {list $iterm $x $y}]
  set sorted [lmap entry [lsort -integer -index $axis $placed] {lindex $entry 0}]
  set parts [expr {($count + $limit - 1) / $limit}]
  set first [expr {round($count * double($parts / 2) / $parts)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]]] [split_groups [lrange $sorted $first end]]]
}

set split_buffers 0
proc split_wide_clock_nets {step} {
  global block split_buffers
  set master [[ord::get_db] findMaster $::cts_root_buffer]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach net [clock_nets] {
      set loads [loads_of $net]
      if {[llength $loads] <= $::cts_cluster_size} {
        continue
      }
      set groups [split_groups $loads]
      foreach group $groups {
        set buffer [odb::dbInst_create $block $master "clock_split_$split_buffers"]
        $buffer setLocation {*}[centroid $group]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "clock_split_wire_$split_buffers"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $branch
        }
        incr split_buffers
        incr added
      }
      puts "cts: $step: [llength $loads] loads of [$net getName] split over [llength $groups] buffers"
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  global_connect
  return $added
}

proc wide_clock_nets {} {
  return [lmap net [clock_nets] {expr {[llength [loads_of $net]] > $::cts_cluster_size ? [$net getName] : [continue]}}]
}

elapsed "[split_wide_clock_nets {after the tree}] buffers split wide clock nets"

# A tree buffer whose loads all lie across the macro moves to their centre, which carries
# the crossing up to the net above for the next round. Otherwise a chain of repeaters takes
# the loads across through the mouth, one every relay_run, since a millimetre of clock wire
# from one buffer gave 0.35 ns of slew in the slow corner.
set mouth_master [[ord::get_db] findMaster $cts_root_buffer]
set relay_run [expr {round(450.0 * $dbu)}]   ;# um of clock wire between repeaters
set moved 0
set repeaters 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  foreach net [clock_nets] {
    set crossing [crossing_sinks $net]
    if {![llength $crossing]} {
      continue
    }
    set driver [driver_of $net]
    lassign [place_of $driver] x y
    set groups [dict create]
    foreach iterm $crossing {
      set mouth [mouth_between $x $y {*}[place_of $iterm]]
      if {$mouth ne ""} {
        dict lappend groups $mouth $iterm
      }
    }
    set inst [$driver getInst]
    set movable [expr {[[$inst getMaster] getName] in $cts_buffers && [$inst getPlacementStatus] eq "PLACED"
      && [dict size $groups] == 1 && [llength $crossing] == [llength [loads_of $net]]}]
    dict for {mouth sinks} $groups {
      if {$movable} {
        $inst setLocation {*}[centroid $sinks]
        incr moved
      } else {
        relay $net $sinks $mouth
      }
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
global_connect
detailed_placement
elapsed "$moved clock buffers moved and $repeaters repeaters placed through channel mouths"

# LATE BRANCHES
# The tree builder's latency balancing pads some gated branches well past the rest, the
# tracker's by up to 0.5 ns. Its delay buffers are taken out of such a branch, top first,
# as long as no register below arrives more than the tolerance ahead of the mean.
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set below NULL
      if {[string match sg13g2_buf_* $master]} {
        set below [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        set below [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[string map {\\ {}} [$inst getName]]/CLK"
      }
      if {$below ne "NULL"} {
        lappend queue $below
      }
    }
  }
  return $found
}

set trimmed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      set input [arrival [sta_pin [$inst findITerm A]] slow]
      lappend delays [list $inst $input [expr {[arrival [sta_pin [$inst findITerm X]] slow] - $input}]]
    }
  }
  set removed 0
  foreach entry [lsort -real -index 1 $delays] {
    lassign $entry inst input delay
    set above [[$inst findITerm A] getNet]
    set below [[$inst findITerm X] getNet]
    set sinks [registers_below $below]
    set timed [lmap sink $sinks {expr {[dict exists $arrivals $sink] ? [dict get $arrivals $sink] : [continue]}}]
    if {![llength $sinks] || [llength $timed] < [llength $sinks]
        || [llength [loads_of $above]] + [llength [loads_of $below]] - 1 > $cts_cluster_size} {
      continue
    }
    if {[tcl::mathfunc::min {*}$timed] - $delay < $mean - $trim_tolerance} {
      continue
    }
    foreach iterm [loads_of $below] {
      $iterm disconnect
      $iterm connect $above
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $below
    foreach sink $sinks {
      dict set arrivals $sink [expr {[dict get $arrivals $sink] - $delay}]
    }
    incr removed
  }
  incr trimmed $removed
  if {!$removed} {
    break
  }
}
elapsed "$trimmed delay buffers taken out of late branches"

# LONG LEAVES
# In run full-5 a leaf of half A's capture clock ran about 520 um from its buffer to a capture
# flop and read 158 ps of slew there at the typical corner, against 150 ps. Clock pins of
# registers and gates more than leaf_reach of routed length from the driver of their clock net
# get a repeater of their own at their centre. This comes ahead of the term loop's settling,
# since repeaters placed after it moved both sides of the loop off their targets (trial
# tree-2); placed first, the loop kept +0.396 ns at the tree against +0.259 ns (trial tree-4
# on run full-6's placement). It also comes ahead of the SRAM clock taps, which are set from
# the register mean, so that no clock buffer is added after the taps.
set leaf_reach [expr {round(300.0 * $dbu)}]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_repeaters 0
foreach net [clock_nets] {
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  lassign [place_of $driver] x y
  set far {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[tcl::mathop::+ {*}[route_legs $x $y {*}[place_of $iterm]]] > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set repeater [odb::dbInst_create $block $leaf_master "clock_leaf_repeater_$leaf_repeaters"]
  $repeater setLocation {*}[centroid $far]
  $repeater setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "clock_leaf_wire_$leaf_repeaters"]
  $branch setSigType CLOCK
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "cts: [llength $far] clock pins of [$net getName] moved to clock_leaf_repeater_$leaf_repeaters"
  incr leaf_repeaters
}
split_wide_clock_nets {after the long leaves}
global_connect
detailed_placement
elapsed "$leaf_repeaters repeaters on long leaves"

# SRAM CLOCK TAPS
# Every net of one clock domain below root, through buffers and not through clock gates,
# with the arrival at its driver and the driver's place. The SRAMs' own clock wires are no
# taps: in run full-8 three term launch buffers hung on two SRAM pin nets, whose receivers
# sit beside the pins so that nothing else loads them.
proc tree_taps {root} {
  set taps {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    if {$driver ne ""} {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net [arrival [sta_pin $driver] slow] $x $y]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match sram_clock_* [$inst getName]]} {
        set below [[$inst findITerm X] getNet]
        if {$below ne "NULL"} {
          lappend queue $below
        }
      }
    }
  }
  return $taps
}

# Delay from a tap to the SRAM pin before it is measured: two buffers and the unbuffered
# wire between them, whose delay grows with the square of its length. A driver at a channel
# mouth splits that wire in two.
proc tap_delay {tap x y} {
  set delay 0.3
  foreach leg [route_legs [lindex $tap 2] [lindex $tap 3] $x $y] {
    set delay [expr {$delay + 1.4e-7 * ($leg / double($::dbu)) ** 2}]
  }
  return $delay
}

# The tap that brings the SRAM pin nearest the target: a tap already tried for this SRAM is
# judged by the arrival measured on it (measured maps {sram net} to it), any other by its
# estimate corrected by bias; with tried_only set, only the taps tried count.
proc best_tap {taps x y wanted {sram ""} {measured {}} {bias 0} {tried_only 0}} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    set key [list $sram [$net getName]]
    if {[dict exists $measured $key]} {
      set error [expr {[dict get $measured $key] - $wanted}]
    } elseif {$tried_only} {
      continue
    } else {
      set error [expr {$time + [tap_delay $tap $x $y] + $bias - $wanted}]
    }
    if {[llength [$net getITerms]] > $::cts_cluster_size} {
      continue
    }
    set distance [expr {[tcl::mathop::+ {*}[route_legs $tap_x $tap_y $x $y]] / double($::dbu)}]
    set cost [expr {abs($error) + 1e-5 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc hang {entry tap} {
  lassign $entry inst root driver receiver
  set input [$driver findITerm A]
  $input disconnect
  $input connect [lindex $tap 0]
  set place [lrange $tap 2 3]
  lassign [$receiver getLocation] x y
  if {[crosses_macro {*}$place $x $y]} {
    set mouth [mouth_between {*}$place $x $y]
    if {$mouth ne ""} {
      set place $mouth
    }
  }
  $driver setLocation {*}$place
  return [list $inst $root $driver $receiver $tap]
}

# Each SRAM gets a driver beside its tap and a receiver beside its clock pin, so that the
# long wire between them never reaches the pin itself. A receiver in a channel has its
# driver at the channel mouth instead, with the wire from the tap running up to it.
# The target comes from a fresh estimate: detailed placement since the last one has left the
# moved cells' nets without parasitics, and in run full-7 the mean so read was 2.46 ns against
# 2.70 ns once estimated again, which left the snapshot SRAMs 1.28 to 1.37 ns ahead at the end.
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
set driver_master [[ord::get_db] findMaster $cts_root_buffer]
set receiver_master [[ord::get_db] findMaster $sram_clock_buffer]
set domains [dict create]
set taps {}
set index 0
foreach {inst root} $srams {
  if {![dict exists $domains [$root getName]]} {
    dict set domains [$root getName] [tree_taps $root]
  }
  set pin [$inst findITerm A_CLK]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gap [expr {round($receiver_gap * $dbu)}]
  set y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $gap : [$box yMax] + $gap}]
  set driver [odb::dbInst_create $block $driver_master "sram_clock_driver_$index"]
  set receiver [odb::dbInst_create $block $receiver_master "sram_clock_receiver_$index"]
  $receiver setLocation $x $y
  foreach buffer [list $driver $receiver] {
    $buffer setPlacementStatus PLACED
  }
  set long_net [odb::dbNet_create $block "sram_clock_wire_$index"]
  set pin_net [odb::dbNet_create $block "sram_clock_$index"]
  foreach net [list $long_net $pin_net] {
    $net setSigType CLOCK
  }
  [$driver findITerm X] connect $long_net
  [$receiver findITerm A] connect $long_net
  [$receiver findITerm X] connect $pin_net
  $pin connect $pin_net
  set tap [best_tap [dict get $domains [$root getName]] $x $y $target]
  lappend taps [hang [list $inst $root $driver $receiver] $tap]
  incr index
}
global_connect

# Each round measures every SRAM pin and moves its driver to the tap whose arrival best
# makes up the error, since the wire delay is only estimated at first. A tap once tried is
# judged by what was measured on it: in run full-8 the rounds ended after the eighth with three
# drivers still swapping between two taps on either side of the target (half A 0.17 ns early
# on one, 0.12 ns late on the other), and the round limit left them on whichever came last.
# The last round moves a driver only to the best tap measured for it. The taps are read
# afresh on each call, since the tree changes between the calls.
proc settle_sram_taps {label rounds} {
  set domains [dict create]
  set measured [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival clk slow] - $::sram_clock_lead}]
    set last [expr {$round == $rounds - 1}]
    set moved 0
    set worst 0
    set updated {}
    foreach entry $::taps {
      lassign $entry inst root driver receiver tap
      if {![dict exists $domains [$root getName]]} {
        dict set domains [$root getName] [tree_taps $root]
      }
      set tap_net [[$driver findITerm A] getNet]
      foreach candidate [dict get $domains [$root getName]] {
        if {[lindex $candidate 0] eq $tap_net} {
          set tap $candidate
        }
      }
      set time [arrival [sta_pin [$inst findITerm A_CLK]] slow]
      dict set measured [list [$inst getName] [$tap_net getName]] $time
      lassign [$receiver getLocation] x y
      set bias [expr {$time - [lindex $tap 1] - [tap_delay $tap $x $y]}]
      set error [expr {$time - $target}]
      if {abs($error) > abs($worst)} {
        set worst $error
      }
      if {abs($error) > 0.05} {
        set fresh [best_tap [dict get $domains [$root getName]] $x $y $target \
          [$inst getName] $measured $bias $last]
        if {$fresh ne "" && [lindex $fresh 0] ne $tap_net} {
          set entry [hang $entry $fresh]
          incr moved
        }
      }
      lappend updated $entry
    }
    set ::taps $updated
    puts [format "cts: %s round %d moved %d SRAM clock drivers, worst error %+.3f ns" \
      $label $round $moved $worst]
    if {!$moved} {
      break
    }
  }
}
settle_sram_taps "SRAM taps" 8

# The tap buffers are legalized and then kept in place, so that later legalization cannot
# stretch the wires that set the SRAM offset; only the second settling below frees the drivers.
detailed_placement
foreach entry $taps {
  foreach buffer [lrange $entry 2 3] {
    $buffer setPlacementStatus FIRM
  }
}
elapsed "SRAM clock taps"

# EARLY TAPS
# A buffer's input is moved to another tap of its domain, which sets the arrival at the
# registers below it. The taps are measured once, before any buffer is moved.
proc domain_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Wire delay from a tap's driver to a point, as in tap_delay but without the buffers.
proc wire_delay {tap x y} {
  set delay 0
  foreach leg [route_legs [lindex $tap 2] [lindex $tap 3] $x $y] {
    set delay [expr {$delay + 1.4e-7 * ($leg / double($::dbu)) ** 2}]
  }
  return $delay
}

# The tap whose arrival and wire bring a buffer's input nearest the wanted time, among taps
# with room for one more load, other than the buffer's own output net
proc input_tap {taps buffer wanted excluded} {
  lassign [$buffer getLocation] x y
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net time tap_x tap_y
    if {[dict exists $excluded [$net getName]] || [llength [loads_of $net]] >= $::cts_cluster_size} {
      continue
    }
    set distance [expr {[tcl::mathop::+ {*}[route_legs $tap_x $tap_y $x $y]] / double($::dbu)}]
    set cost [expr {abs($time + [wire_delay $tap $x $y] - $wanted) + 1e-5 * $distance}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc latest_arrival {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {arrival [sta_pin $pin] slow}]]
}

proc earliest_arrival {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins {arrival [sta_pin $pin] slow}]]
}

# Clock input and output of a tree buffer or of a clock gate
proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm X]
}

# A tap must not be driven by a buffer that is itself being moved, or two could end up
# driving each other.
# Moves each buffer or clock gate until the latest (or, with measure earliest_arrival, the
# earliest) of its registers arrives within 0.05 ns of its target. An entry is
# {buffer clock_pins target tap}; the wire delay to the buffer is only estimated at first,
# so each round corrects by what it measured.
proc settle_taps {entries label {measure latest_arrival}} {
  set taps_of [dict create]
  set excluded [dict create]
  foreach entry $entries {
    dict set excluded [[[clock_output [lindex $entry 0]] getNet] getName] 1
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach entry $entries {
      lassign $entry buffer pins target tap
      set input [clock_input $buffer]
      set error [expr {[$measure $pins] - $target}]
      if {$tap eq "" || abs($error) > 0.05} {
        set root [domain_root [$input getNet]]
        if {![dict exists $taps_of [$root getName]]} {
          dict set taps_of [$root getName] [tree_taps $root]
        }
        lassign [$buffer getLocation] x y
        set reached [arrival [sta_pin $input] slow]
        set bias [expr {$tap eq "" ? 0 : $reached - [lindex $tap 1] - [wire_delay $tap $x $y]}]
        set fresh [input_tap [dict get $taps_of [$root getName]] $buffer [expr {$reached - $error - $bias}] $excluded]
        if {$fresh ne "" && [lindex $fresh 0] ne [$input getNet]} {
          $input disconnect
          $input connect [lindex $fresh 0]
          set tap $fresh
          incr moved
        }
      }
      lappend updated [list $buffer $pins $target $tap]
    }
    set entries $updated
    puts "cts: $label round $round moved $moved buffers"
    if {!$moved} {
      break
    }
  }
  return $entries
}

# TERM LOOP LAUNCH
# The operand-control copies and the held values launch the internal unit's one-cycle term
# loop into the gated term flops. The tree joins them only at the core gate. In run full-2
# the copies arrived 0.34 ns after the term flops, which with the derates on the separate
# branches left the loop at -0.19 ns in sign-off; from run full-3 on each copy got a buffer of
# its own, hung where its flops arrive term_launch_lead ahead of the register mean. In run
# full-5 the held values, left on the common tree, launched at 3.369 ns against a term
# capture at 2.951 ns and set the worst sign-off path (-0.163 ns, held_imag[6] into
# storage[30].term_imag[19]), with the copies at -0.133 ns at a lead of 0.42 ns. The held values
# now join the launch side in groups of eight (the kit's fanout limit), and the lead is 0.6 ns.
# The inputs of both have slack to spare: 2.72 ns into the copies and 3.27 ns into the held
# values (the early read of the term flops) in run full-5's sign-off, so the lead costs them
# nothing; the hold margin on the paths out of them comes from the repair below.
set term_launch_lead 0.6
set launch_master [[ord::get_db] findMaster sg13g2_buf_8]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - $term_launch_lead}]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *control_copy*control_register* $name]} {
    dict lappend groups [regsub {\.control_register.*$} $name ""] [$inst findITerm CLK]
  } elseif {[regexp {^(.*\.internal_[0-9]+)\.held_(real|imag)\\?\[([0-9]+)\\?\]$} $name -> unit part bit]} {
    dict lappend groups "$unit.held_$part.[expr {$bit / $cts_cluster_size}]" [$inst findITerm CLK]
  }
}
set launch {}
set index 0
dict for {copy pins} $groups {
  set buffer [odb::dbInst_create $block $launch_master "term_launch_buffer_$index"]
  $buffer setLocation {*}[centroid $pins]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "term_launch_clock_$index"]
  $net setSigType CLOCK
  set above [[lindex $pins 0] getNet]
  [$buffer findITerm A] connect $above
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  lappend launch [list $buffer $pins $target ""]
  incr index
}
global_connect
set launch [settle_taps $launch "term launch"]
elapsed "[llength $launch] term launch buffers"

# TERM LOOP CAPTURE
# In run full-5 the gated term flops took their clock 0.2 ns ahead of the register mean, and
# every path of the loop ended on them: from the held values, the control copies, the last
# values (+0.075 ns in sign-off) and the factor store load (+0.092 ns). The paths out of the
# term flops go to the held values through the early read, with 3.52 ns to spare, and along
# the scan chains. Each term clock gate of an internal unit is hung on the tap of its domain
# where its earliest flop arrives term_capture_lag after the register mean. A later gate clock
# leaves its enable more time; the gate's hold and the loop's hold come from the repair below.
set term_capture_lag 0.25
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] + $term_capture_lag}]
proc flops_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [loads_of $current] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}
set capture {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      && [string match *.internal_*.storage*.gate.gate [$inst getName]]} {
    lappend capture [list $inst [flops_below [[$inst findITerm GCLK] getNet]] $target ""]
  }
}
set capture [settle_taps $capture "term capture" earliest_arrival]
elapsed "[llength $capture] term clock gates moved to later taps"

# PORT REGISTERS
# Sign-off holds the registers on port paths within 0.5 ns of the register mean. The
# capture registers of half A sit in the east arm, whose leaves came 0.68 ns late at the tree
# in run full-3. A leaf whose port registers arrive more than port_tolerance late has its
# buffer moved to an earlier tap. The last flop of each scan chain drives its scan_out port
# in the functional mode too, so chain ends count; scan_en and scan_mode, which the mode
# holds, and the asynchronous resets do not.
set port_tolerance 0.3
set held_ports {scan_en scan_mode rst_n ring_rst_n}
proc port_names {ports} {
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    set held 0
    foreach pattern $::held_ports {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {!$held} {
      lappend names $name
    }
  }
  return $names
}
set port_registers [dict create]
foreach cell [concat \
    [get_fanout -from [get_ports [port_names [all_inputs -no_clocks]]] -endpoints_only -only_cells -flat] \
    [get_fanin -to [get_ports [port_names [all_outputs]]] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set clock_iterms [dict create]
foreach net [clock_nets] {
  foreach iterm [loads_of $net] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set clock_iterms "[string map {\\ {}} [[$iterm getInst] getName]]/CLK" $iterm
    }
  }
}
# The leaves of port registers that arrive more than tolerance after the register mean, with
# a target 0.1 ns earlier than that
proc late_port_leaves {tolerance} {
  global port_registers clock_iterms block
  estimate_parasitics -placement
  set late_leaves [dict create]
  set limits [dict create]
  foreach domain {clk ring_clk} {
    set limit [expr {[mean_clock_arrival $domain slow] + $tolerance}]
    dict for {pin corners} [dict get [::clock_arrival::latencies] $domain] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_registers $cell] || [sta::time_sta_ui [dict get $corners slow]] <= $limit} {
        continue
      }
      if {![dict exists $clock_iterms [get_full_name $pin]]} {
        continue
      }
      set iterm [dict get $clock_iterms [get_full_name $pin]]
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        dict lappend late_leaves [[$driver getInst] getName] $iterm
        dict set limits [[$driver getInst] getName] $limit
      }
    }
  }
  set leaves {}
  dict for {name pins} $late_leaves {
    lappend leaves [list [$block findInst $name] $pins [expr {[dict get $limits $name] - 0.1}] ""]
  }
  return $leaves
}
set leaves [late_port_leaves $port_tolerance]
set leaves [settle_taps $leaves "port leaves"]

# A tree buffer left with no load goes, and the one above it if that empties too.
set emptied 0
for {set changed 1} {$changed} {} {
  set changed 0
  foreach net [clock_nets] {
    set driver [driver_of $net]
    if {![llength [loads_of $net]] && $driver ne ""
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr emptied
      set changed 1
    }
  }
}
puts "cts: $emptied clock buffers left without load removed"
elapsed "[llength $leaves] leaves of late port registers moved to earlier taps"

# SRAM TAPS AGAIN
# The term capture gates, moved to later taps, raise the register mean after the SRAM taps
# were set: in run full-8 the snapshot SRAMs ended the stage 1.00 to 1.09 ns ahead, and the
# worst sign-off path was an address into half B (-0.113 ns). With the tree now complete, the
# taps are settled again against the final mean, and their drivers legalized and fixed anew.
foreach entry $taps {
  [lindex $entry 2] setPlacementStatus PLACED
}
settle_sram_taps "SRAM taps again" 6
detailed_placement
foreach entry $taps {
  [lindex $entry 2] setPlacementStatus FIRM
}
elapsed "SRAM taps settled again"

# PORT REGISTERS AGAIN
# An SRAM driver moved onto a tap slows the leaves that tap already drives: in runs full-14
# and f15 no port leaf was late before the SRAM taps were settled again, and after it the
# stage ended with a port register 0.412 ns after the mean, which routing took to 0.522 ns
# in full-14's sign-off (snapshot_buffer.capture_b[129], against 0.5 ns). The port leaves are
# settled once more on the finished tree, to a tolerance that leaves routing 0.15 ns.
set port_tolerance_final 0.25
set leaves [settle_taps [late_port_leaves $port_tolerance_final] "port leaves again"]
elapsed "[llength $leaves] leaves of late port registers moved to earlier taps on the finished tree"

proc report_srams {stream} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $stream [format "clk_mean_arrival_%s_ns %.3f" $corner $mean]
    foreach entry $::taps {
      set inst [lindex $entry 0]
      set time [arrival [sta_pin [$inst findITerm A_CLK]] $corner]
      puts $stream [format "sram_lead_%s_ns %.3f %s" $corner [expr {$mean - $time}] [$inst getName]]
    }
  }
}
report_srams stdout

if {[split_wide_clock_nets {before timing repair}]} {
  detailed_placement
}

# TIMING REPAIR
# The SDC is read again now that the tree exists, so that the port delays count from the
# registers' mean arrival.
read_constraints $sdc
estimate_parasitics -placement
if {$cts_setup_repair} {
  set_dont_use $repair_dont_use
  repair_timing -setup -repair_tns $setup_repair_tns
  remove_rebuffer_chains cts
  estimate_parasitics -placement
  elapsed "setup repair"
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
elapsed "hold repair"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set stream [open $reports/cts_summary.txt w]
report_srams $stream
foreach corner {slow fast} {
  puts $stream [format "ring_clk_mean_arrival_%s_ns %.3f" $corner [mean_clock_arrival ring_clk $corner]]
}
foreach corner {slow fast} {
  puts $stream [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
  puts $stream [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
  puts $stream [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
  puts $stream [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
}
set term_ends {}
foreach cell [get_cells $term_registers] {
  lappend term_ends {*}[get_pins -quiet [get_full_name $cell]/D]
}
puts $stream [format "term_setup_wns_slow_ns %.3f" [tcl::mathfunc::min {*}[lmap pin $term_ends {get_property $pin slack_max}]]]
puts $stream [format "term_hold_wns_ns %.3f" [tcl::mathfunc::min {*}[lmap pin $term_ends {get_property $pin slack_min}]]]
foreach entry $launch {
  set pins [lindex $entry 1]
  puts $stream [format "term_launch_lead_slow_ns %.3f %s" [expr {[mean_clock_arrival clk slow] - [latest_arrival $pins]}] [[lindex $entry 0] getName]]
}
foreach entry $capture {
  set pins [lindex $entry 1]
  puts $stream [format "term_capture_lag_slow_ns %.3f %s" [expr {[earliest_arrival $pins] - [mean_clock_arrival clk slow]}] [[lindex $entry 0] getName]]
}
puts $stream "clock_leaf_repeaters $leaf_repeaters"
foreach domain {clk ring_clk} {
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $domain $corner]
    set offsets {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $domain] {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend offsets [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
      }
    }
    puts $stream [format "port_register_offset_%s_%s_ns %.3f %.3f" $domain $corner \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
set crossings [lmap net [clock_nets] {expr {[llength [crossing_sinks $net]] ? [$net getName] : [continue]}}]
puts $stream "clock_nets_across_macros [llength $crossings]"
set wide [wide_clock_nets]
puts $stream "clock_split_buffers $split_buffers"
puts $stream "clock_nets_over_fanout [llength $wide]"
close $stream
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_worst.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast > $reports/cts_hold.rpt
puts [read [open $reports/cts_summary.txt]]

# A clock net left across a macro would only show its detour after routing, so it stops the stage.
if {[llength $crossings]} {
  write_db $flow_dir/cts_failed.odb
  error "cts: clock nets across a macro: [join $crossings { }]"
}
# So would a clock net over the kit's fanout limit, which sign-off fails.
if {[llength $wide]} {
  write_db $flow_dir/cts_failed.odb
  error "cts: clock nets over a fanout of $cts_cluster_size: [join $wide { }]"
}
write_db $flow_dir/cts.odb
elapsed "done"
