source flow/settings.tcl

set out [open $::env(VIEW_PINS) w]

read_lef $tech_lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(VIEW_CELL)]
if {$master eq "NULL"} {
  error "view_pins: $::env(VIEW_LEF) has no macro $::env(VIEW_CELL)"
}
puts $out "size lef [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]"
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts $out "pin lef [$mterm getName] [$mterm getSigType] [join [lsort -unique $layers] ,]"
}

foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach port [get_lib_pins $name/$::env(VIEW_CELL)/*] {
    if {[$port is_bus]} continue
    puts $out "pin $name [get_name $port] [get_property $port direction]"
  }
}
close $out
