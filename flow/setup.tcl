# ---------------------------------------------------------------------------
# setup.tcl : libraries and constraints read by every stage
# ---------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
source [file join $flow_dir settings.tcl]
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries at the slow corner
# ---------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/$macro_master.lef]
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every object query of the SDC must match something, because a constraint
# that names nothing is silently dropped. Queries with -quiet are exempt.
proc read_checked_sdc {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query checked_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [checked_QUERY {*}$args]
            if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::sdc_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set ::sdc_unmatched {}
    set status [catch {read_sdc $path} message]
    foreach query $queries {
        rename $query {}
        rename checked_$query $query
    }
    if {$status} {
        error "constraints: $message"
    }
    foreach miss $::sdc_unmatched {
        puts "constraint matches nothing: $miss"
    }
    if {[llength $::sdc_unmatched] > 0} {
        error "constraints: [llength $::sdc_unmatched] queries match nothing"
    }
}

proc read_flow_constraints {} {
    read_checked_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
}

# ---------------------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------------------
proc scan_excluded {name} {
    set plain [string map {\\ {}} $name]
    foreach pattern $::scan_excluded {
        if {[string match $pattern $plain]} {
            return 1
        }
    }
    return 0
}

# Name of the scan twin of a plain flop master, or "" where it has none
proc scan_twin {master_name} {
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> cell suffix]} {
        return ""
    }
    if {![dict exists $::scan_twins $cell]} {
        return ""
    }
    return "[dict get $::scan_twins $cell]_$suffix"
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Registers other than synchronizer stages become their scan twins, made
# anew under their own names since the twin has more pins. SE is joined to
# scan_en, SI stays open until the chains are stitched.
proc swap_to_scan_twins {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set registers {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
        if {![get_property $lib_cell is_clock_gate]} {
            dict set registers [$master getName] 1
        }
    }

    set swapped 0
    set kept    {}
    set no_twin {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $registers [$master getName]]} {
            continue
        }
        if {[scan_excluded [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            lappend no_twin "[$inst getName] ([$master getName])"
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }

    foreach name $no_twin {
        puts "register without a scan twin: $name"
    }
    if {[llength $no_twin] > 0} {
        error "[llength $no_twin] registers have no scan twin"
    }
    return [list $swapped $kept]
}

# Net that an output pin drives, made where the pin was open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[string map {\\ {} [ _ ] _ . _ $ _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Drivers left without loads once a port leaves its tie net
proc remove_dead_logic {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}
