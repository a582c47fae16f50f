# Scan flops

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Scan enable as it leaves its pad
set scan_en_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set scan_en_net [[$pad findITerm p2c] getNet]
  }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
  error "scan: no scan_en pad"
}

# Swap each flop for its scan twin, keeping name and nets. OpenROAD's
# scan_replace is not used, because it crashes on this kit once a grid exists.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master]} {
    if {[regexp {^sg13g2_(df|dl[hl])} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin here"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, enable on [$scan_en_net getName]"
