# Guide release after global placement

set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match *_guide [$region getName]]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  puts "epd: released [$region getName]"
  odb::dbRegion_destroy $region
}
