# The partitions block M1 to M6 under them, so the top's horizontal runs
# share the channels and margins on M2, M4 and M6 with the hub's own wires.
set_global_routing_layer_adjustment M2-$max_signal_layer 0.25

# The framer bus stations were fixed for placement. From here on they may
# move a few sites, so that a buffer that repair makes larger is legalized
# beside its station.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match framer_bus_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Detailed routing of the long partition bus nets added up to 110 ps of slew
# over the global route's estimate in top-route-2, so repair here aims at
# 200 ps against the library's 320 ps.
set_max_transition 200 [current_design]

# The wires extract faster than global routing estimates them, so hold at
# FF falls from here to the routed top. In release 1.1 that loss was at most
# 12.8 ps on the endpoints that ended below 12 ps, but for one scan_en path
# that started at 28.6 ps, and a scan hop at +12.8 ps here ended at +2.3 ps.
# An 18 ps margin keeps such endpoints at +5 ps or more.
set grt_hold_margin 18
