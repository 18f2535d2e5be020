source [file dirname [info script]]/../flow/views.tcl

read_views
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# An optional script damages this session's copy, to see the shift test fail
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# PORT NETS
# write_verilog names a port's connection after the net, not the port. A port whose net
# carries another name is therefore lost in the netlist, so each one is listed here for the
# trace that follows.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
    puts "scan_netlist: port [$bterm getName] is on net [$net getName]"
  }
}

write_verilog $::env(SCAN_NETLIST)
