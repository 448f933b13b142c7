# Layout picture of a database

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] image_display.tcl]
image_display_setup

# Colour the logic cells, SRAMs and tree units
# A standard cell is smaller than one pixel at this width and the viewer
# leaves it out, so every logic cell is drawn as a highlight instead.
set cell_count 0
set sram_count 0
set unit_count 0
gui::clear_highlights -1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set centre [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$master getType] eq "CORE"} {
    gui::highlight_inst [$inst getName] 0
    incr cell_count
  } elseif {[$master getName] eq "tree_unit"} {
    gui::highlight_inst [$inst getName] 7
    add_label -position $centre -anchor center -color white -size 20 [$inst getName]
    incr unit_count
  } elseif {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 1
    if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      add_label -position $centre -anchor center -color black -size 12 $index
    }
    incr sram_count
  }
}
puts "save_image: $cell_count logic cells, $sram_count SRAMs, $unit_count tree units"

# Frame the die with room for the pin markers
set margin 12
set die [$block getDieArea]
set area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die yMin]] - $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] + $margin}] \
  [expr {[ord::dbu_to_microns [$die yMax]] + $margin}]]
set picture [file normalize $::env(IMAGE_PNG)]
save_image -area $area -width 700 $picture
puts "save_image: wrote $picture"
