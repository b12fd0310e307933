# Heat maps of the routed frc layout, drawn by OpenROAD from the final DEF
# Run by make pictures through the flow's run target, which sets the LEF and routing layer variables.

# Design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FRC_DEF)
set images $::env(FRC_IMAGES)
set width [expr {[info exists ::env(FRC_IMAGE_WIDTH)] ? $::env(FRC_IMAGE_WIDTH) : 600}]

proc frc_base_view {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}

# Density of the placed cells
proc frc_density_picture {images width} {
  frc_base_view
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement ShowLegend 1
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width $width [file join $images frc_density.png]
  gui::set_display_controls "Heat Maps/Placement Density" visible false
}
gui::show "frc_density_picture $images $width" false

# Congestion of a fresh global route on the final placement
# The global router skips nets that already have wires, so the routed wires are dropped first. This
# session never writes the design back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FRC_ROOT)/flow/fastroute.tcl
source $::env(FRC_ROOT)/flow/global_route_layers.tcl

# OpenROAD's router needs about 35 s a round to clear overflow here, so it stops after five.
global_route -allow_congestion -congestion_iterations 5

proc frc_congestion_picture {images width} {
  frc_base_view
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing ShowLegend 1
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width $width [file join $images frc_congestion.png]
}
gui::show "frc_congestion_picture $images $width" false
