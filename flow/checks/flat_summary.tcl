if {[llength $argv] < 2} {
    error "usage: flat_summary.tcl CHECK_DIR MODE_CORNER..."
}
set check_dir [lindex $argv 0]
set sessions [lrange $argv 1 end]

set failed 0
set lines [list [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
set notes {}
foreach session $sessions {
    set file $check_dir/flat_$session.txt
    if {![file exists $file]} {
        lappend notes "flat timing: $file is missing"
        set failed 1
        continue
    }
    set stream [open $file]
    set text [string trim [read $stream]]
    close $stream
    set number {[-+]?[0-9]+(?:\.[0-9]*)?}
    if {![regexp "^(\\w+) (\\w+) setup_wns_ps ($number) setup_tns_ps ($number) hold_wns_ps ($number) hold_tns_ps ($number)\$" \
              $text -> mode corner setup_wns setup_tns hold_wns hold_tns]} {
        lappend notes "flat timing: cannot read '$text' in $file"
        set failed 1
        continue
    }
    set line [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    if {$setup_wns < 0 || $hold_wns < 0} {
        append line "  negative"
        set failed 1
    }
    lappend lines $line
}
lappend lines "slack in ps"

set stream [open $check_dir/flat_timing.txt w]
puts $stream [join [concat $lines $notes] "\n"]
close $stream
puts [join [concat $lines $notes] "\n"]
if {$failed} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"
