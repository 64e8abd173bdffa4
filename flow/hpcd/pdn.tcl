add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and M5/M6 straps for the top's own cells, M7 over everything, and
# M8/M9 to the bumps. Via arrays are spread to the cut spacing of V6 to V8,
# which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
# M8 and M9 carry only power, at the deck's widest spacing of 1 um. A
# partition draws its current along its centre line, where the drop analysis
# feeds each of its M6 pin straps, so an M9 pair stands on every partition's
# centre line: the M9 pitch is an eighth of the partition pitch (21.276 um),
# and bumps on every second pair stand 42.55 um apart. One more pair stands
# 9 um in from the east edge, where the lattice leaves 18 um without M9.
set partitions [macro_insts hpcd_part]
set part_centres {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend part_centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set part_centres [lsort -real -unique $part_centres]
set core [[ord::get_db_block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set m9_pitch [expr {([lindex $part_centres 1] - [lindex $part_centres 0]) / 8}]
set m9_offset [expr {fmod([lindex $part_centres 0] - 1.5 - $core_x, $m9_pitch)}]
set die_width [microns [[[ord::get_db_block] getDieArea] xMax]]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -offset $m9_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch $m9_pitch -number_of_straps 1 \
    -offset [expr {$die_width - 9.0 - 3.0 - $core_x}]

# The partition's M6 pins come in pairs, VSS then VDD 0.384 um above it,
# every 5.4 um. M8 runs above every pair of P0 to P2, VSS below and VDD above
# it with the 1 um gap centred on the pair, so that each pin is a short M7
# hop from its own M8 and the current spreads over the partition in M8. P3
# stands 4.32 um off that pitch, so its VDD pins hop about 1 um further.
set part_master [[lindex $partitions 0] getMaster]
set pin_rows {}
foreach mpin [[$part_master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$part_master getWidth] / 2} {
            lappend pin_rows [microns [$box yMin]]
        }
    }
}
set pin_rows [lsort -real $pin_rows]
set south_y [microns [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] yMin}]] 0]]
set pair_middle [expr {$south_y + [lindex $pin_rows 0] + 0.336}]
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 \
    -offset [expr {fmod($pair_middle - 1.35 - $core_y, 5.4)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, fed on their M6 supply pins
# Over each partition M7 keeps the core's pairs of 0.544 um straps every
# 10.8 um, set 5.4 um either side of the centre line, and adds a VDD and VSS
# pair of 0.608 um that meets every pin within 0.34 um of the centre line,
# where the drop analysis feeds it. Offsets count from the instance's origin.
set part_centre [expr {[microns [$part_master getWidth]] / 2}]
define_pdn_grid -name partitions -voltage_domains Core -macro -cells hpcd_part
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 \
    -offset [expr {fmod($part_centre - 5.4 - 0.672, 10.8)}]
add_pdn_stripe -grid partitions -layer M7 -width 0.608 -spacing 0.072 -pitch 10.8 \
    -offset [expr {$part_centre - 0.34}] -number_of_straps 1 -starts_with POWER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

# output buffer, as in the partition
define_pdn_grid -name macros -voltage_domains Core -macro -cells fakeram_256x64 \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_ring -grid macros -layers {M4 M5} -widths {0.216 0.216} -spacings {0.12 0.12} \
    -core_offsets {0.288 0.288}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
