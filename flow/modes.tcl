# The flow constraints time the functional paths. Shift and capture add the
# paths between the two trees and the scan hops, which they time with
# cfg_clk on both trees and the test-mode skew in their hold uncertainty,
# so hold is repaired in those modes too.
proc read_modes {} {
    global design corner_libraries

    set_mode func
    read_sdc -mode func constraints/$design/flow.sdc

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
