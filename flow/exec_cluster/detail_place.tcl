source $::env(PROJECT_DIR)/flow/scripts/rules.tcl

# The lane regions guide global placement only. Detailed placement of their groups crashed (a segmentation fault in
# the padding check of group placement), so they are removed before it and the cells are legalized where global
# placement left them.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  if {![string match *_lane_* [$region getName]]} continue
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
puts "regions: $removed lane regions removed before detailed placement"
