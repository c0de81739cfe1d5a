proc bus_bits {name high low} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set spine_low [expr {$spine_y + $partition_halo}]
set spine_high [expr {$north_y - $partition_halo}]
set middle_x [expr {([lindex $column_x 1] + $bank_width + [lindex $column_x 2]) / 2.0}]

# WEST
# Request link below the notice link, each in bit order.
set request_pins [concat req_valid [bus_bits req_flit 95 0] req_credit]
set notice_pins [concat evn_valid [bus_bits evn_flit 63 0] evn_credit]
set west_pins [concat $request_pins $notice_pins]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names $west_pins -group -order

# EAST
set east_pins [concat rsp_credit rsp_valid [bus_bits rsp_flit 127 0]]
set_io_pin_constraint -pin_names $east_pins -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names $east_pins -group -order

# NORTH
set north_pins [concat ahb_hsel [bus_bits ahb_haddr 11 0] [bus_bits ahb_htrans 1 0] ahb_hwrite \
    [bus_bits ahb_hsize 2 0] [bus_bits ahb_hwdata 31 0] ahb_hready ahb_hreadyout ahb_hresp \
    [bus_bits ahb_hrdata 31 0]]
set north_low [expr {$middle_x - $north_pin_span / 2.0}]
set north_high [expr {$middle_x + $north_pin_span / 2.0}]
set_io_pin_constraint -pin_names $north_pins -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $north_pins -group -order

# SOUTH
# Clocks, resets and the top's own chains enter at the middle of the edge.
# Each partition's chains enter below its column, so they run straight up on
# M7 over the south row.
set south_middle [concat mclk fclk mrst_n frst_n scan_en scan_mode [bus_bits scan_in 103 96] [bus_bits scan_out 103 96]]
set south_low [expr {$middle_x - $south_pin_span / 2.0}]
set south_high [expr {$middle_x + $south_pin_span / 2.0}]
set_io_pin_constraint -pin_names $south_middle -region bottom:$south_low-$south_high
for {set column 0} {$column < 4} {incr column} {
    set pins {}
    foreach bank [list $column [expr {$column + 4}]] {
        set low [expr {12 * $bank}]
        lappend pins {*}[bus_bits scan_in [expr {$low + 11}] $low] {*}[bus_bits scan_out [expr {$low + 11}] $low]
    }
    set left [expr {[lindex $column_x $column] + 20.0}]
    set right [expr {[lindex $column_x $column] + $bank_width - 20.0}]
    set_io_pin_constraint -pin_names $pins -region bottom:$left-$right
}

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Pins stay where they are from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
