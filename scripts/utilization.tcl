# Core utilization and the outline it gives

source scripts/layout.tcl

set block [read_layout utilization $::env(UTILIZATION_LAYOUT)]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Measure the core, keep-out included
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up utilization "the layout has no core rows"
}

# Add up standard cells and SRAMs, leaving out fill and decap cells
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $macros == 0} {
  give_up utilization "$cells standard cells and $macros SRAMs found"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells of %.0f um2, %d SRAMs of %.0f um2" $cells $cell_area $macros $macro_area]
puts [format "utilization: core %.1f by %.1f um, %.0f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]

# Size a square outline at the target, with the pad ring's margin on each side
set core_side [expr {ceil(sqrt(($cell_area + $macro_area) / ($target / 100.0)))}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "utilization: at %.0f%% the core side is %.0f um and the die side %.0f um" $target $core_side $die_side]
puts [format "FIGURE core_side_um %.0f" $core_side]
puts [format "FIGURE die_side_um %.0f" $die_side]
puts [format "FIGURE die_area_um2 %.0f" [expr {$die_side * $die_side}]]

# Judge
puts [format "FIGURE utilization_pct %.2f" $utilization]
if {abs($utilization - $target) > $tolerance} {
  puts [format "utilization: FAIL %.2f%% lies outside %.1f +/- %.1f%%" $utilization $target $tolerance]
  exit 1
}
puts [format "utilization: pass %.2f%% within %.1f +/- %.1f%%" $utilization $target $tolerance]
