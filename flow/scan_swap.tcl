# run alone, the script reads stage SCAN_FROM and writes stage SCAN_TO
if {[ord::get_db_block] eq "NULL"} {
    source flow/common.tcl
    read_db $build_dir/$::env(SCAN_FROM).odb
    set scan_output $build_dir/$::env(SCAN_TO).odb
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# flops behind a net, through at most three levels of logic
proc flops_driven_by {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[flops_driven_by $next [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

# The work runs in a procedure, so that a stage sourcing this file keeps its
# own variables.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]

    # synchronizer stages
    # The first stage of sync_bit is its meta register. The second takes the
    # name of the output wire after flattening, so it is found as the one flop
    # that the first stage drives. The two stages of reset_sync that matter here
    # have an asynchronous reset.
    set left_out {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match *.meta\$* $name]} continue
        dict set left_out $name "synchronizer first stage"
        set second [flops_driven_by [output_net $inst] 3]
        if {[llength $second] != 1} {
            error "synchronizer stage $name drives [llength $second] flops, expected one"
        }
        dict set left_out [[lindex $second 0] getName] "synchronizer second stage"
    }

    # flops with an asynchronous reset have no scan twin
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm RESETN] ne "NULL"} {
            dict set left_out [$inst getName] "asynchronous reset"
        }
    }

    # swap
    # SDFH has the pins of DFFHQN plus SE and SI, so swapMaster refuses it and
    # each flop is made again under its own name. SI takes the flop's own output
    # until the chains are stitched.
    set swapped {}
    set db [ord::get_db]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag]} continue
        if {[dict exists $left_out $name]} continue
        if {[$inst isFixed]} {
            error "flop $name is already fixed, so the scan swap must come before the floorplan"
        }

        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name.scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "flop $name has no net on $pin"
            }
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus PLACED
        }
        odb::dbInst_destroy $inst
        $scan rename $name
        dict incr swapped SDFHx${drive}_ASAP7_75t_$tag
    }

    set total 0
    foreach {master count} $swapped {
        puts "scan swap: $count flops to $master"
        incr total $count
    }
    puts "scan swap: $total flops swapped, [dict size $left_out] left out"
    foreach {name reason} $left_out {
        puts "scan swap: left out $name ($reason)"
    }
}

swap_scan_flops

if {[info exists scan_output]} {
    write_db $scan_output
}
