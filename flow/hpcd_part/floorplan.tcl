# core sized for the utilization target, cells and macros together
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Core edges snap to 1.728 um in x and 0.54 um in y, so that sites, the M5
# and M7 pitches and rail pairs line up when the top places the partition.
# The core is slightly wider than tall, for the pins on the north edge.
set aspect 0.96
set core_width [snap [expr {sqrt($core_area / $aspect)}] 1.728]
set core_height [snap [expr {$core_area / $core_width + 0.54}] 0.54]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros
# Origins snap to 0.432 um in x (sites and M5) and 2.16 um in y (rows and M4),
# so that the macro pins lie on M4 tracks. MX would move them off, so pair X
# faces the core by MY alone.
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [snap $x 0.432] [snap $y 2.16]]
    $inst setPlacementStatus FIRM
}

set planes [macro_insts fakeram_256x64]
set banks [macro_insts fakeregfile_64x64]
if {[llength $planes] != 4 || [llength $banks] != 4} {
    error "expected four plane macros and four syndrome banks, found [llength $planes] and [llength $banks]"
}

# plane pairs by instance name: pair x or y, the lower half holding lanes 0 to 63
set pairs {}
foreach inst $planes {
    set name [string tolower [$inst getName]]
    if {![regexp {plane_([xy])_(lower|upper)} $name -> pair half]} {
        error "cannot tell the pair and half of plane macro [$inst getName]"
    }
    dict set pairs $pair $half $inst
}

set plane_width [microns [[[lindex $planes 0] getMaster] getWidth]]
set plane_height [microns [[[lindex $planes 0] getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# each pair stacked on its edge, centred in height, the low half below
set stack_height [expr {2 * $plane_height + 2 * $macro_halo}]
set stack_bottom [expr {$core_bottom + ($core_height - $stack_height) / 2}]
set pair_x_left [expr {$core_left + $macro_halo}]
set pair_y_left [expr {$core_right - $macro_halo - $plane_width}]
# The upper half goes on the first 2.16 um step clear of both halos above the
# snapped lower half, so the gap never falls below the halos.
set upper_offset [expr {ceil(($plane_height + 2 * $macro_halo) / 2.16 - 1e-6) * 2.16}]
foreach {pair left orientation} [list x $pair_x_left MY y $pair_y_left R0] {
    set lower_y [snap $stack_bottom 2.16]
    place_at [dict get $pairs $pair lower] $left $lower_y $orientation
    place_at [dict get $pairs $pair upper] $left [expr {$lower_y + $upper_offset}] $orientation
}

# syndrome banks along the south edge in bank order, pins towards the centre line
set span_left [expr {$pair_x_left + $plane_width + 2 * $macro_halo}]
set span_right [expr {$pair_y_left - 2 * $macro_halo}]
set gap [expr {($span_right - $span_left - 4 * $bank_width) / 5}]
set numbered {}
foreach inst $banks {
    if {![regexp {bank\D*(\d)} [$inst getName] -> number]} {
        error "cannot tell the bank number of [$inst getName]"
    }
    lappend numbered [list $number $inst]
}
set index 0
foreach inst [lsearch -all -inline -index 1 -subindices [lsort -index 0 $numbered] *] {
    set left [expr {$span_left + $gap + $index * ($bank_width + $gap)}]
    place_at $inst $left [expr {$core_bottom + $macro_halo}] [expr {$index < 2 ? "MY" : "R0"}]
    incr index
}

# pins
# All signal pins sit on the north edge in M5 at an even pitch over the core.
# Load and unload lanes alternate, so that row bit i enters and leaves at the
# same place, and the clock sits in the middle of the edge.
set order {}
foreach bit {0 1 2 3} {
    lappend order scan_in\[$bit\]
}
lappend order scan_en rst_n
foreach bit {0 1 2 3} {
    lappend order cfg_max_passes\[$bit\]
}
lappend order ld_valid ld_sof
for {set lane 0} {$lane < 128} {incr lane} {
    if {$lane == 64} {
        lappend order clk
    }
    lappend order ld_data\[$lane\] ul_data\[$lane\]
}
lappend order ul_valid ul_sof
for {set bit 0} {$bit < 64} {incr bit} {
    lappend order ul_status\[$bit\]
}
foreach bit {0 1 2 3} {
    lappend order scan_out\[$bit\]
}

set block [ord::get_db_block]
if {[llength $order] != [llength [$block getBTerms]]} {
    error "pin order lists [llength $order] pins, the netlist has [llength [$block getBTerms]]"
}
set pitch [expr {floor($core_width / [llength $order] / 0.048) * 0.048}]
set first [expr {$core_left + ($core_width - $pitch * ([llength $order] - 1)) / 2}]
set index 0
foreach pin $order {
    set x [expr {[snap [expr {$first + $index * $pitch}] 0.048] + 0.012}]
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.096}]] \
        -pin_size {0.024 0.192} -force_to_die_boundary -placed_status
    incr index
}

# taps and end caps, rows cut clear of the macro rings
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
