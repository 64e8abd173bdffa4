yosys -import

source flow/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out_dir $::env(BUILD_DIR)/$design
file mkdir $out_dir

# a level may map to fewer threshold voltages than the flow reads, to keep SLVT under its cap
if {[info exists synth_threshold_tags]} {
    set threshold_tags $synth_threshold_tags
}
set liberty_args {}
foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

set slang_args [list --top $design --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# a hardened level is a bare cell here, without the parameters it elaborated with
foreach module $blackboxes {
    set dumped [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dumped] {
        setparam -unset $name t:$module
    }
}

synth -top $design -flatten -noabc
chformal -remove
opt -purge

# flops named after their outputs, so that equivalence matches them by name
splitnets
yosys rename -wire t:*DFF*

techmap -map $platform_dir/yoSys/cells_latch_[lindex $threshold_tags 0].v
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# each mapped output driven by a BUFx2 and loaded by about four inputs
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[lindex $threshold_tags 0]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_delay_target_ps \
    -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_[lindex $threshold_tags 0] A Y

tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
