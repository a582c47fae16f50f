# Hold buffers as a share of cell area

source scripts/layout.tcl

set pattern $::env(HOLD_PATTERN)
set limit_pct $::env(HOLD_LIMIT_PCT)
set block [read_layout hold $::env(HOLD_LAYOUT)]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Add up standard cells without fill and decap, and the hold buffers by the hold repair's name
set cell_area 0.0
set hold_area 0.0
set holds 0
set delay_area 0.0
set delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  }
  if {[string match sg13g2_dlygate* [$master getName]]} {
    set delay_area [expr {$delay_area + $area}]
    incr delays
  }
}
if {$cell_area <= 0} {
  give_up hold "no standard cells"
}
if {$holds == 0} {
  give_up hold "no cell named $pattern, so the layout has had no hold repair"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold: %d hold buffers of %.0f um2 in %.0f um2 of cells" $holds $hold_area $cell_area]
puts [format "hold: %d delay cells of %.0f um2 (%.2f%%), whatever their origin" $delays $delay_area [expr {100.0 * $delay_area / $cell_area}]]
puts [format "FIGURE hold_buffer_area_pct %.3f" $share]

# Judge
if {$share >= $limit_pct} {
  puts [format "hold: FAIL %.2f%% of the cell area, not under %.1f%%" $share $limit_pct]
  exit 1
}
puts [format "hold: pass %.2f%% of the cell area, under %.1f%%" $share $limit_pct]
