# ============================================================================
# eco_irq.tcl  Error interrupt in metal on the spare gates
# ============================================================================

# Every cell of the base stays, fill and antenna diodes included. The new
# next state of the interrupt level and of VERSION's read-data bit 0 is
# built from free spare gates, whose inputs leave their tie nets, and only
# wires and vias change.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(IRQ_ECO_DIR)
set design_name $::env(IRQ_DESIGN_NAME)
file mkdir $result_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Corners and base database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_wire_rc {slow fast}

set flow_stage eco
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
if {[info procs eco_route_metal] eq ""} {
    flow_fail "the router's hooks define no eco_route_metal"
    flow_finish eco_irq
}

set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3

set extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
restore_cut_resistances $tech_lef

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getOrigin] x y
        dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $states
}

# Net of every signal pin, by instance/pin
proc pin_nets {block} {
    set connections [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            dict set connections [$inst getName]/[[$iterm getMTerm] getName] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $connections
}

set start_states [instance_states $block]
set start_pins [pin_nets $block]

# ----------------------------------------------------------------------------
# Queries on the netlist
# ----------------------------------------------------------------------------

proc eco_fail {message} {
    flow_fail $message
    flow_finish eco_irq
}

# The one register whose name matches the pattern, read without the
# escapes that the database keeps before bus brackets
proc find_register {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    eco_fail "[$inst getName] drives no net"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    eco_fail "net [$net getName] has no driving cell"
}

proc master_kind {inst} {
    regsub {^sg13g2_(.*)_[0-9]+$} [[$inst getMaster] getName] {\1} kind
    return $kind
}

# Inputs as pin -> net
proc input_nets {inst} {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

# Truth tables over the hold address bits as integers of 1024 bits, one
# bit for each address. Functions of the cells that address decodes use.
proc cell_table {kind values full} {
    switch -- $kind {
        inv     { set r [expr {~[dict get $values A]}] }
        buf     { set r [dict get $values A] }
        and2    { set r [expr {[dict get $values A] & [dict get $values B]}] }
        and3    { set r [expr {[dict get $values A] & [dict get $values B] & [dict get $values C]}] }
        and4    { set r [expr {[dict get $values A] & [dict get $values B] & [dict get $values C] & [dict get $values D]}] }
        nand2   { set r [expr {~([dict get $values A] & [dict get $values B])}] }
        nand3   { set r [expr {~([dict get $values A] & [dict get $values B] & [dict get $values C])}] }
        nand4   { set r [expr {~([dict get $values A] & [dict get $values B] & [dict get $values C] & [dict get $values D])}] }
        or2     { set r [expr {[dict get $values A] | [dict get $values B]}] }
        or3     { set r [expr {[dict get $values A] | [dict get $values B] | [dict get $values C]}] }
        or4     { set r [expr {[dict get $values A] | [dict get $values B] | [dict get $values C] | [dict get $values D]}] }
        nor2    { set r [expr {~([dict get $values A] | [dict get $values B])}] }
        nor3    { set r [expr {~([dict get $values A] | [dict get $values B] | [dict get $values C])}] }
        nor4    { set r [expr {~([dict get $values A] | [dict get $values B] | [dict get $values C] | [dict get $values D])}] }
        nand2b  { set r [expr {~(~[dict get $values A_N] & [dict get $values B])}] }
        nor2b   { set r [expr {~([dict get $values A] | ~[dict get $values B_N])}] }
        xor2    { set r [expr {[dict get $values A] ^ [dict get $values B]}] }
        xnor2   { set r [expr {~([dict get $values A] ^ [dict get $values B])}] }
        a21oi   { set r [expr {~(([dict get $values A1] & [dict get $values A2]) | [dict get $values B1])}] }
        o21ai   { set r [expr {~(([dict get $values A1] | [dict get $values A2]) & [dict get $values B1])}] }
        default { return "" }
    }
    return [expr {$r & $full}]
}

# Nets within a few gates of the hold address registers, as truth tables
proc address_tables {block address_nets depth} {
    set full [expr {(1 << 1024) - 1}]
    set tables [dict create]
    set bit 0
    foreach net $address_nets {
        set table 0
        for {set address 0} {$address < 1024} {incr address} {
            if {($address >> $bit) & 1} {
                set table [expr {$table | (1 << $address)}]
            }
        }
        dict set tables [$net getName] $table
        incr bit
    }
    set frontier $address_nets
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                set values [dict create]
                set known 1
                dict for {pin input} [input_nets $inst] {
                    if {![dict exists $tables [$input getName]]} {
                        set known 0
                        break
                    }
                    dict set values $pin [dict get $tables [$input getName]]
                }
                set out [output_net $inst]
                if {!$known || [dict exists $tables [$out getName]]} {
                    continue
                }
                set table [cell_table [master_kind $inst] $values $full]
                if {$table ne ""} {
                    dict set tables [$out getName] $table
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return $tables
}

# A net whose table equals the wanted one; the driver nearest the root of
# the decode (the first found) is taken
proc net_with_table {block tables wanted what} {
    dict for {name table} $tables {
        if {$table == $wanted} {
            return [$block findNet $name]
        }
    }
    eco_fail "no net of the address decode gives $what"
}

# ----------------------------------------------------------------------------
# Interrupt level
# ----------------------------------------------------------------------------

# Base: interrupt_level <= IRQ_EN & DONE, one and2 gate. New: IRQ_EN &
# (DONE | RD_ERR | WR_ERR) = mux2(S = RD_ERR nor WR_ERR, A0 = IRQ_EN,
# A1 = IRQ_EN & DONE), which keeps the base gate.
set level_reg [find_register $block {u_csr.interrupt_level*}]
set irq_en_net [output_net [find_register $block {u_csr.irq_en*}]]
set done_net [output_net [find_register $block {u_csr.done*}]]
set rd_err_net [output_net [find_register $block {u_csr.rd_err*}]]
set wr_err_net [output_net [find_register $block {u_csr.wr_err*}]]

set level_d [pin_of $level_reg D]
set level_and_net [$level_d getNet]
set level_and [[driver_of $level_and_net] getInst]
set and_inputs [lsort [lmap net [dict values [input_nets $level_and]] {$net getName}]]
if {[master_kind $level_and] ne "and2"
    || $and_inputs ne [lsort [list [$irq_en_net getName] [$done_net getName]]]} {
    eco_fail "the interrupt level's next state is not IRQ_EN and DONE in one and2 ([$level_and getName])"
}
puts "interrupt level [$level_reg getName]: D from [$level_and getName] ([$level_and_net getName])"

# ----------------------------------------------------------------------------
# VERSION read data
# ----------------------------------------------------------------------------

# Base: read_data[0] <= access ? register_data[0] : read_data[0], as
# inv(a22oi(hold & Q, access & data)). New data: data | (hold address is
# VERSION's) = inv(a21oi(A1 = address[9:4] is 0, A2 = address[3:0] is 2,
# B1 = data)), in place of the data pin's net.
set read_reg [find_register $block {u_csr.read_data\[0\]*}]
set read_q [output_net $read_reg]
set read_inv [[driver_of [[pin_of $read_reg D] getNet]] getInst]
if {[master_kind $read_inv] ne "inv"} {
    eco_fail "read_data\[0\]'s next state does not end in an inverter ([$read_inv getName])"
}
set read_mux [[driver_of [[pin_of $read_inv A] getNet]] getInst]
if {[master_kind $read_mux] ne "a22oi"} {
    eco_fail "read_data\[0\]'s next state is not an a22oi select ([$read_mux getName])"
}
set mux_inputs [input_nets $read_mux]
set data_pin ""
foreach {hold_pair load_pair} {{B1 B2} {A1 A2} {A1 A2} {B1 B2}} {
    foreach {q_pin hold_pin} [list {*}$hold_pair {*}[lreverse $hold_pair]] {
        if {[dict get $mux_inputs $q_pin] ne $read_q} {
            continue
        }
        # The hold select's complement is on one pin of the other pair
        set hold_net [dict get $mux_inputs $hold_pin]
        foreach {select_pin candidate} [list {*}$load_pair {*}[lreverse $load_pair]] {
            set select_driver [[driver_of [dict get $mux_inputs $select_pin]] getInst]
            set complement [expr {[master_kind $select_driver] eq "inv"
                                   && [[pin_of $select_driver A] getNet] eq $hold_net}]
            set hold_driver [[driver_of $hold_net] getInst]
            if {!$complement && [master_kind $hold_driver] eq "inv"} {
                set complement [expr {[[pin_of $hold_driver A] getNet] eq [dict get $mux_inputs $select_pin]}]
            }
            if {$complement} {
                set data_pin $candidate
            }
        }
    }
    if {$data_pin ne ""} {
        break
    }
}
if {$data_pin eq ""} {
    eco_fail "no register-data pin found on [$read_mux getName]"
}
set data_net [dict get $mux_inputs $data_pin]
puts "read data bit 0 [$read_reg getName]: register data on [$read_mux getName]/$data_pin ([$data_net getName])"

set address_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address_nets [output_net [find_register $block "u_reg_port.hold_addr\\\[$bit\\\]*"]]
}
set tables [address_tables $block $address_nets 4]
set high_zero 0
set low_two 0
for {set address 0} {$address < 1024} {incr address} {
    if {($address >> 4) == 0} {
        set high_zero [expr {$high_zero | (1 << $address)}]
    }
    if {($address & 15) == 2} {
        set low_two [expr {$low_two | (1 << $address)}]
    }
}
set high_zero_net [net_with_table $block $tables $high_zero "address\[9:4\] = 0"]
set low_two_net [net_with_table $block $tables $low_two "address\[3:0\] = 2"]
puts "VERSION decode: [$high_zero_net getName] (address\[9:4\] = 0), [$low_two_net getName] (address\[3:0\] = 2)"

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of a gate's future pins: its input drivers and its load
proc anchor {nets load} {
    set xs {}
    set ys {}
    foreach net $nets {
        lassign [pin_center [driver_of $net]] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [pin_center $load] x y
    lappend xs $x $x
    lappend ys $y $y
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The free spare of a master nearest a point
proc nearest_spare {block master point taken} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [$inst getName] in $taken} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_fail "no free spare $master left"
    }
    return [list $best [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Moves a pin to a net, or off its net for none; dont_touch is lifted for
# the move only
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {$net ne ""} {
        $iterm connect $net
    }
    $inst setDoNotTouch $kept
}

# Wire shapes, path by path, as {ops boxes}: ops rebuild the path with a
# wire encoder, boxes are {layer x1 y1 x2 y2}. The router writes every
# shape as a path of its own, with default widths. The decoder's opcodes are
# numbers: 0 path, 4 point, 7 via of the technology, 8 patch, 12 end.
proc wire_paths {wire} {
    set tech [ord::get_db_tech]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set ops {}
    set boxes {}
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != 12} {
        switch -- $opcode {
            0 {
                if {$ops ne ""} {
                    lappend paths [list $ops $boxes]
                }
                set layer [$decoder getLayer]
                set ops [list [list path [$layer getName] [$decoder getWireType]]]
                set boxes {}
                set point {}
            }
            4 {
                set next [$decoder getPoint]
                if {$point ne ""} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $point x1 y1
                    lassign $next x2 y2
                    lappend boxes [list [$layer getName] \
                        [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
                }
                set point $next
                lappend ops [list point {*}$next]
            }
            7 {
                set via [$decoder getTechVia]
                lassign $point x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] \
                        [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
                lappend ops [list via [$via getName]]
            }
            8 {
                lassign [$decoder getRect] dx1 dy1 dx2 dy2
                lassign $point x y
                lappend boxes [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                   [expr {$x + $dx2}] [expr {$y + $dy2}]]
                lappend ops [list rect $dx1 $dy1 $dx2 $dy2]
            }
            default {
                eco_fail "wire of [[$wire getNet] getName] has wire opcode $opcode, which the held-net splice does not copy"
            }
        }
    }
    if {$ops ne ""} {
        lappend paths [list $ops $boxes]
    }
    return $paths
}

proc boxes_touch {boxes others} {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        foreach other $others {
            lassign $other other_layer ox1 oy1 ox2 oy2
            if {$layer eq $other_layer && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                return 1
            }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

# Groups of touching paths among the indices given
proc path_groups {paths indices} {
    set groups {}
    set left $indices
    while {[llength $left] > 0} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        for {set i 0} {$i < [llength $group]} {incr i} {
            set boxes [lindex $paths [lindex $group $i] 1]
            set rest {}
            foreach j $left {
                if {[boxes_touch $boxes [lindex $paths $j 1]]} {
                    lappend group $j
                } else {
                    lappend rest $j
                }
            }
            set left $rest
        }
        lappend groups $group
    }
    return $groups
}

proc groups_holding {groups indices} {
    set count 0
    foreach group $groups {
        foreach i $indices {
            if {$i in $group} {
                incr count
                break
            }
        }
    }
    return $count
}

# Segments and vias of a routed net that no pin needs: those that can go,
# with the patches on them, and leave the pins as joined as before, and
# that the rest of the wire does not cover
proc dead_paths {paths terminals} {
    set live {}
    set anchors {}
    for {set i 0} {$i < [llength $paths]} {incr i} {
        lappend live $i
        if {[boxes_touch [lindex $paths $i 1] $terminals]} {
            lappend anchors $i
        }
    }
    set anchor_groups [groups_holding [path_groups $paths $live] $anchors]
    set dead {}
    set pruned 1
    while {$pruned} {
        set pruned 0
        foreach i $live {
            if {$i in $anchors} {
                continue
            }
            set trial [lsearch -all -inline -not -exact $live $i]
            if {[groups_holding [path_groups $paths $trial] $anchors] > $anchor_groups} {
                continue
            }
            set live $trial
            set pruned 1
            if {[lindex $paths $i 0 end 0] ne "rect"} {
                lappend dead $i
            }
        }
    }

    # A removed piece that the rest of the wire covers leads nowhere new
    set live_boxes {}
    foreach i $live {
        lappend live_boxes {*}[lindex $paths $i 1]
    }
    set dangling {}
    foreach i $dead {
        foreach box [lindex $paths $i 1] {
            if {![box_covered $box $live_boxes]} {
                lappend dangling $i
                break
            }
        }
    }
    return $dangling
}

# Whether boxes of the same layer cover a box wholly
proc box_covered {box boxes} {
    lassign $box layer x1 y1 x2 y2
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    set cover {}
    foreach other $boxes {
        lassign $other other_layer ox1 oy1 ox2 oy2
        if {$other_layer eq $layer} {
            lappend cover $other
            lappend xs [expr {max($x1, min($x2, $ox1))}] [expr {max($x1, min($x2, $ox2))}]
            lappend ys [expr {max($y1, min($y2, $oy1))}] [expr {max($y1, min($y2, $oy2))}]
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach other $cover {
                lassign $other - ox1 oy1 ox2 oy2
                if {$ox1 <= $x && $x <= $ox2 && $oy1 <= $y && $y <= $oy2} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

# Routing level of a layer; a cut layer counts as the layer above it
proc layer_level {layer} {
    if {[$layer getType] eq "CUT"} {
        set layer [$layer getUpperLayer]
    }
    return [$layer getRoutingLevel]
}

# Connected groups of a net's wire, pins that it misses and shapes that no
# pin needs
proc tree_faults {net paths} {
    set terminals {}
    set untouched 0
    foreach iterm [$net getITerms] {
        set boxes [pin_boxes $iterm]
        lappend terminals {*}$boxes
        set touching 0
        foreach path $paths {
            if {[boxes_touch [lindex $path 1] $boxes]} {
                set touching 1
                break
            }
        }
        if {!$touching} {
            incr untouched
        }
    }
    set all {}
    for {set i 0} {$i < [llength $paths]} {incr i} {
        lappend all $i
    }
    return [list [llength [path_groups $paths $all]] $untouched [llength [dead_paths $paths $terminals]]]
}

# Each new gate: {function master {pin net ...} output-net-name load-pin}
set error_n_name eco_irq_error_n
set level_next_name eco_irq_level_next
set version_n_name eco_irq_version_data_n
set version_name eco_irq_version_data
set gates [list \
    [list "RD_ERR nor WR_ERR" sg13g2_nor2_1 \
         [list A $rd_err_net B $wr_err_net] $error_n_name ""] \
    [list "interrupt level next state" sg13g2_mux2_1 \
         [list A0 $irq_en_net A1 $level_and_net S $error_n_name] $level_next_name $level_d] \
    [list "VERSION read data, inverted" sg13g2_a21oi_1 \
         [list A1 $high_zero_net A2 $low_two_net B1 $data_net] $version_n_name ""] \
    [list "VERSION read data" sg13g2_inv_2 \
         [list A $version_n_name] $version_name [pin_of $read_mux $data_pin]]]

# The new nets and those rerouted stay on Metal2 and Metal3, so that Metal5
# and Via4 keep the signed-off base's masks. A rerouted net with a Metal4 segment
# keeps its old route and gains a branch (held nets below), so that Metal4
# and Via3 keep theirs too.
set eco_signal_layers Metal2-Metal3
set_routing_layers -signal $eco_signal_layers -clock Metal4-Metal5
global_route -start_incremental

set used {}
set used_functions [dict create]
set touched [list $level_and_net $data_net $rd_err_net $wr_err_net $irq_en_net $high_zero_net $low_two_net]
set new_nets [dict create]
foreach gate $gates {
    lassign $gate function master inputs output load
    set input_list {}
    foreach {pin net} $inputs {
        if {[dict exists $new_nets $net]} {
            set net [dict get $new_nets $net]
        }
        lappend input_list $pin $net
    }
    set known {}
    foreach {pin net} $input_list {
        lappend known $net
    }
    set place_load [expr {$load ne "" ? $load : $level_d}]
    if {$function eq "VERSION read data, inverted"} {
        set place_load [pin_of $read_mux $data_pin]
    }
    lassign [nearest_spare $block $master [anchor $known $place_load] $used] spare distance
    lappend used [$spare getName]
    dict set used_functions [$spare getName] $function
    puts [format "%-30s %s (%s), %.1f um from its pins' mean" $function [$spare getName] $master $distance]

    set out_net [odb::dbNet_create $block $output]
    dict set new_nets $output $out_net
    foreach {pin net} $input_list {
        set iterm [pin_of $spare $pin]
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
        move_pin $iterm $net
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            move_pin $iterm $out_net
        }
    }
    if {$load ne ""} {
        move_pin $load $out_net
    }
}

# Held nets
# A net whose old route climbs above the ECO layers keeps that route, less
# the stub to any pin that left it, so that Metal4 and Via3 keep their
# masks. The router cannot be told to keep a net's wire: it moves Metal4
# segment ends of such nets. So, while it routes, the kept wire becomes a
# terminal on Metal2-Metal3 and blockages on the other layers, the net's old
# pins are parked off it, and only the branch to the new pins is routed.
lassign [split $eco_signal_layers -] eco_bottom eco_top
set tech [ord::get_db_tech]
set eco_bottom_level [[$tech findLayer $eco_bottom] getRoutingLevel]
set eco_top_level [[$tech findLayer $eco_top] getRoutingLevel]
set held [dict create]
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set paths [wire_paths $wire]
    set high {}
    for {set i 0} {$i < [llength $paths]} {incr i} {
        foreach box [lindex $paths $i 1] {
            if {[layer_level [$tech findLayer [lindex $box 0]]] > $eco_top_level} {
                lappend high $i
                break
            }
        }
    }
    if {[llength $high] == 0} {
        continue
    }

    # The tree check must fail on the old wire, which misses the new pins
    lassign [tree_faults $net $paths] groups untouched dead
    if {$groups == 1 && $untouched == 0 && $dead == 0} {
        flow_fail "the tree check passes the old wire of [$net getName], which misses its new pins"
    }
    puts "held net [$net getName]: the tree check fails on the old wire as it must ($untouched pin(s) off the wire, $dead dead shape(s))"

    # Old pins that stay, old pins that left
    set staying {}
    set terminals {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $start_pins $pin] && [dict get $start_pins $pin] eq [$net getName]} {
            lappend staying $iterm
            lappend terminals {*}[pin_boxes $iterm]
        }
    }
    set departed {}
    dict for {pin name} $start_pins {
        if {$name ne [$net getName]} {
            continue
        }
        set slash [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
        if {[$iterm getNet] ne $net} {
            lappend departed {*}[pin_boxes $iterm]
        }
    }

    # Stub removal
    set anchors $high
    set seeds {}
    set kept {}
    for {set i 0} {$i < [llength $paths]} {incr i} {
        lappend kept $i
        if {[boxes_touch [lindex $paths $i 1] $terminals]} {
            lappend anchors $i
        } elseif {[boxes_touch [lindex $paths $i 1] $departed]} {
            lappend seeds $i
        }
    }
    set anchor_groups [groups_holding [path_groups $paths $kept] $anchors]
    set queue $seeds
    while {[llength $queue] > 0} {
        set i [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$i in $anchors || $i ni $kept} {
            continue
        }
        set trial [lsearch -all -inline -not -exact $kept $i]
        if {[groups_holding [path_groups $paths $trial] $anchors] > $anchor_groups} {
            continue
        }
        set kept $trial
        foreach j $kept {
            if {[boxes_touch [lindex $paths $i 1] [lindex $paths $j 1]]} {
                lappend queue $j
            }
        }
    }
    set kept_paths [lmap i $kept {lindex $paths $i}]
    puts "held net [$net getName]: [llength $kept] of [llength $paths] wire shapes kept, [llength $high] above $eco_top"
    odb::dbWire_destroy $wire

    # Kept wire as terminal and blockages
    # The terminal is the kept box on the ECO layers nearest the new pins,
    # with the boxes touching it on its layer; all the rest are blockages.
    # A terminal of boxes apart is joined by the router, which doubles the
    # kept wire, and a blockage over the terminal reads as a short that it
    # tears up neighbours to mend.
    set new_centers {}
    foreach iterm [$net getITerms] {
        if {$iterm ni $staying} {
            lappend new_centers [pin_center $iterm]
        }
    }
    set tap_box ""
    set tap_distance 0
    foreach path $kept_paths {
        foreach box [lindex $path 1] {
            lassign $box name x1 y1 x2 y2
            set layer [$tech findLayer $name]
            set level [layer_level $layer]
            if {[$layer getType] ne "ROUTING" || $level < $eco_bottom_level || $level > $eco_top_level} {
                continue
            }
            set distance 0
            foreach center $new_centers {
                lassign $center x y
                incr distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
            }
            if {$tap_box eq "" || $distance < $tap_distance} {
                set tap_box $box
                set tap_distance $distance
            }
        }
    }
    if {$tap_box eq ""} {
        eco_fail "held net [$net getName] keeps no wire on $eco_signal_layers to branch from"
    }
    foreach iterm $staying {
        move_pin $iterm ""
    }
    set tap [odb::dbBTerm_create $net eco_tap_[dict size $held]]
    $tap setSigType SIGNAL
    $tap setIoType INPUT
    set tap_pin [odb::dbBPin_create $tap]
    $tap_pin setPlacementStatus FIRM

    set tap_boxes [list $tap_box]
    set others {}
    foreach path $kept_paths {
        lappend others {*}[lindex $path 1]
    }
    set grown 1
    while {$grown} {
        set grown 0
        set rest {}
        foreach box $others {
            if {$box ni $tap_boxes && [boxes_touch [list $box] $tap_boxes]} {
                lappend tap_boxes $box
                set grown 1
            } elseif {$box ni $tap_boxes} {
                lappend rest $box
            }
        }
        set others $rest
    }
    foreach box $tap_boxes {
        lassign $box name x1 y1 x2 y2
        odb::dbBox_create $tap_pin [$tech findLayer $name] $x1 $y1 $x2 $y2
    }
    set blockages {}
    foreach box $others {
        lassign $box name x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
    }
    puts "held net [$net getName]: branch from [llength $tap_boxes] box(es) around $tap_box"
    dict set held [$net getName] [list $kept_paths $staying $tap $blockages]
}

foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[llength $used] spares reconnected, [llength [lsort -unique $touched]] nets routed again"

# Frozen neighbours
# The router may tear up a sound wire of another net to make way and lay it
# anew, and once added a Metal4 segment and a Via3 that way. Every other net
# with wire above the ECO layers near the change sits out the route: its
# wire becomes blockages and its pins are parked until the route is done.
proc high_boxes {paths top_level} {
    set tech [ord::get_db_tech]
    set high {}
    foreach path $paths {
        foreach box [lindex $path 1] {
            if {[layer_level [$tech findLayer [lindex $box 0]]] > $top_level} {
                lappend high $box
            }
        }
    }
    return [lsort $high]
}

set changed_nets [lsort -unique [concat $touched [dict values $new_nets]]]
set region {}
foreach net $changed_nets {
    foreach iterm [$net getITerms] {
        foreach box [pin_boxes $iterm] {
            lassign $box name x1 y1 x2 y2
            if {$region eq ""} {
                set region [list $x1 $y1 $x2 $y2]
            } else {
                lassign $region rx1 ry1 rx2 ry2
                set region [list [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}] \
                                 [expr {max($rx2, $x2)}] [expr {max($ry2, $y2)}]]
            }
        }
    }
}
# The pins of the changed nets, grown by the margin
set eco_freeze_margin 50.0
set margin [expr {round($eco_freeze_margin * [$block getDefUnits])}]
lassign $region rx1 ry1 rx2 ry2
set rx1 [expr {$rx1 - $margin}]
set ry1 [expr {$ry1 - $margin}]
set rx2 [expr {$rx2 + $margin}]
set ry2 [expr {$ry2 + $margin}]

# Wires with non-default rules or junctions are not copied, and stay in
# the route; the mask comparison of the changed revisions would show a move
proc wire_copyable {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode ni {0 4 7 8}} {
            return 0
        }
    }
    return 1
}

# A net whose wire crosses a pin of a changed net stays in the route, since
# the router reaches a pin through a blockage over it
set access_boxes {}
set access_margin [expr {round(0.5 * [$block getDefUnits])}]
foreach net $changed_nets {
    foreach iterm [$net getITerms] {
        foreach box [pin_boxes $iterm] {
            lassign $box name x1 y1 x2 y2
            lappend access_boxes [list [expr {$x1 - $access_margin}] [expr {$y1 - $access_margin}] \
                                       [expr {$x2 + $access_margin}] [expr {$y2 + $access_margin}]]
        }
    }
}

set frozen [dict create]
set skipped_ports {}
set skipped_pins {}
set skipped_rules {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $changed_nets || [dict exists $held [$net getName]]} {
        continue
    }
    if {![wire_copyable [$net getWire]]} {
        lappend skipped_rules [$net getName]
        continue
    }
    set paths [wire_paths [$net getWire]]
    if {[llength [high_boxes $paths $eco_top_level]] == 0} {
        continue
    }
    set near 0
    foreach path $paths {
        foreach box [lindex $path 1] {
            lassign $box name x1 y1 x2 y2
            if {$x1 <= $rx2 && $rx1 <= $x2 && $y1 <= $ry2 && $ry1 <= $y2} {
                set near 1
                break
            }
        }
        if {$near} {
            break
        }
    }
    if {!$near} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend skipped_ports [$net getName]
        continue
    }
    set crossing 0
    foreach path $paths {
        foreach box [lindex $path 1] {
            lassign $box name x1 y1 x2 y2
            foreach access $access_boxes {
                lassign $access ax1 ay1 ax2 ay2
                if {$x1 <= $ax2 && $ax1 <= $x2 && $y1 <= $ay2 && $ay1 <= $y2} {
                    set crossing 1
                }
            }
        }
    }
    if {$crossing} {
        lappend skipped_pins [$net getName]
        continue
    }
    set pins [$net getITerms]
    set blockages {}
    foreach path $paths {
        foreach box [lindex $path 1] {
            lassign $box name x1 y1 x2 y2
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2]
        }
    }
    foreach iterm $pins {
        move_pin $iterm ""
    }
    odb::dbWire_destroy [$net getWire]
    dict set frozen [$net getName] [list $paths $pins $blockages]
}
puts "[dict size $frozen] nets with wire above $eco_top near the change sit out the route"
if {[llength $skipped_ports] > 0} {
    puts "nets with a port left in the route: $skipped_ports"
}
puts "[llength $skipped_rules] nets with non-default rules or junctions left in the route"
puts "nets over a changed net's pin left in the route: $skipped_pins"

