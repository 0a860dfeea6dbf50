# ----------------------------------------------------------------------
# a1_changes_bad.tcl
# Damaged A1 layout that a1_changes must reject
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# One flop more
odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] a1_extra_flop

# One standard cell in 25 moved by a site, 4% of the instances
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  incr index
  if {$index % 25} {
    continue
  }
  lassign [$inst getOrigin] x y
  $inst setOrigin [expr {$x + $site_width}] $y
}
