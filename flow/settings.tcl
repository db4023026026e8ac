# Flow settings

# Floorplan
set core_utilization 0.52
set core_aspect 1.2
set core_margin 2.16
set macro_channel 14.0
set macro_row_halo 2.0
set keepout_size 30.0
set keepout_x_share 0.40
set keepout_y_share 0.45
set keepout_halo 4.0
set keepout_route_layers {M1 M2 M3 M4}
set keepout_clearance 11.0
set sensor_corridor_width 5.4
set sensor_corridor_halo 1.0
set sensor_corridor_position centre
set macro_orientations {R0 MY MX R180}
set macro_pin_layer M4

# Bank columns, west to east
# Each gives where its west edge is measured from (core_west, keepout_east or corridor_east),
# the distance, and the orientations of its south and north banks. Columns pair up around a pin
# channel: a mirrored column (pins east) west of an upright one (pins west).
set bank_columns {
    {core_west 0 {MY R180}}
    {core_west {$macro_width + $macro_channel} {R0 MX}}
    {keepout_east {$keepout_clearance} {MY R180}}
    {keepout_east {$keepout_clearance + $macro_width + $macro_channel} {R0 MX}}
}

# Pins
set pin_length 0.4
set west_layers {M4 M6}
set east_layers {M4 M6}
set north_layers {M5}
set south_layers {M5}

# Taps
set tap_distance 25.0

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set stack_rows 2
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 4.0

# Global placement
set place_density 0.60

# Scan
set scan_chains 16
set ring_chain 15
set scan_enable_port scan_en
set test_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_first_stage {*_sync.stage1*}
set synchronizer_next_stage {_sync.stage1 _sync.stage2}

# Timing corners from the clock tree on
set timing_corners {slow fast}

# Clock tree
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45
set clock_cluster_size 24
set slow_corner slow
set macro_clock_pin clk
set macro_clock_advance 60
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer_delay 30
set macro_clock_ps_per_um 0.3
set macro_clock_tries 16

# Repair
set setup_margin 10
set hold_margin 5

# Global route
# Detailed routing starts only while setup misses by less than this share of the period.
set route_setup_reach 0.02

# Routed repair
set eco_setup_margin 5
set eco_hold_margin 3