if {[catch {global_route -end_incremental} message]} {
    eco_fail "global route of the reconnected nets: $message"
}
eco_route_metal $result_dir/eco_drc.rpt

# Held nets back together
# The router also lays patches over the terminal, which only repeat the
# kept wire; they are dropped, so that the net keeps no needless patches.
foreach {name hold} $held {
    lassign $hold kept_paths staying tap blockages
    set net [$block findNet $name]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    odb::dbBTerm_destroy $tap
    foreach iterm $staying {
        move_pin $iterm $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        eco_fail "no branch was routed to the new pins of $name"
    }
    set kept_boxes {}
    foreach path $kept_paths {
        lappend kept_boxes {*}[lindex $path 1]
    }
    set branch_paths {}
    foreach path [wire_paths $wire] {
        lassign $path ops boxes
        if {[lindex $ops end 0] eq "rect" && [llength $boxes] == 1
            && [box_covered [lindex $boxes 0] $kept_boxes]} {
            continue
        }
        lappend branch_paths $path
    }
    puts "held net $name: [llength $branch_paths] branch shapes kept, the rest over the kept wire dropped"
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path [concat $branch_paths $kept_paths] {
        foreach op [lindex $path 0] {
            switch -- [lindex $op 0] {
                path  { $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2] }
                point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                via   { $encoder addTechVia [$tech findVia [lindex $op 1]] }
                rect  { $encoder addRect {*}[lrange $op 1 end] }
            }
        }
    }
    $encoder end
}

