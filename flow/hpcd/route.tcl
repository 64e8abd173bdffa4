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

# Hold repair here aims 12 ps above the bar, as in the partition. The wires
# extract faster than global routing estimates them, and the loss is
# repaired on the extracted layout in the hold stage. With an 18 ps margin
# the repair here went round without end at +12.2 ps, on the scan hop into
# u_input.port_data[54].
set grt_hold_margin 12
