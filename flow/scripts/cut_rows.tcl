# Rows stop a halo short of every macro, and slivers narrower than a halo go
# too, so the corridors beside the queues stay free for routing
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $halo_x

# Rows in the margin north of the partitions
# The partitions' scan pins face north, under the top's scan ports. Without rows between them the ports' buffers
# and the first repeaters sat in the strip, so each scan net ran down a channel and back, 2.3 mm, which the
# partition's own port buffer could not drive (run top-16: 4.0 ns of slew at slow).
if { [info exists ::env(NORTH_ROWS_GAP)] } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set first [lindex [$block getRows] 0]
  set site [$first getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set partition_top 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set partition_top [expr { max($partition_top, [[$inst getBBox] yMax]) }]
    }
  }
  # Rows keep the core's row grid and its alternating orientation
  set base_y [lindex [$first getOrigin] 1]
  foreach row [$block getRows] {
    set base_y [expr { min($base_y, [lindex [$row getOrigin] 1]) }]
  }
  set bottom_orient [expr { [$first getOrient] }]
  set base_index [expr { ([lindex [$first getOrigin] 1] - $base_y) / $row_height }]
  set start [expr { $partition_top + int($::env(NORTH_ROWS_GAP) * $dbu) }]
  set index [expr { int(ceil(double($start - $base_y) / $row_height)) }]
  set sites [expr { ([$core xMax] - [$core xMin]) / $site_width }]
  set added 0
  while { $base_y + ($index + 1) * $row_height <= [$core yMax] } {
    set orient [expr { (($index - $base_index) % 2 == 0) ? $bottom_orient : ($bottom_orient == "R0" ? "MX" : "R0") }]
    odb::dbRow_create $block north_row_$index $site [$core xMin] [expr { $base_y + $index * $row_height }] $orient \
      HORIZONTAL $sites $site_width
    incr index
    incr added
  }
  utl::info FLW 905 "Added $added rows north of the partitions."
}
