set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set stage $::env(STAGE)

source flow/lef.tcl
read_def $results/$stage.def

save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $results/$stage.png
