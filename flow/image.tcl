source flow/common.tcl

# the GUI cannot write images without a display here, so klayout draws the DEF
read_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
set lefs {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] {
    lappend lefs [file normalize $lef]
}
exec klayout -zz -r flow/image.py -rd def_file=[file normalize $build_dir/3_place.def] \
    -rd lefs=[join $lefs ,] -rd out=$build_dir/3_place.png -rd width=1200 -rd height=900
file delete $build_dir/3_place.def
