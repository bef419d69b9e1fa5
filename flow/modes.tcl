proc read_modes {} {
    global design corner_libraries

    # FUNCTIONAL PATHS
    set_mode func
    read_sdc -mode func constraints/$design/flow.sdc

    # TEST MODES
    # In shift and capture cfg_clk drives every tree, so the scan hops and
    # the paths between trees are timed as single-clock paths, and their hold
    # is repaired in those modes too.
    foreach mode {shift capture} {
        set_mode $mode
        if {![llength [get_scenes -modes $mode]]} {
            foreach corner {slow fast} {
                define_scene ${mode}_$corner -mode $mode -liberty $corner_libraries($corner)
            }
        }
        read_sdc -mode $mode constraints/$design/$mode.sdc
    }

    set_mode func
}
