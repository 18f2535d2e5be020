source [file dirname [info script]]/views.tcl

set view [setting VIEW ""]
set database [setting VIEWS_DB $flow_dir/final.odb]
set views_dir [setting VIEWS_DIR build/views/base]
set corner [setting CORNER slow]
set mode [setting MODE func]
set_thread_count [setting VIEW_THREADS 4]

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $::view needs $path, which is missing or empty"
  }
}

proc finished {path} {
  require $path
  puts [format "handoff: wrote %s (%.1f MB)" $path [expr {[file size $path] / 1e6}]]
}

# CORNERS
# Each session loads one corner, since with several loaded a fast model takes the slow
# corner's clock to output. The typical corner is only needed here.
set view_libs [dict create slow [dict get $corner_libs slow] fast [dict get $corner_libs fast]]
dict set view_libs typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  dict lappend view_libs typical $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
# The platform has one set of extraction rules. The corners scale its capacitance as the ECO
# stage and sign-off do.
set capacitance_factors {slow 1.12 typical 1.0 fast 0.88}
if {![dict exists $view_libs $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $view_libs]"
}
if {$mode ni {func shift}} {
  error "handoff: unknown mode $mode, expected func or shift"
}

proc read_corner {corner} {
  set ::corner_libs [dict create $corner [dict get $::view_libs $corner]]
  foreach lib [dict get $::view_libs $corner] {
    require $lib
  }
  read_views
}

file mkdir $views_dir
require $database

switch $view {
  lef {
    # ABSTRACT
    # The die is the L polygon, and OpenROAD keeps its own obstructions on every layer, the
    # chip's TopMetal2 too, outside it. The session takes the bounding box as die instead,
    # which drops them, and the floorplan's notch obstructions go as well, since the
    # channelizer sits in the notch and the snapshot pins face it. Nothing is written back.
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set notches {}
    foreach obstruction [$block getObstructions] {
      set bounds [$obstruction getBBox]
      if {[$obstruction isSystemReserved]} {
        lappend notches [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
      } else {
        odb::dbObstruction_destroy $obstruction
      }
    }
    set notches [lsort -unique $notches]
    if {[llength $notches] != 1 || [lrange [lindex $notches 0] 0 1] ne {0 0}} {
      error "handoff: expected the notch at the origin outside the die polygon, found $notches"
    }
    set notch_x [expr {[lindex $notches 0 2] / double($dbu)}]
    set notch_y [expr {[lindex $notches 0 3] / double($dbu)}]
    set box [odb::Rect]
    $box init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    $block setDieArea $box
    set raw $views_dir/work/abf_bloated.lef
    file mkdir [file dirname $raw]
    write_abstract_lef -bloat_occupied_layers $raw

    # L OBSTRUCTIONS
    # write_abstract_lef covers each layer in use with one rectangle over all its shapes,
    # which spans the notch. Each becomes the two arms of the L, and an OVERLAP outline
    # gives placement tools the L.
    set arms [list \
      [format "RECT %.3f %.3f %.3f %.3f ;" $notch_x 0 $width $notch_y] \
      [format "RECT %.3f %.3f %.3f %.3f ;" 0 $notch_y $width $height]]
    set stream [open $raw]
    set lines [split [read $stream] \n]
    close $stream
    set output {}
    set section ""
    set layers {}
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      if {$words eq {OBS}} {
        set section obstructions
        lappend output $line "    LAYER OVERLAP ;"
        foreach arm $arms {
          lappend output "      $arm"
        }
        continue
      }
      if {$section eq "obstructions"} {
        switch [lindex $words 0] {
          LAYER {
            lappend layers [lindex $words 1]
            lappend output $line
            foreach arm $arms {
              lappend output "      $arm"
            }
          }
          RECT {
            lassign [lrange $words 1 4] x0 y0 x1 y1
            if {[llength $words] != 6 || $x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
              error "handoff: obstruction outside the die in the abstract: $line"
            }
          }
          END {
            set section ""
            lappend output $line
          }
          default {
            error "handoff: unexpected line in the abstract's obstructions: $line"
          }
        }
        continue
      }
      lappend output $line
    }
    if {![llength $layers]} {
      error "handoff: the abstract has no obstruction"
    }
    set stream [open $views_dir/abf.lef w]
    puts -nonewline $stream [join $output \n]
    close $stream
    puts "handoff: obstructions on [join $layers {, }] cut to the L"
    finished $views_dir/abf.lef
  }

  netlist {
    # NETLISTS
    # abf.v is the logical netlist for timing and simulation, without the fill cells.
    # abf_physical.v keeps every cell and the supply connections, for LVS at the top.
    read_db $database
    write_verilog -remove_cells $fill_cells $views_dir/abf.v
    write_verilog -include_pwr_gnd $views_dir/abf_physical.v
    finished $views_dir/abf.v
    finished $views_dir/abf_physical.v
  }

  spef {
    # PARASITICS
    # VIEW_PARASITICS=placement writes placement estimates, for trials on a database that is
    # not routed yet. Such a SPEF is no hand-off view.
    read_corner $corner
    read_db $database
    set spef $views_dir/abf_$corner.spef
    if {[setting VIEW_PARASITICS extracted] eq "placement"} {
      set_layer_rules
      estimate_parasitics -placement -spef_file $spef
    } else {
      set routed 0
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
          incr routed
        }
      }
      if {$routed == 0} {
        error "handoff: $database has no routed net to extract"
      }
      require $rcx_rules
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $rcx_rules
      set factor [dict get $capacitance_factors $corner]
      adjust_rc -cc_factor $factor -gndc_factor $factor
      write_spef $spef
    }
    finished $spef
  }

  sdc {
    # CONSTRAINTS
    # The mode's SDC is read on the slow corner's parasitics, so that its port budgets take
    # the register nearest the mean arrival as reference, and written back flat. The port
    # driving cell is left out, because write_timing_model would count it into every arc and
    # the chip puts its own drivers on the ports.
    set source constraints/abf_$mode.sdc
    require $source
    read_corner slow
    read_db $database
    require $views_dir/abf_slow.spef
    read_spef $views_dir/abf_slow.spef
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $lines] - [llength $kept] != 1} {
      error "handoff: expected one set_driving_cell line in $source"
    }
    set stripped $views_dir/work/abf_${mode}_without_driver.sdc
    file mkdir [file dirname $stripped]
    set stream [open $stripped w]
    puts $stream [join $kept \n]
    close $stream
    set ::clock_tree_built 1
    read_constraints $stripped
    write_sdc -no_timestamp $views_dir/abf_$mode.sdc
    finished $views_dir/abf_$mode.sdc
  }

  liberty {
    # TIMING MODEL
    # write_timing_model sets the SDC's port loads, port delays and derates aside, but once
    # delays have been computed with the loads in place it still sees them (0.08 ns more on
    # beam_valid, loaded with 30 fF, in a trial on the placed database). The model is
    # therefore written before any other timing command, and the parasitics are read again
    # for the report after it.
    set sdc $views_dir/abf_$mode.sdc
    set spef $views_dir/abf_$corner.spef
    require $sdc
    require $spef
    read_corner $corner
    read_db $database
    read_constraints $sdc
    read_spef $spef
    set library $views_dir/abf_${mode}_$corner.lib
    write_timing_model -library_name abf_${mode}_$corner -cell_name abf $library

    read_spef $spef
    report_clock_latency
    puts [format "handoff: %s %s setup %.3f ns, hold %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]
    finished $library
  }

  default {
    error "handoff: VIEW must be lef, netlist, spef, sdc or liberty, not \"$view\""
  }
}
