source flow/scripts/load.tcl
read_db $out/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# scan flops
# the flow maps plain flops to DFFHQN, whose scan twin SDFH has the same D, CLK and QN
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL)} $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # swapMaster needs equal pin lists, so the scan flop replaces the instance under its name
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
puts "scan: [llength $kept] sequential cells kept out of the chains"
foreach line $kept {
    puts "  $line"
}

# test enable of every clock gate
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
    }
    incr gates
}
puts "scan: $gates clock gates with the test enable on scan_en"

puts "scan: [remove_unloaded_cells $block] cells without loads removed"

global_connect
write_db $out/2_scan.odb
