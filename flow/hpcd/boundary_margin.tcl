# setup margin into the partitions
# The partition's view now carries its checks as tables over the data and
# clock slews, with its own derates and the wire behind each pin. What it
# cannot carry is the 12.7 fF of clock wire ahead of the partition's first
# clock buffer, which Liberty takes as a lumped pin load, so the top's clock
# reaches the partition's registers about 10 ps later at SS than flat timing
# has it. Measured against flat timing on the release 1.1 databases, paths
# into the partitions' inputs were at most 9.6 ps better through the view
# (u_part3/ld_sof). For the swaps below, the checks at the partitions'
# inputs therefore carry 10 ps more setup uncertainty, in this session only.
set boundary_margin 10.0
set boundary_pins [get_pins -quiet -filter "direction == input" u_part*/ld_*]
proc boundary_slack {pins} {
    set path [find_timing_paths -to $pins -path_delay max -corner ss]
    if {$path eq ""} {
        error "boundary margin: no path ends at the partitions' inputs"
    }
    return [get_property $path slack]
}
set before [boundary_slack $boundary_pins]
foreach inst [macro_insts hpcd_part] {
    set_clock_uncertainty -setup [expr {28.0 + $boundary_margin}] [get_pins [$inst getName]/clk]
}
set after [boundary_slack $boundary_pins]
if {abs($before - $after - $boundary_margin) > 1.0} {
    error "boundary margin: the worst slack into the partitions moved from $before to $after ps, not by $boundary_margin ps"
}
puts [format "boundary margin: worst slack into the partitions %.1f ps, %.1f ps with the margin" $before $after]

# hold margin at the ring inputs
# The ring inputs' budgets count from the ring register nearest the mean
# clock arrival. A session with both corners loaded, like this one, takes
# u_registers.snapshot[101], while the one-corner sessions of sign-off and
# flat timing at FF take a register up to 10 ps earlier: in top-route-8,
# ring_in_data[1] into register_address[1] held by 12.3 ps here and by
# 2.6 ps in flat timing in shift mode, measured from register_address[7].
# The registers that the ring inputs reach therefore carry 10 ps more hold
# uncertainty in this session.
set ring_hold_margin 10.0
set ring_inputs [get_ports ring_in_*]
proc ring_hold_slack {} {
    set path [find_timing_paths -from $::ring_inputs -path_delay min -corner ff]
    if {$path eq ""} {
        error "boundary margin: no hold path starts at the ring inputs"
    }
    return [get_property $path slack]
}
set before [ring_hold_slack]
set ring_clock_pins {}
foreach path [find_timing_paths -from $ring_inputs -path_delay min -corner ff -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    foreach cell_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
        if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
            lappend ring_clock_pins $cell_pin
        }
    }
}
set_clock_uncertainty -hold [expr {8.0 + $ring_hold_margin}] $ring_clock_pins
set after [ring_hold_slack]
if {abs($before - $after - $ring_hold_margin) > 1.0} {
    error "boundary margin: the worst hold slack from the ring inputs moved from $before to $after ps, not by $ring_hold_margin ps"
}
puts [format "boundary margin: worst hold slack from the ring inputs %.1f ps, %.1f ps with the margin, at %d registers" \
    $before $after [llength $ring_clock_pins]]
