# usage: tclsh flow/def_splice.tcl PATCHED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF
# Writes the patched DEF with the nets of NET_LIST as ROUTED_DEF has them,
# and with any via that their routing needs and the patched DEF lacks.
lassign $argv patched_file routed_file nets_file output_file

set stream [open $nets_file]
set wanted {}
foreach name [split [string trim [read $stream]] "\n"] {
    dict set wanted $name 1
}
close $stream

# DEF statements of a section, each from its "- name" line to the line that ends it
proc read_section {stream first_line} {
    set entries {}
    set name ""
    set text ""
    while {[gets $stream line] >= 0} {
        if {[string match "END *" $line]} {
            return [list $entries $line]
        }
        if {$name eq "" && [regexp {^\s*-\s+(\S+)} $line -> name]} {
            set text ""
        }
        append text $line "\n"
        if {[regexp {;\s*$} $line]} {
            lappend entries $name $text
            set name ""
        }
    }
    error "def_splice: $first_line has no END"
}

# nets and vias of the routed DEF
set stream [open $routed_file]
set routed_nets {}
set routed_vias {}
while {[gets $stream line] >= 0} {
    if {[regexp {^VIAS \d+ ;} $line]} {
        set routed_vias [lindex [read_section $stream $line] 0]
    } elseif {[regexp {^NETS \d+ ;} $line]} {
        foreach {name text} [lindex [read_section $stream $line] 0] {
            if {[dict exists $wanted $name]} {
                dict set routed_nets $name $text
            }
        }
    }
}
close $stream
foreach name [dict keys $wanted] {
    if {![dict exists $routed_nets $name]} {
        error "def_splice: net $name is not in $routed_file"
    }
}

set input [open $patched_file]
set output [open $output_file w]
set spliced 0
set vias_written 0
while {[gets $input line] >= 0} {
    if {[regexp {^VIAS \d+ ;} $line]} {
        lassign [read_section $input $line] vias end_line
        set added {}
        foreach {name text} $routed_vias {
            if {[dict exists $vias $name]} {
                if {[dict get $vias $name] ne $text} {
                    error "def_splice: via $name differs between the two DEFs"
                }
            } else {
                dict set added $name $text
            }
        }
        puts $output "VIAS [expr {[dict size $vias] + [dict size $added]}] ;"
        foreach {name text} [concat $vias $added] {
            puts -nonewline $output $text
        }
        puts $output $end_line
        set vias_written 1
    } elseif {[regexp {^NETS \d+ ;} $line]} {
        puts $output $line
        lassign [read_section $input $line] nets end_line
        foreach {name text} $nets {
            if {[dict exists $routed_nets $name]} {
                set text [dict get $routed_nets $name]
                incr spliced
            }
            puts -nonewline $output $text
        }
        puts $output $end_line
    } else {
        puts $output $line
    }
}
close $input
close $output

if {$spliced != [dict size $wanted]} {
    error "def_splice: $spliced of [dict size $wanted] nets spliced"
}
if {!$vias_written && [llength $routed_vias]} {
    error "def_splice: $patched_file has no VIAS section"
}
puts "def_splice: $spliced nets from $routed_file"
