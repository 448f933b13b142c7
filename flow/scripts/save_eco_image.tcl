# Layout picture of an ECO: the cells that the changed database holds and its
# start database does not, drawn over the unchanged logic around them.
# IMAGE_START_ODB is the start database, IMAGE_ODB the changed one, IMAGE_PNG
# the picture; IMAGE_MARGIN (um) widens the frame around the new cells.

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(IMAGE_START_ODB)
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
puts "save_eco_image: [dict size $start_names] instances in the start database"

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] image_display.tcl]
image_display_setup

# New cells in highlight group 4, SRAMs in 1 and tree units in 7, as in the
# picture of the whole top; unchanged logic cells keep the viewer's outline
gui::clear_highlights -1
set new_count 0
set old_count 0
set x0 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} { continue }
  set name [$inst getName]
  if {![dict exists $start_names $name]} {
    if {[$master isBlock]} { error "save_eco_image: new macro $name" }
    gui::highlight_inst $name 4
    incr new_count
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  } elseif {[$master getName] eq "tree_unit"} {
    gui::highlight_inst $name 7
  } elseif {[$master isBlock]} {
    gui::highlight_inst $name 1
  } else {
    incr old_count
  }
}
if {$new_count == 0} { error "save_eco_image: no new cell" }
puts "save_eco_image: $new_count new cells, $old_count unchanged logic cells"

set margin $::env(IMAGE_MARGIN)
set die [$block getDieArea]
set area [list \
  [expr {max([ord::dbu_to_microns $x0] - $margin, [ord::dbu_to_microns [$die xMin]])}] \
  [expr {max([ord::dbu_to_microns $y0] - $margin, [ord::dbu_to_microns [$die yMin]])}] \
  [expr {min([ord::dbu_to_microns $x1] + $margin, [ord::dbu_to_microns [$die xMax]])}] \
  [expr {min([ord::dbu_to_microns $y1] + $margin, [ord::dbu_to_microns [$die yMax]])}]]
puts "save_eco_image: new cells within [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] um, frame $area"
set picture [file normalize $::env(IMAGE_PNG)]
save_image -area $area -width 900 $picture
puts "save_eco_image: wrote $picture"
