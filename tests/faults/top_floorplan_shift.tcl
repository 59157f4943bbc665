# FAULT: u_slice_1 moved 5 um east and mirrored. scripts/check_floorplan.py must fail its row, channel and spine checks on the result.
# Usage: GOOD_ODB=placed.odb BAD_ODB=bad.odb openroad -exit -no_init tests/faults/top_floorplan_shift.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_slice_1]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 5 * 1000}] $y
$inst setOrient MX
write_db $::env(BAD_ODB)
