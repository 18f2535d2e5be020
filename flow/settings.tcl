proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# PATHS
set flow_dir [setting FLOW_DIR build/flow]
set design_json [setting DESIGN_JSON design.json]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set threads [setting THREADS 4]
file mkdir $flow_dir/reports

# KIT VIEWS
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
}
set corner_libs [dict create]
dict set corner_libs slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
dict set corner_libs fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
# The kit's own SRAM Liberty, since the platform's copy gives the outputs a 6.4e-14 pF limit.
foreach master $sram_masters {
  dict lappend corner_libs slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set rc_script $platform_dir/setRC.tcl

# SYNTHESIS
set top abf
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set synth_units {abf_input_stage abf_snapshot_buffer abf_core abf_factor_store abf_boundary_unit
  abf_internal_unit abf_combiner abf_sequencer abf_tracker abf_ring abf_config_sync}
set synth_wrappers {abf_sync abf_reset_sync abf_clock_gate abf_sram_256x64 abf_sram_256x48}
# Copies that the RTL makes for fanout stay apart, or flat optimization merges them again
set synth_replicas {abf_array_register abf_array_saturate}
set abc_script [setting ABC_SCRIPT flow/abc_delay.script]   ;# balances before mapping; "builtin" for Yosys's own
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# FLOORPLAN
# The L is sized from the frozen netlist. Its standard cells with scan flops (A = 1,363,055 um2)
# and macros (M = 771,633 um2) fill 52% of the L core, and the channelizer's notch takes a
# quarter of the bounding box, half its width by half its height. With the notch s by s, the
# core margins taken off every edge of the L give
#   (2s - 15.36)(2s - 15.12) - s^2 = (A + M) / 0.52 = 4,105,169 um2, so s = 1,179.95 um,
# rounded to 2,458 sites (1,179.84 um) by 312 rows (1,179.36 um). scripts/synth_report.py
# prints s after every synthesis. The east arm is then 1,179.84 um wide, 179.52 um over its
# floor of bus lane, 256x64 macro and margins (1,000.32 um).
set site CoreSite
set site_width 0.48
set row_height 3.78
set notch_width [setting NOTCH_WIDTH 1179.84]
set notch_height [setting NOTCH_HEIGHT 1179.36]
set east_width [setting EAST_WIDTH 1179.84]
set north_height [setting NORTH_HEIGHT 1179.36]
set notch_share_target 25.0           ;# percent of the bounding box
set notch_share_band 1.0
set core_margin_x 7.68                ;# die edge to core edge, 16 sites
set core_margin_y 7.56                ;# die edge to core edge, 2 rows
set lane_width 200.16                 ;# snapshot bus lane beside half A
set pin_channel [setting PIN_CHANNEL 140.0]   ;# two pin edges facing each other
set open_channel 80.0                 ;# one pin edge facing logic
set macro_halo 2.0                    ;# rows cut around each macro
set well_clearance 2.5                ;# NW.b1 1.8 um plus both wells' overhang past their edges
# Soft blockage over the whole length of each closed channel, so that global placement leaves
# the channels to the macros' pin buffers and registers. With a 100 um blockage at the mouth
# alone, the boundary unit's registers filled the B channel on the quarter-notch outline and
# global routing overflowed there (2,290).
set mouth_depth [setting MOUTH_DEPTH 784.48]
set corner_depth [setting CORNER_DEPTH 60.0]  ;# soft blockage where the bus lane turns over A2
set utilization_target 52.0
set utilization_band 0.5           ;# on the floorplanned database
set utilization_ceiling 65.0          ;# placed and routed, for a clean detailed route

# PINS
set pin_layer_vertical_edge Metal3
set pin_layer_horizontal_edge Metal2
set pin_depth 1.0
set pin_corner_keepout 20.0

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# PLACEMENT
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density [setting PLACE_DENSITY 0.60]
set place_routability [setting PLACE_ROUTABILITY 0]   ;# 1 doubles the stage's time
set place_timing [setting PLACE_TIMING 1]
set repair_dont_use {sg13g2_buf_1}   ;# the weakest buffer strings slow fanout trees
set pin_buffer_cell sg13g2_buf_4         ;# in front of every SRAM signal pin
set pin_buffer_gap 4.0                ;# um from the pin edge to the buffer
set repair_setup_margin [setting REPAIR_SETUP_MARGIN 0.1]
set place_threads [setting PLACE_THREADS $threads]
set scan_chains 9
set sync_first_stages {*.meta}      ;# first stage of abf_sync and abf_reset_sync
set term_registers {*.storage*.term_*}   ;# stored-term flops of both units, reported apart

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8                ;# the kit's fanout limit
set cts_cluster_diameter 60
# um of trunk per buffer. At 100 um run full-6's tree had a register mean of 3.25 ns at the
# slow corner and lost 5% of it to the derates on branches that part at the clock port; a
# buf_16 drives 250 um, which took the mean to 2.87 ns and the tree's WNS from -0.557 to
# -0.138 ns (trial tree-5).
set cts_buffer_distance 250
set trim_tolerance 0.1                ;# ns a trimmed branch may lead the register mean
set clock_wire_layer Metal4            ;# for the tree stage's wire estimate
set sram_clock_lead 0.9               ;# ns ahead of the register mean, slow corner
set sram_clock_buffer sg13g2_buf_8
set receiver_gap 9.0                  ;# um from the pin edge, clear of the row next to the SRAM
set cts_setup_repair [setting CTS_SETUP_REPAIR 1]   ;# 0 leaves setup to the placement
set setup_repair_tns [setting SETUP_REPAIR_TNS 20]
set hold_margin 0.1
set repair_threads [setting REPAIR_THREADS 8]

# ROUTING
set route_threads [setting ROUTE_THREADS 8]
# Global routing and its repairs on 6 threads: at 8 the incremental route after setup repair
# ended congested in run full-3, at 6 the same database routed with no overflow (trials
# route-1 and route-2). The router's result depends on the thread count, so it is pinned.
set grt_threads [setting GRT_THREADS 6]
set layer_adjustments [setting GRT_ADJUSTMENTS {Metal2 0.55 Metal3 0.4 Metal4 0.15 Metal5 0.15}]
set congestion_iterations [setting GRT_ITERATIONS 30]
set allow_congestion [setting GRT_ALLOW_CONGESTION 0]
set route_repair [setting GRT_REPAIR 1]         ;# design and timing repair on global routes
set route_slew_margin 10              ;# percent, the SRAM inputs' 0.6 ns limit binds
# percent; run full-2 passed this repair at 10% (270 fF on global-route wires) and extracted
# 345.9 fF on the worst capture net, so the estimate ran at least 28% low there; 25% aims
# such nets at 225 fF, under 300 fF with the same error
set route_cap_margin 25
set route_setup_margin 0.05
set route_end_iteration [setting ROUTE_END_ITER 0]        ;# 0 for the router's own limit
set route_allow_violations [setting ROUTE_ALLOW_VIOLATIONS 0]
set antenna_diode sg13g2_antennanp
set antenna_margin 30                 ;# percent below the kit's ratio
set antenna_rounds 5

# ECO ON THE ROUTED DATABASE
# ns. Run full-5's first round claimed +0.058 ns at 0.05 ns and read -0.163 ns once routed,
# so the rounds aim at the 0.15 ns that the term loop keeps for the late change.
set eco_setup_margin 0.15
set eco_hold_margin 0.05

# FINISHING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules
