# setup margin into the partitions
# The partition's timing view gives each input one scalar setup figure,
# taken with an ideal edge at the pin and without the wire inside the
# partition on the top's driver. Flat timing found paths into P3's ld_ pins
# 40 ps worse than the view in top-route-4 and 48.6 ps worse in top-route-5.
# For the swaps below, the checks at the partitions' inputs therefore carry
# 50 ps more setup uncertainty, in this session only.
set boundary_margin 50.0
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
