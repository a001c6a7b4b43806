read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)
save_image -width 320 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_OUT)