# Frozen neighbours back
foreach {name hold} $frozen {
    lassign $hold paths pins blockages
    set net [$block findNet $name]
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    foreach iterm $pins {
        move_pin $iterm $net
    }
    if {[$net getWire] ne "NULL"} {
        eco_fail "the router laid wire on the frozen net $name"
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        foreach op [lindex $path 0] {
            switch -- [lindex $op 0] {
                path  { $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2] }
                point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                via   { $encoder addTechVia [$tech findVia [lindex $op 1]] }
                rect  { $encoder addRect {*}[lrange $op 1 end] }
            }
        }
    }
    $encoder end
}

# One tree per held net
foreach name [dict keys $held] {
    set net [$block findNet $name]
    set paths [wire_paths [$net getWire]]
    lassign [tree_faults $net $paths] groups untouched dead
    puts "held net $name: [llength $paths] wire shapes, $groups connected group(s), $untouched pin(s) off the wire, $dead dead shape(s)"
    if {$groups != 1 || $untouched > 0 || $dead > 0} {
        flow_fail "held net $name is not one tree reaching its pins ($groups groups, $untouched pins off the wire, $dead dead shapes)"
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

drt::check_drc -output_file $result_dir/drc.rpt
set stream [open $result_dir/drc.rpt]
set drc_text [read $stream]
close $stream
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    flow_fail "drc.rpt has text but no violation entry"
}
if {$drc_count > 0} {
    flow_fail "$drc_count DRC violations (drc.rpt)"
}
set antenna_count [check_antennas -report_file $result_dir/antenna.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations (antenna.rpt)"
}
if {[catch {check_placement -report_file_name $result_dir/placement.rpt} message]} {
    flow_fail "placement: $message"
}
check_supply_pins
check_spare_cells $spare_tie_fanout 50.0

# Every instance of the base is there with its master, origin and
# orientation, and no instance was added
set end_states [instance_states $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $end_states {
    if {![dict exists $start_states $name]} {
        lappend added $name
        continue
    }
    lassign $state master x y orient
    lassign [dict get $start_states $name] start_master start_x start_y start_orient
    if {$master ne $start_master} {
        lappend resized $name
    }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} {
        lappend moved $name
    }
}
dict for {name state} $start_states {
    if {![dict exists $end_states $name]} {
        lappend removed $name
    }
}
set disturbed [llength [lsort -unique [concat $added $removed $resized $moved]]]
if {$disturbed > 0} {
    flow_fail "a metal-only change left $disturbed instances added, removed, resized or moved"
}

# Pins that changed net: the spares used, the two loads and the spares'
# tie cells alone
set end_pins [pin_nets $block]
set rewired {}
dict for {pin net} $end_pins {
    if {![dict exists $start_pins $pin] || [dict get $start_pins $pin] ne $net} {
        lappend rewired $pin
    }
}
set reconnected {}
foreach pin $rewired {
    set inst [lindex [split $pin /] 0]
    if {[string match spare_* $inst]} {
        lappend reconnected $inst
    }
}
set reconnected [lsort -unique $reconnected]
if {$reconnected ne [lsort $used]} {
    flow_fail "spares reconnected ($reconnected) are not those chosen ($used)"
}
set expected_loads [lsort [list [$level_reg getName]/D [$read_mux getName]/$data_pin]]
set other_loads {}
foreach pin $rewired {
    if {![string match spare_* $pin]} {
        lappend other_loads $pin
    }
}
set other_loads [lsort $other_loads]
if {$other_loads ne $expected_loads} {
    flow_fail "pins rewired outside the spares ($other_loads) are not the two loads ($expected_loads)"
}

set stream [open $result_dir/disturbed.txt w]
puts $stream "# Instances disturbed by the metal-only change of $design_name: $disturbed"
puts $stream [format "# added %d, removed %d, resized %d, moved %d; spares reconnected %d" \
                  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $reconnected]]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    foreach name [lsort $names] {
        puts $stream "$kind $name"
    }
}
foreach name $used {
    set inst [$block findInst $name]
    puts $stream [format "reconnected %-26s %-16s %s" $name [[$inst getMaster] getName] [dict get $used_functions $name]]
}
foreach pin $expected_loads {
    puts $stream "rewired $pin"
}
close $stream

