# Flow settings of the ten-bank derivative

# Floorplan
# Five bank columns: the west pair at the west edge, the sensor corridor from the middle of the
# keep-out's foot, and a pair with a fifth column east of the keep-out. The fifth column's pins
# face the pair's back across a channel of their own.
set sensor_corridor_position centre
set bank_columns {
    {core_west 0 {MY R180}}
    {core_west {$macro_width + $macro_channel} {R0 MX}}
    {keepout_east {$keepout_clearance} {MY R180}}
    {keepout_east {$keepout_clearance + $macro_width + $macro_channel} {R0 MX}}
    {keepout_east {$keepout_clearance + 2 * ($macro_width + $macro_channel)} {R0 MX}}
}
