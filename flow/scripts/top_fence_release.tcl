# After global placement the steering fence goes, the merge selects are copied, then the scan
# chains are stitched

# Repair and clock buffers join no group, and with the fence still in place the legalizer would
# push every buffer on a steering net outside it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 973 "Steering fence released after global placement"

source $::env(FLOW_SCRIPTS)/select_clone.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
