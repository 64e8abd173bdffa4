# Shapes of a net's routing: "segment LAYER box", "via NAME box" and
# "patch LAYER box", each box in database units. The path iterator leaves
# out patches, so they are read from the wire's own data: a patch is opcode
# 14 with its four offsets from the last point of the path.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] {*}$box]
            } else {
                lappend shapes [list segment [[$shape getTechLayer] getName] {*}$box]
            }
        }
    }

    set anchors {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {0 0}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lappend anchors [list [[$decoder getLayer] getName] {*}$point]
        }
    }
    if {[llength $anchors]} {
        set found 0
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) != 14} continue
            lassign [lindex $anchors $found] layer x y
            set offsets {}
            foreach delta {0 1 2 3} {
                lappend offsets [$wire getData [expr {$index + $delta}]]
            }
            lassign $offsets dx1 dy1 dx2 dy2
            lappend shapes [list patch $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
                [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
            incr found
            incr index 3
        }
        if {$found != [llength $anchors]} {
            error "[$net getName]: $found patches in the wire data, [llength $anchors] decoded"
        }
    }
    return [lsort $shapes]
}

# shapes of a special net, with each via by its name and place
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lappend shapes [list via [$via getName] {*}$box]
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] {*}$box]
            }
        }
    }
    return [lsort $shapes]
}
