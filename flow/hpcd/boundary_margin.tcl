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
