# A level's placement with its spare groups highlighted, as a PNG
#
#   SPARES_ODB      the database
#   SPARES_PICTURE  the image (.png), SPARES_WIDTH pixels wide (default 1600)

read_db $::env(SPARES_ODB)

proc draw_spares {} {
  set width [expr {[info exists ::env(SPARES_WIDTH)] ? $::env(SPARES_WIDTH) : 1600}]
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {[ord::dbu_to_microns [$die dx]] / $width}]
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false

  # spares in the first highlight group
  select -name "spare_*" -type Inst -highlight 0
  gui::clear_selections
  save_image -resolution $resolution $::env(SPARES_PICTURE)
}

gui::show "draw_spares" false
if {![file exists $::env(SPARES_PICTURE)]} {
  error "spares_picture: no image written"
}
