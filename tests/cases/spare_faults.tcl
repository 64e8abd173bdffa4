# Bad inputs for the spare check: a copy of a level's database with one
# spare's output put on a net that another spare reads (FAULT=connected), or
# with one whole group removed (FAULT=missing). Run with
#   env DB_IN=... DB_OUT=... FAULT=... openroad -exit -no_init tests/cases/spare_faults.tcl
read_db $::env(DB_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

switch $::env(FAULT) {
    connected {
        set net [odb::dbNet_create $block spare_fault_net]
        [[$block findInst spare_5_inv_0] findITerm Y] connect $net
        set load [[$block findInst spare_5_nand2_0] findITerm A]
        $load disconnect
        $load connect $net
    }
    missing {
        foreach inst [$block getInsts] {
            if {[string match spare_7_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    default {
        error "FAULT must be connected or missing"
    }
}
write_db $::env(DB_OUT)
