# ---------------------------------------------------------------------------
# pdn.tcl : rails, straps up to M7 and the SRAM grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/2_scan_swap.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# The M7 straps are the block's supply pins, where the chip's M8 straps land
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$core_m5_straps
add_pdn_stripe -grid core -layer M6 {*}$core_m6_straps
add_pdn_stripe -grid core -layer M7 {*}$core_m7_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# M5 straps cross the SRAM's M4 supply pins, and M6 joins them to the M7
# straps. The straps span the supply pins, not the outline, so that none
# reaches the die edge beside a window store and becomes a pin there.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo \
    -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_straps
add_pdn_stripe -grid sram -layer M6 {*}$sram_m6_straps
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Every SRAM must have vias down to its M4 supply pins on both nets
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [$inst getBBox]
    foreach net {VDD VSS} {
        set cuts 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set bottom [[$box getTechVia] getBottomLayer]
                } else {
                    set bottom [$via getBottomLayer]
                }
                if {[$bottom getName] eq "M4"
                    && [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax]
                    && [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
                    incr cuts
                }
            }
        }
        puts [format "  %-48s %s %4d vias on M4" [$inst getName] $net $cuts]
        if {$cuts == 0} {
            error "[$inst getName] has no $net via on its M4 pins"
        }
    }
}

write_db $results_dir/3_pdn.odb
