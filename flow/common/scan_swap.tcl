proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
            set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
            if {$scan_master eq "NULL"} { error "no scan flop for $name" }

            # The scan flop has two pins more, which swapMaster refuses, so each flop is rebuilt under its own name.
            set inst_name [$inst getName]
            set scan_inst [odb::dbInst_create $block $scan_master ${inst_name}_scan]
            foreach pin {CLK D QN VDD VSS} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
            }
            [$scan_inst findITerm SE] connect $enable_net
            odb::dbInst_destroy $inst
            $scan_inst rename $inst_name
            incr swapped
        } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    if {[llength $left]} { error "sequential cells without a scan twin: [join [lrange $left 0 9] {, }]" }
    return $swapped
}
