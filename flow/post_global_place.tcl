# After global placement: scan chains, the output stage's fence lifted, spare cells

source $::env(FLOW_DIR)/scan_stitch.tcl

# The fence served global placement only. Repair and clock buffers join no
# group, and legalization would push them out of it.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/spares.tcl
