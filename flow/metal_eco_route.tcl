source flow/common.tcl
source flow/wire_shapes.tcl

set eco_dir $::env(ECO_DIR)
set start [clock seconds]

# The session starts from the DEF, since the router crashes on a database
# read from .odb once its nets are made special (sign-off tool notes, ECOs).
read_lefs
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set stream [open $eco_dir/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# every other net held
# The router moves the wires of neighbours and clock trunks even when they
# are FIXED or dont_touch, so each held net becomes a special net with its
# segments, vias and patches as special wires, which the router leaves.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set shapes [wire_shapes $net]
    $net setSpecial
    incr held
    if {![llength $shapes]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape kind name x_min y_min x_max y_max
        if {$kind eq "via"} {
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            set box [$via getBBox]
            set sbox [odb::dbSBox_create $swire $via [expr {$x_min - [$box xMin]}] [expr {$y_min - [$box yMin]}] NONE]
        } else {
            set sbox [odb::dbSBox_create $swire [$tech findLayer $name] $x_min $y_min $x_max $y_max NONE]
        }
        if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ne [list $x_min $y_min $x_max $y_max]} {
            error "metal_eco_route: [$net getName]: the special wire for $shape lies elsewhere"
        }
        incr held_shapes
    }
    odb::dbWire_destroy [$net getWire]
}
puts "metal_eco_route: $held nets held with $held_shapes shapes, [llength $changed] to route"

# the flow's layers
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25

global_route -verbose
set routed [clock seconds]
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
puts "metal_eco_route: detailed_route took [expr {[clock seconds] - $routed}] s"

# a wire on every changed net with two pins or more
set unrouted {}
set lengths {}
foreach name $changed {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted $name
    } else {
        set shapes [wire_shapes $net]
        set length 0
        foreach shape $shapes {
            lassign $shape kind - x_min y_min x_max y_max
            if {$kind eq "segment"} {
                incr length [expr {max($x_max - $x_min, $y_max - $y_min)}]
            }
        }
        lappend lengths [format "%s: %d shapes, %.2f um of segments" $name [llength $shapes] [microns $length]]
    }
}

# router violations, and those on a changed net
set stream [open $eco_dir/route_drc.rpt]
set drc [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type:} $drc]
set on_changed 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc] {
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $changed} {
            incr on_changed
            break
        }
    }
}

write_def $eco_dir/routed.def

set report [open $eco_dir/metal_eco.rpt a]
puts $report "\nrouting: $held nets held as special nets with $held_shapes shapes"
puts $report "nets routed:"
puts $report [join $lengths "\n"]
puts $report "router violations: $violations, $on_changed of them on a changed net"
puts $report "routed in [expr {[clock seconds] - $start}] s"
close $report

if {[llength $unrouted]} {
    error "metal_eco_route: [llength $unrouted] changed nets have no wires: $unrouted"
}
if {$on_changed} {
    error "metal_eco_route: $on_changed router violations on changed nets, see $eco_dir/route_drc.rpt"
}
