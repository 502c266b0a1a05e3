# ---------------------------------------------------------------------------
# eco_netlist.tcl : new netlist with the released scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_name

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------------------
lassign [swap_to_scan_twins $block] swapped kept
puts "scan flops                        $swapped"

# ---------------------------------------------------------------------------
# Released chains
# ---------------------------------------------------------------------------
# Every register of the release keeps its place in its chain, so that the
# layout's chain wiring still serves. Registers that the release lacks keep
# SI open here and join the chains by location once they are placed.
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set members {}
set chain_file [open $::env(CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || [string match "chain*" $line]} {
        continue
    }
    lassign [split $line \t] chain position instance cell clock inverting
    dict lappend members $chain [list $instance $cell]
}
close $chain_file

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set missing {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set link     [$scan_in getNet]
    set previous "NULL"
    foreach member [dict get $members $chain] {
        lassign $member instance cell
        if {[string match scan_lockup_* $instance]} {
            set latch [odb::dbInst_create $block $lockup_master $instance]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $link
            set link [output_net $latch Q]
            continue
        }
        if {![dict exists $by_name $instance]} {
            lappend missing $instance
            continue
        }
        set inst [dict get $by_name $instance]
        [$inst findITerm SI] connect $link
        set link [output_net $inst QN]
        set previous $inst
        incr stitched
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $link
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [output_net $buffer Y]
    remove_dead_logic $tie_net
}

set unstitched {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] eq "NULL"} {
        lappend unstitched [$inst getName]
    }
}
puts "flops on the released chains      $stitched"
puts "released flops no longer present  [llength $missing]"
foreach name $missing {
    puts "  $name"
}
puts "new flops, not yet on a chain     [llength $unstitched]"

write_verilog $::env(OUTPUT)
