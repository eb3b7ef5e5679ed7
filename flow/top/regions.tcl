# Each region holds the cells whose names start with its prefixes, and
# keeps all other cells out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach region_entry $regions {
  lassign $region_entry name box prefixes
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells in $box"
}
