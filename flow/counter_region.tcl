# Counters by the descriptor SRAM

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The counters read and write their words in the descriptor SRAM, and their
# selection runs from the group register through two 128-way muxes. Left free,
# the pending counts follow their event sources across the core and the
# selection crosses the SRAM block twice, so hold the registers beside the
# SRAM. Event wires are single bits with a whole cycle each.
set descriptor_sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_core.u_desc_arbiter.* [$inst getName]]} {
    set descriptor_sram $inst
  }
}
if {$descriptor_sram eq ""} {
  error "counters: no descriptor SRAM"
}

# Band beside the SRAM's east edge, out to its pin edge. The descriptor SRAM is
# narrower than the other macros of its column, which leaves this room free.
set box [$descriptor_sram getBBox]
set halo [expr {round($macro_halo * $dbu)}]
set width [expr {round($counter_band_width * $dbu)}]
set band [list [expr {[$box xMax] + $halo}] [$box yMin] [expr {[$box xMax] + $halo + $width}] [$box yMax]]
if {[$descriptor_sram getOrient] eq "MX"} {
  lset band 3 [expr {[$box yMax] + $halo}]
} else {
  lset band 1 [expr {[$box yMin] - $halo}]
}

# Hold the counters' registers there; their gates follow by wire length
set region [odb::dbRegion_create $block counters]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$band
set count 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_counters.* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $region addInst $inst
    incr count
  }
}
puts "counters: $count registers beside [$descriptor_sram getName], band [lmap value $band {expr {$value / double($dbu)}}] um"
