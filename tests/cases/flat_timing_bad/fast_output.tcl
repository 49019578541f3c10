# The register and output buffer behind the partition's ts_tuser pin made ten
# times faster at the fast corner: the path still meets hold through the top,
# but the partition's side of the pin's hold budget goes negative
set cells [get_fanin -to [get_pins u_core/ts_tuser] -flat -only_cells -levels 2]
set cells [lmap cell $cells { expr {[string match u_core/* [get_full_name $cell]] ? $cell : [continue]} }]
if {[llength $cells] < 2} {
  error "no register and buffer found behind u_core/ts_tuser"
}
set_timing_derate -early -cell_delay 0.1 $cells
puts "fast_output: early cell delay derated to 0.1 on [join [lmap cell $cells { get_full_name $cell }] {, }]"
