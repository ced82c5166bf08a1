# Picture of a level's cells and macros

read_lef $::env(IEX_TECH_LEF)
read_lef $::env(IEX_CELL_LEF)
foreach lef $::env(IEX_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IEX_DEF)

# Cells and macros on Metal1 only, since the supply grid above would hide
# the placement. Outside the GUI the display controls go with save_image.
set options {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Signal false}
save_image {*}$options -resolution $::env(IEX_RESOLUTION) $::env(IEX_PICTURE)
