read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) { read_lef $lef }
foreach lef $env(FLOW_MACRO_LEFS) { read_lef $lef }
read_def $env(PICTURE_DEF)

# at the usual widths the viewer leaves out cells under a pixel, so the scale is set in microns
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_OUT)
