# Pin channels at reduced density

# The macro placer soft-blocks every gap between macros. The plan puts the
# capture registers under the bank pins and the transform between the FIFO
# rows, so those gaps take cells up to IEX_CHANNEL_DENSITY percent. Opened in
# full, they filled with lane logic and their mouths overflowed in global
# routing. The halos, which touch a macro, stay blocked.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set opened 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set touches 0
    foreach macro $macros {
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
            && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            set touches 1
            break
        }
    }
    if {!$touches} {
        $blockage setMaxDensity $::env(IEX_CHANNEL_DENSITY)
        incr opened
    }
}
puts "open_channels: $opened channels opened to $::env(IEX_CHANNEL_DENSITY)%"
