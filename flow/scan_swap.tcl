# ============================================================================
# scan_swap.tcl  Replace every flop by its scan twin
# ============================================================================

# The swap runs on the database before the power grid exists. The scan data
# inputs stay open until the chains are stitched after global placement.

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable_net
}

set swap_count [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> only_q drive]} {
        continue
    }
    set scan_name sg13g2_sdfrbp${only_q}_$drive
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name for [$inst getName]"
    }

    # Keep the nets of the functional pins, then rebuild under the same name
    set name [$inst getName]
    set pin_nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pin_nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pin_nets {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "scan flop $scan_name has no pin $pin"
        }
        $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    dict incr swap_count "$master_name -> $scan_name"
}

# Every register must now be a scan flop
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![regexp {^sg13g2_sdf} [$master getName]] && ![regexp {gcp} [$master getName]]} {
        flow_fail "register [$inst getName] ([$master getName]) has no scan twin"
        incr plain_flops
    }
}

set scan_swap_table [format "%-40s %8s" "Scan swap" "Count"]
dict for {swap count} $swap_count {
    append scan_swap_table "\n" [format "%-40s %8d" $swap $count]
}
puts $scan_swap_table
