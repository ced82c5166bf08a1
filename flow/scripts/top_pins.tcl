# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The spine's band on each side, and the channel between the lower partitions
set partition [[ord::get_db] findMaster iex_channel]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set band [format "%.2f-%.2f" $partition_height [expr {$die_height - $partition_height}]]
set channel [format "%.2f-%.2f" $partition_width [expr {$die_width - $partition_width}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

# Pixels, cluster map and test on the west edge
set west [port_names {pix* cmap_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:$band

# Intensity records on the east edge
set east [port_names {inten_*}]
set_io_pin_constraint -pin_names $east -region right:$band

# Ring, clocks and resets on the south edge, up the channel between the
# lower partitions
set south [port_names {ring_* clk rst_n}]
set_io_pin_constraint -pin_names $south -region bottom:$channel

puts "pins: [llength $west] west on $band, [llength $east] east, [llength $south] south on $channel"
