# Cell areas of a routed level: standard cells (fill aside), SRAMs and hard blocks

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set cells 0.0
set fill 0.0
set srams 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set fill [expr {$fill + $area}]
  } elseif {[string match RM_IHPSG13_* $name]} {
    set srams [expr {$srams + $area}]
  } elseif {[$master isBlock]} {
    set blocks [expr {$blocks + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set out [open $::env(AREA_OUT) w]
puts $out [format {{"odb": "%s", "cells_um2": %.1f, "srams_um2": %.1f, "blocks_um2": %.1f, "fill_um2": %.1f, "core_um2": %.1f}} \
  $::env(AREA_ODB) $cells $srams $blocks $fill $core_area]
close $out
