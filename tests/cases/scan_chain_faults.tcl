# Damages two chains of the database copy that the scan shift test writes out. The SCD of
# chain 3's 700th flop from scan_out is tied low, which the chain trace must find. Chain 5's
# 200th flop is held in reset, which leaves the trace intact and only the shift shows.

proc chain_flop {block chain position} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set count 0
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chain $chain has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] ne "Q"} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    incr count
    if {$count == $position} {
      return $inst
    }
    set net [[$inst findITerm SCD] getNet]
  }
}

proc tie_low {block pin name} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_LO] connect $net
  $pin disconnect
  $pin connect $net
}

set cut [chain_flop $block 3 700]
tie_low $block [$cut findITerm SCD] scan_fault_scd
puts "scan fault: SCD of [$cut getName] on chain 3 tied low"

set held [chain_flop $block 5 200]
tie_low $block [$held findITerm RESET_B] scan_fault_reset
puts "scan fault: [$held getName] on chain 5 held in reset"
