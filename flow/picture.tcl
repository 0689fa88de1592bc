source flow/settings.tcl

read_lef $tech_lef
foreach tag $vt_tags {
    read_lef [format $cell_lef_pattern $tag]
}
foreach master $macro_masters {
    read_lef [format $macro_lef_pattern $master]
}
read_def $::env(DEF)

# Cells and macros, without the supply grid that would hide them
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