# ----------------------------------------------------------------------------
# Design files and timing
# ----------------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $result_dir/$design_name\_final.odb
write_def $result_dir/$design_name\_final.def
write_verilog -remove_cells $fill_cells $result_dir/$design_name\_final.v
write_verilog -include_pwr_gnd $result_dir/$design_name\_final_pg.v

extract_parasitics {*}$extract_args
write_spef $result_dir/$design_name.spef
read_spef $result_dir/$design_name.spef

tee -variable final_wns {report_wns -digits 3}
tee -variable final_tns {report_tns -digits 3}
tee -variable final_hold {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $result_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $result_dir/eco_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_nets [list $level_next_name $version_name]]] \
    -group_path_count 4 > $result_dir/eco_paths.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_nets [list $level_next_name $version_name]]] \
    -group_path_count 4 >> $result_dir/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/eco_electrical.rpt
set electrical_count [regexp -all -line {VIOLATED} [read [open $result_dir/eco_electrical.rpt]]]
if {[lindex $final_wns end] < 0 || [lindex $final_hold end] < 0} {
    flow_fail "timing on extracted wires: setup [lindex $final_wns end], hold [lindex $final_hold end]"
}
if {$electrical_count > 0} {
    flow_fail "$electrical_count slew, load or fanout violations (eco_electrical.rpt)"
}

