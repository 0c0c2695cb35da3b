# ============================================================================
# pins.tcl  Port placement by edge and interface
# ============================================================================

# Port bits of a bus in ascending bit order
proc port_bits {bus} {
    set block [ord::get_db_block]
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $bus} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
            lappend bits [list $bit $name]
        }
    }
    if {[llength $bits] == 0} {
        error "port $bus not found"
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc group_ports {buses} {
    set names {}
    foreach bus $buses {
        lappend names {*}[port_bits $bus]
    }
    return $names
}

set placed_ports [dict create]

# Spreads the ports evenly over a span of one edge, in the order given
proc place_port_span {names edge from to} {
    global placed_ports die_ux die_uy pin_layer_vertical pin_layer_horizontal
    global track_pitch_x track_pitch_y
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$from + $index * $step}]
        switch -- $edge {
            north {
                set x [expr {round($position / $track_pitch_x) * $track_pitch_x}]
                place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_uy] -force_to_die_boundary
            }
            south {
                set x [expr {round($position / $track_pitch_x) * $track_pitch_x}]
                place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
            }
            west {
                set y [expr {round($position / $track_pitch_y) * $track_pitch_y}]
                place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
            }
        }
        dict set placed_ports $name $edge
        incr index
    }
}

# ----------------------------------------------------------------------------
# North edge: AXI write master, then read master
# ----------------------------------------------------------------------------

# Address channel, data channel, response channel, bits ascending west to east
set write_ports [group_ports {
    wr_axi_awaddr wr_axi_awlen wr_axi_awvalid wr_axi_awready
    wr_axi_wdata wr_axi_wstrb wr_axi_wlast wr_axi_wvalid wr_axi_wready
    wr_axi_bresp wr_axi_bvalid wr_axi_bready
}]
set read_ports [group_ports {
    rd_axi_araddr rd_axi_arlen rd_axi_arvalid rd_axi_arready
    rd_axi_rdata rd_axi_rresp rd_axi_rlast rd_axi_rvalid rd_axi_rready
}]

set pin_scale [expr {$core_width / $pin_reference_width}]
lassign $pin_write_span write_from write_to
lassign $pin_read_span read_from read_to
place_port_span $write_ports north [expr {$core_lx + $write_from * $pin_scale}] [expr {$core_lx + $write_to * $pin_scale}]
place_port_span $read_ports north [expr {$core_lx + $read_from * $pin_scale}] [expr {$core_lx + $read_to * $pin_scale}]

# ----------------------------------------------------------------------------
# West edge: register port and interrupt
# ----------------------------------------------------------------------------

set register_ports [group_ports {
    reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata irq
}]
lassign $pin_west_span west_from west_to
place_port_span $register_ports west [expr {$core_ly + $west_from * $core_height}] [expr {$core_ly + $west_to * $core_height}]

# ----------------------------------------------------------------------------
# South edge: core clock and reset at the centre, scan chains in the west gap
# ----------------------------------------------------------------------------

set centre_ports [group_ports $pin_south_centre]
set centre_x [expr {$core_lx + $core_width / 2}]
set centre_half [expr {([llength $centre_ports] - 1) * $pin_south_pitch / 2}]
place_port_span $centre_ports south [expr {$centre_x - $centre_half}] [expr {$centre_x + $centre_half}]

set scan_ports {}
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
    lappend scan_ports $scan_in $scan_out
}
set scan_from [expr {$core_lx + $pin_scan_start}]
set scan_to [expr {$scan_from + ([llength $scan_ports] - 1) * $pin_south_pitch}]
place_port_span $scan_ports south $scan_from $scan_to

# ----------------------------------------------------------------------------
# Every port has an edge
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $placed_ports [$bterm getName]]} {
        flow_fail "port [$bterm getName] has no edge"
    }
}
