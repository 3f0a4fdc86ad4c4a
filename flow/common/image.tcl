# Layout picture

set level $::env(FLOW_LEVEL)
set physical_only 1
source flow/$level/setup.tcl
read_def $::env(FLOW_DEF)

# Show cells and macros as outlines, without layers or wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true

# Name the area: without it, the picture is drawn at full detail and is
# too large to write.
set die [[ord::get_db_block] getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $edge}]
save_image -area $area -width 1600 [file normalize $::env(FLOW_IMAGE)]
if {![file exists $::env(FLOW_IMAGE)]} {
    error "image: $::env(FLOW_IMAGE) was not written"
}
puts "image: wrote $::env(FLOW_IMAGE)"
exit
