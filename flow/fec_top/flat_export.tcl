# A level's netlist and its parasitics at each corner, for the flat timing run

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $srams {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}

read_db $::env(FLAT_ODB)
source $platform/setRC.tcl

set prefix $::env(FLAT_PREFIX)
file mkdir [file dirname $prefix]
write_verilog $prefix.v

# One file a corner, named PREFIX_CORNER.spef: sign-off's extraction of a
# routed level when FLAT_SPEF_FROM names its folder, else the placement
# estimate.
foreach corner {slow fast} {
  file delete ${prefix}_$corner.spef
}
if {[info exists ::env(FLAT_SPEF_FROM)] && $::env(FLAT_SPEF_FROM) ne ""} {
  foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    file link -symbolic ${prefix}_$corner.spef [file normalize $::env(FLAT_SPEF_FROM)/$file.spef]
  }
} else {
  estimate_parasitics -placement -spef_file $prefix.spef
}
foreach corner {slow fast} {
  if {![file exists ${prefix}_$corner.spef]} {
    error "no parasitics for $corner at ${prefix}_$corner.spef"
  }
}
puts "flat export: $prefix.v, ${prefix}_slow.spef, ${prefix}_fast.spef"
