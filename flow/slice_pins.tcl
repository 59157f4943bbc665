# SOUTH EDGE PINS
# Every port faces the spine, between the two memory columns and their hold-buffer strips.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memory_width [[[ord::get_db] findMaster fakeram_256x64] getWidth]
set keep [expr {$memory_width + round(($::env(SLICE_HOLD_STRIP) + 1.0) * $dbu)}]
set west [expr {double([$core xMin] + $keep) / $dbu}]
set east [expr {double([$core xMax] - $keep) / $dbu}]

set names [lmap bterm [$block getBTerms] {$bterm getName}]
set_io_pin_constraint -pin_names $names -region bottom:$west-$east
