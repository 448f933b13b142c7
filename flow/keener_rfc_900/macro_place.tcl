# Top-level macro placement, 900 MHz speed grade

# The 800 MHz grade's placement first: the tree units in the corners, the
# staging SRAMs in two columns of two in the spine, the spine's rows, the
# channel blockages and the reserved M7 bands, all where they were.
source [file join [file dirname [info script]] .. keener_rfc macro_place.tcl]

# Then the lower SRAM of each column is mirrored top to bottom (west MX, east
# R180). Each SRAM's read pins, rd_out[0] to rd_out[127], lie on the lower
# 36.6 um of its pin edge, so in the 800 MHz grade the read pins of the lower
# and the upper SRAM of a column were 85 um apart, and the read data and
# pixel marks of the four SRAMs spread over 121 um of the spine (top run 8,
# read select path). Mirrored, the lower SRAM's read pins face the gap, next
# to the upper SRAM's, and all read pins lie within 74 um. The lower SRAMs
# stay at their places, moved down by less than one M4 pitch onto the track
# grid, and the blockage over the gap grows by as much.
set lower_orients [dict create R0 MX MY R180]
foreach inst $srams spot $sram_sites {
  lassign $spot x y orient
  if {$y != $sram_base} continue
  set mirrored [dict get $lower_orients $orient]
  lassign [aligned_row $sram_master $sram_row $mirrored -1 $align_step] row offset
  $inst setPlacementStatus PLACED
  $inst setOrient $mirrored
  $inst setLocation [expr {round($x * $dbu)}] $row
  $inst setPlacementStatus FIRM
  puts [format "Mirrored %-27s %-5s at (%8.3f, %8.3f)" [$inst getName] $mirrored $x [expr {$row / double($dbu)}]]
  puts [format "  largest pin offset from its track %.3f um" [expr {$offset / double($dbu)}]]
  if {$row < $sram_row} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
      [expr {$sram_row + round($sram_height * $dbu)}]
  }
}
