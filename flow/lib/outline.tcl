# Outline of both levels, from the areas of the first full pass
#
# Run as a script it prints one key, for make:  tclsh outline.tcl core_area fec_core
# Sourced by openroad it leaves the same numbers in the dict ::outline.

namespace eval outline {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]

    # targets
    variable utilization 0.53
    variable aspect 2.0
    variable strip_fraction 0.1
    variable partition_gap 10.0

    # kit grid
    variable site_width 0.48
    variable row_height 3.78

    # Margins between die and core, whole sites across and whole rows up:
    # the floorplan moves a core edge that is off the row grid, and the 10 um
    # gap under the partition is measured from the strip's last row. The
    # partition keeps about 10 um for its pins and the ends of its straps; the
    # top keeps the same so that its TopMetal1 pitch lines up with the
    # partition's.
    variable top_margin 10.08
    variable top_margin_y 11.34
    variable partition_margin 10.08
    variable partition_margin_y 11.34

    # Every flop becomes a scan flop (sg13g2_dfrbpq_1 48.99 um2 to
    # sg13g2_sdfrbpq_1 63.50 um2)
    variable scan_flop_delta 14.52

    # Standard cells of both levels after the first full pass (fill, decap and
    # taps aside), which fixed the outline. The 15% of growth from the scan
    # netlist that the first synthesis assumed came out at 31%.
    variable routed_cell_area 1090835.0

    # TopMetal1 supply pairs of the partition, VSS then VDD, the offset from
    # its core edge to the first strap's centre; the top finds them from the
    # partition's pins
    variable strap_width 6.0
    variable strap_pitch 90.0
    variable strap_offset 20.0
    variable strap_spacing 39.0

    # SRAM area before the partition is synthesized: two deinterleaver macros
    # per channel (NUM_CHANNELS in fec_pkg) and three two-port macros
    proc sram_area {} {
        variable root
        set file [open $root/rtl/fec_pkg.sv]
        regexp {NUM_CHANNELS\s*=\s*(\d+)} [read $file] -> channels
        close $file
        set lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
        set count [dict create \
            RM_IHPSG13_1P_512x64_c2_bm_bist $channels \
            RM_IHPSG13_1P_512x32_c2_bm_bist $channels \
            RM_IHPSG13_2P_512x32_c2_bm_bist 3]
        set total 0.0
        dict for {macro number} $count {
            set file [open $lef_dir/$macro.lef]
            set text [read $file]
            close $file
            regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
            set total [expr {$total + $number * $width * $height}]
        }
        return $total
    }

    # build/flow/LEVEL/cells.json, written by count_cells.tcl after synthesis
    proc read_counts {level} {
        variable root
        set path $root/build/flow/$level/cells.json
        if {![file exists $path]} { return {} }
        package require json
        set file [open $path]
        set counts [json::json2dict [read $file]]
        close $file
        return $counts
    }

    proc snap {value grid} {
        return [round [expr {ceil($value / $grid - 1e-9) * $grid}]]
    }

    proc round {value} {
        return [expr {round($value * 1000) / 1000.0}]
    }

    proc derive {} {
        variable utilization
        variable aspect
        variable strip_fraction
        variable partition_gap
        variable site_width
        variable row_height
        variable top_margin
        variable top_margin_y
        variable partition_margin
        variable partition_margin_y
        variable scan_flop_delta
        variable routed_cell_area
        variable strap_width
        variable strap_pitch
        variable strap_offset
        variable strap_spacing

        set core [read_counts fec_core]
        set source "first full pass"
        set cell_area $routed_cell_area
        set macro_area [expr {[llength $core] ? [dict get $core macro_area_um2] : [sram_area]}]

        # top core, 2:1, long side west to east
        set core_area [expr {($cell_area + $macro_area) / $utilization}]
        set width [snap [expr {sqrt($core_area * $aspect)}] [expr {2 * $site_width}]]
        set height [snap [expr {$width / $aspect}] $row_height]

        # strip: whole rows, at most a tenth of the core height
        set strip_rows [expr {int(floor($height * $strip_fraction / $row_height))}]
        set strip_height [round [expr {$strip_rows * $row_height}]]

        # partition: full core width, from 10 um above the strip to the top of the core
        set partition_x $top_margin
        set partition_y [round [expr {$top_margin_y + $strip_height + $partition_gap}]]
        set partition_width $width
        set partition_height [round [expr {$height - $strip_height - $partition_gap}]]

        set top_die_width [round [expr {$width + 2 * $top_margin}]]
        set top_die_height [round [expr {$height + 2 * $top_margin_y}]]
        set top_core_urx [round [expr {$top_margin + $width}]]
        set top_core_ury [round [expr {$top_margin_y + $height}]]

        # Loop cluster: sym_in, tcm_engine x12 and dec_out at 52% of their
        # counted area. The placed cluster holds about 11% more than the count
        # (ties, port buffers, sizing), which gives about 58% at placement, and
        # timing repair and the tree add more, which must stay under 65%.
        set loop_area 400000.0
        if {[llength $core] && [dict exists $core loop_area_um2]} {
            set loop_area [expr {([dict get $core loop_area_um2] + [dict get $core loop_flops] * $scan_flop_delta)}]
        }
        set loop_region [expr {$loop_area / 0.52}]

        set m $partition_margin
        set my $partition_margin_y
        return [dict create \
            source $source \
            cell_area_um2 [format %.0f $cell_area] \
            macro_area_um2 [format %.0f $macro_area] \
            core_width $width \
            core_height $height \
            strip_rows $strip_rows \
            strip_height $strip_height \
            partition_x $partition_x \
            partition_y $partition_y \
            partition_width $partition_width \
            partition_height $partition_height \
            loop_region_um2 [format %.0f $loop_region] \
            strap_width $strap_width \
            strap_pitch $strap_pitch \
            strap_spacing $strap_spacing \
            fec_core.strap_offset $strap_offset \
            fec_top.die_area [list 0 0 $top_die_width $top_die_height] \
            fec_top.core_area [list $top_margin $top_margin_y $top_core_urx $top_core_ury] \
            fec_core.die_area [list 0 0 $partition_width $partition_height] \
            fec_core.core_area [list $m $my [round [expr {$partition_width - $m}]] [round [expr {$partition_height - $my}]]] \
        ]
    }
}

set ::outline [outline::derive]

if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    lassign $argv key level
    if {$level ne ""} { set key $level.$key }
    if {$key eq "all"} {
        dict for {name value} $::outline { puts [format "%-22s %s" $name $value] }
    } else {
        puts [dict get $::outline $key]
    }
}