set report [open $result_dir/eco.rpt w]
puts $report [format "%-28s %s" "Nets routed anew" [llength [lsort -unique $touched]]]
puts $report [format "%-28s %s" "Instances added" [llength $added]]
puts $report [format "%-28s %s" "Instances removed" [llength $removed]]
puts $report [format "%-28s %s" "Instances resized" [llength $resized]]
puts $report [format "%-28s %s" "Instances moved" [llength $moved]]
puts $report [format "%-28s %s" "Instances disturbed" $disturbed]
puts $report [format "%-28s %s" "Spares reconnected" [llength $reconnected]]
set new_registers 0
foreach name $added {
    if {[[[$block findInst $name] getMaster] isSequential]} {
        incr new_registers
    }
}
puts $report [format "%-28s %s" "Registers added" $new_registers]
puts $report [format "%-28s %s" "DRC violations" $drc_count]
puts $report [format "%-28s %s" "Antenna violations" $antenna_count]
puts $report [format "%-28s %s" "Electrical violations" $electrical_count]
puts $report [format "%-28s %s" "Setup WNS (ns)" [lindex $final_wns end]]
puts $report [format "%-28s %s" "Setup TNS (ns)" [lindex $final_tns end]]
puts $report [format "%-28s %s" "Hold worst slack (ns)" [lindex $final_hold end]]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
close $report

flow_finish eco_irq
