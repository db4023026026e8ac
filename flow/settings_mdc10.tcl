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

# Power grid
# The wider die leaves the west edge 46 um from the nearest VDD bump column, against 33 um in
# release 1.0, and the ingress logic there drew 3.1% of drop. Wider mesh straps carry the current
# sideways, and wider M5 straps with four rows of cuts in each stack to M8 halve the resistance down
# to the rails.
set mesh_width 2.0
set m5_width 0.216
set stack_rows 4
