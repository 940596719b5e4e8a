# ==============================================================================
# check_clocks.tcl : clock skew, insertion delay and memory clock lead
# ==============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root_dir    [file normalize [file join [file dirname [info script]] ..]]
set def_file    [file normalize [setting CHECK_CLOCKS_DEF $root_dir/build/flow/final.def]]
set out_dir     [file normalize [setting CHECK_CLOCKS_OUT $root_dir/build/flow/check_clocks]]
set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef    [setting CHECK_CLOCKS_SRAM_LEF $root_dir/build/flow/kit/$sram_master.lef]
set sram_lib    [setting CHECK_CLOCKS_SRAM_LIB $root_dir/build/flow/kit/${sram_master}_TT_1p8V_25C.lib]
set cell_libs   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# ------------------------------------------------------------------------------
# Corners, modes and limits
# ------------------------------------------------------------------------------

set corners {
    ss_100C_1v60 {lib sky130_fd_sc_hd__ss_100C_1v60.lib rc max lead 1 least 1}
    tt_025C_1v80 {lib sky130_fd_sc_hd__tt_025C_1v80.lib rc nom lead 0 least 0}
    ff_n40C_1v95 {lib sky130_fd_sc_hd__ff_n40C_1v95.lib rc min lead 1 least 0}
}
set modes {
    func  constraints/func.sdc
    shift constraints/shift.sdc
}
set clocks {pix_clk pclk}

# A memory clock pin may lead the mean of its capture registers by at most
# this much at ss and ff. More would run into the macro's output hold of 1 ns
# after the rising edge, which its timing view does not check.
set lead_max 0.5

# The tree aims every memory clock pin 0.25 ns ahead of its capture
# registers at ss, for the half-period reads. A pin behind its own clock gate
# that comes out at less than lead_min has lost that aim.
set lead_min 0.15

# Every memory clock pin is driven by a clock gate of its own, which stands
# beside the pin
set gate_distance_max 20.0

# ------------------------------------------------------------------------------
# Measurement in one session of a corner and a mode
# ------------------------------------------------------------------------------

proc clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp "\\($clock \\^\\)\\s+r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Driver of a memory clock pin: its name, whether it is a clock gate, the
# loads on its net and its distance from the pin in um
proc pin_gate {memory port} {
    set block [ord::get_db_block]
    set pin   [[$block findInst $memory] findITerm $port]
    set net   [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        return [list "-" 0 [llength [$net getITerms]] 0.0]
    }
    set cell  [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    set gated [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$driver getBBox]
    set shape [$pin getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$shape xMin] - [$shape xMax]) / 2.0)
                         + abs(([$box yMin] + [$box yMax] - [$shape yMin] - [$shape yMax]) / 2.0)) / $dbu}]
    return [list [$driver getName] $gated [expr {[llength [$net getITerms]] - 1}] $distance]
}

proc measure {corner mode} {
    global corners modes clocks platform sram_master sram_lef sram_lib cell_libs rc_rules def_file out_dir root_dir
    set spec [dict get $corners $corner]

    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_lef
    read_liberty $cell_libs/[dict get $spec lib]
    read_liberty $sram_lib
    read_def $def_file

    set spef $out_dir/$corner.$mode.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.[dict get $spec rc].calibre
    write_spef $spef
    read_spef $spef

    set ::clock_tree_built 1
    cd $root_dir
    read_sdc [dict get $modes $mode]
    set_propagated_clock [all_clocks]

    set rows {}
    foreach clock $clocks {
        set times {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] eq $sram_master} {
                continue
            }
            set time [clock_arrival $pin $clock]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {[llength $times] == 0} {
            error "$clock reaches no register in $mode at $corner"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend rows [list clock $clock [llength $times] $low [mean $times] $high]
    }

    foreach memory [get_cells -hierarchical *u_macro] {
        if {[get_property $memory ref_name] ne $sram_master} {
            continue
        }
        set name     [get_full_name $memory]
        set wrapper  [regsub {.u_macro$} $name ""]
        set captures [get_pins "${wrapper}?u_capture?capture_q*/CLK"]
        set capture_times {}
        foreach pin $captures {
            set time [clock_arrival $pin pix_clk]
            if {$time ne ""} {
                lappend capture_times $time
            }
        }
        if {[llength $capture_times] == 0} {
            error "no clocked capture registers found for $name"
        }
        set clocked 0
        foreach port {clk0 clk1} {
            set time [clock_arrival [get_pins $name/$port] pix_clk]
            if {$time eq ""} {
                continue
            }
            incr clocked
            lappend rows [list memory $name/$port $time [mean $capture_times]]
            lappend rows [list gate $name/$port {*}[pin_gate $name $port]]
        }
        if {$clocked == 0} {
            error "pix_clk reaches no clock pin of $name"
        }
    }
    return $rows
}

# ------------------------------------------------------------------------------
# One session per corner and mode, then the table
# ------------------------------------------------------------------------------

if {[info exists ::env(CHECK_CLOCKS_CORNER)]} {
    set corner $::env(CHECK_CLOCKS_CORNER)
    set mode   $::env(CHECK_CLOCKS_MODE)
    set rows   [measure $corner $mode]
    set channel [open $out_dir/$corner.$mode.rows w]
    puts $channel $rows
    close $channel
    exit 0
}

