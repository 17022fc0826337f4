# Loading and saving of flow stages

# Every stage reads the kit at both corners, the previous stage's database and
# the flow's constraints, and writes its own database and a DEF beside it.

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    read_liberty -corner fast $::env(FAST_LIB)
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::env(RC_FILE)
    if {[info exists ::env(PNR_DONT_USE)]} {
        set_dont_use $::env(PNR_DONT_USE)
    }
}

proc load_stage {previous} {
    read_kit
    read_db $::env(STAGE_DIR)/$previous.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::env(STAGE_DIR)/$name.odb
    write_def $::env(STAGE_DIR)/$name.def
}
