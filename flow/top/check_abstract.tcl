# Reads the top's abstract back with the technology LEF and lists its size, pins and obstructions
read_lef $::env(ABSTRACT_TECH)
read_lef $::env(ABSTRACT_LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster mamey_gae]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "no macro mamey_gae in $::env(ABSTRACT_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($::dbu)}]}] \t
}

set out [open $::env(ABSTRACT_LIST) w]
puts $out [join [list size [format %.3f [expr {[$master getWidth] / double($dbu)}]] \
  [format %.3f [expr {[$master getHeight] / double($dbu)}]] [$master getType]] \t]
set shapes 0
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $out [join [list pin [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] [microns $box]] \t]
      incr shapes
    }
  }
}
set obstructions [$master getObstructions]
foreach box $obstructions {
  puts $out [join [list obs [[$box getTechLayer] getName] [microns $box]] \t]
}
close $out
puts "abstract read back: [llength [$master getMTerms]] pins in $shapes shapes, [llength $obstructions] obstructions"