file delete -force $out_dir
file mkdir $out_dir
if {![file readable $def_file]} {
    puts "FAIL clocks: cannot read $def_file"
    exit 1
}

set threads  [setting FLOW_THREADS 4]
set failures 0
set table {}
dict for {corner spec} $corners {
    dict for {mode sdc} $modes {
        set ::env(CHECK_CLOCKS_CORNER) $corner
        set ::env(CHECK_CLOCKS_MODE)   $mode
        set log $out_dir/$corner.$mode.log
        if {[catch {exec [info nameofexecutable] -threads $threads -no_splash -exit [info script] > $log 2>@1} message]
            || ![file exists $out_dir/$corner.$mode.rows]} {
            puts "FAIL clocks: the session of $mode at $corner did not finish, see $log"
            incr failures
            continue
        }
        set channel [open $out_dir/$corner.$mode.rows]
        dict set table $corner $mode [read $channel]
        close $channel
    }
}
unset ::env(CHECK_CLOCKS_CORNER) ::env(CHECK_CLOCKS_MODE)

puts [format "%-14s %-6s %-8s %6s %10s %10s %10s %8s" corner mode clock sinks "min, ns" "mean, ns" "max, ns" "skew, ns"]
dict for {corner by_mode} $table {
    dict for {mode rows} $by_mode {
        foreach row $rows {
            if {[lindex $row 0] eq "clock"} {
                lassign $row kind clock count low average high
                puts [format "%-14s %-6s %-8s %6d %10.3f %10.3f %10.3f %8.3f" \
                    $corner $mode $clock $count $low $average $high [expr {$high - $low}]]
            }
        }
    }
}

# Every memory clock pin goes to a file, the largest lead of each session
# to the table
set leads [open $out_dir/memory_leads.txt w]
puts ""
set least_rows  {}
set short_leads {}
puts [format "%-14s %-6s %-32s %9s %9s %6s" corner mode "largest lead at" "lead, ns" "limit, ns" result]
dict for {corner by_mode} $table {
    set judged       [dict get $corners $corner lead]
    set judged_least [dict get $corners $corner least]
    dict for {mode rows} $by_mode {
        set worst ""
        set least ""
        foreach row $rows {
            if {[lindex $row 0] ne "memory"} {
                continue
            }
            lassign $row kind pin time capture_mean
            set lead [expr {$capture_mean - $time}]
            puts $leads [format "%-14s %-6s %-32s pin %7.3f ns  captures %7.3f ns  lead %7.3f ns" \
                $corner $mode $pin $time $capture_mean $lead]
            if {$worst eq "" || $lead > [lindex $worst 1]} {
                set worst [list $pin $lead]
            }
            if {$least eq "" || $lead < [lindex $least 1]} {
                set least [list $pin $lead]
            }
            if {$judged_least && $lead < $lead_min} {
                lappend short_leads [format "memory clock lead under %.2f ns at %s in %s: %s %.3f ns" \
                    $lead_min $corner $mode $pin $lead]
                incr failures
            }
        }
        lassign $worst pin lead
        set limit  "-"
        set result "-"
        if {$judged} {
            set limit  [format %.2f $lead_max]
            set result [expr {$lead <= $lead_max ? "pass" : "FAIL"}]
            if {$result eq "FAIL"} {
                incr failures
            }
        }
        puts [format "%-14s %-6s %-32s %9.3f %9s %6s" $corner $mode $pin $lead $limit $result]
        lassign $least pin lead
        set limit  "-"
        set result "-"
        if {$judged_least} {
            set limit  [format %.2f $lead_min]
            set result [expr {$lead >= $lead_min ? "pass" : "FAIL"}]
        }
        lappend least_rows [format "%-14s %-6s %-32s %9.3f %9s %6s" $corner $mode $pin $lead $limit $result]
    }
}
close $leads

puts ""
puts [format "%-14s %-6s %-32s %9s %9s %6s" corner mode "smallest lead at" "lead, ns" "bound, ns" result]
foreach row $least_rows {
    puts $row
}
if {[llength $short_leads] > 0} {
    puts ""
    puts [join $short_leads \n]
}

# Gates of the memory clock pins, from the slow corner's functional session
puts ""
puts [format "%-32s %-40s %6s %6s %6s" "memory clock pin" "driven by" loads "um" result]
set gate_rows [lsearch -all -inline -index 0 [dict get $table ss_100C_1v60 func] gate]
if {[llength $gate_rows] == 0} {
    puts "FAIL clocks: no memory clock pin found"
    incr failures
}
foreach row $gate_rows {
    lassign $row kind pin driver gated count distance
    set result [expr {$gated && $count == 1 && $distance <= $gate_distance_max ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
        incr failures
    }
    puts [format "%-32s %-40s %6d %6.1f %6s" $pin $driver $count $distance $result]
}

if {$failures > 0} {
    puts "FAIL clocks: $failures items missed or did not run"
    exit 1
}
puts "PASS clocks: memory clock lead within $lead_max ns at ss and ff, and at least $lead_min ns at ss,\
      in every mode, and every memory clock pin behind its own gate within $gate_distance_max um"
exit 0
