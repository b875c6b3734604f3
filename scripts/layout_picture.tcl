# ============================================================================
# layout_picture.tcl
# PNG picture of a placed or routed database
# ============================================================================

# Usage: DATABASE=x.odb PICTURE=y.png openroad -no_init -exit scripts/layout_picture.tcl
# The picture is drawn by the GUI without a window, as the flow's own
# final report does. With SPARES=1 the spare cells are drawn in the first
# highlight colour and the revision ties in the second.

read_db $::env(DATABASE)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(SPARES)] && $::env(SPARES)} {
    select -type Inst -name spare_c* -highlight 0
    select -type Inst -name *u_metal_revision* -highlight 1
  }
  save_image -resolution 0.25 $::env(PICTURE)
}
gui::show $view false

if { ![file exists $::env(PICTURE)] } {
  puts "layout_picture: no picture was written"
  exit 1
}
