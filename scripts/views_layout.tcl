# Netlists and abstract of a routed level

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set prefix $::env(VIEWS_DIR)/[$block getName]

# Fill, tap and decap cells stay out of the netlists. Antenna diodes stay in,
# unlike the flow's own 6_final.v, because sign-off's extraction names their
# nets and the netlist must annotate completely.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] || ![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

# netlists
write_verilog -remove_cells $physical $prefix.v
write_verilog -include_pwr_gnd -remove_cells $physical $prefix.pwr.v

# The grid's pins on TopMetal1 are the supply taps that the floorplan placed
# and recorded, so the abstract carries them as they stand.
write_abstract_lef -bloat_occupied_layers $prefix.lef
puts "views: [$block getName] netlists and abstract written"
