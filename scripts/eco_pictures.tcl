# Picture of the area that an ECO changed, drawn by OpenROAD from a final DEF, with the new cells and the
# nets that the ECO rerouted highlighted. Run by make eco-pictures through the flow's run target.

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FRC_DEF)
set area [split $::env(FRC_AREA) ,]
set image $::env(FRC_IMAGE)
set block [ord::get_db_block]

proc frc_area_picture {block area image} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  # Only the highlighted nets' wires are drawn, over the cells
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # New cells in the first highlight colour, rerouted nets in the third
  foreach pattern [split $::env(FRC_CELLS) " "] {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
      }
    }
  }
  foreach name [split $::env(FRC_NETS) " "] {
    if {$name ne "" && [$block findNet $name] ne "NULL"} {
      gui::highlight_net $name 2
    }
  }
  save_image -area $area -width 700 $image
}
gui::show "frc_area_picture $block {$area} $image" false
