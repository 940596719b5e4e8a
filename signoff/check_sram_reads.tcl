# ==============================================================================
# check_sram_reads.tcl : timed SRAM read access against its measured figure
# ==============================================================================
#
# The macro's only view is typical, and the constraints derate its read arcs
# up to the access measured at the slow corner. This script loads a placed
# database with one mode's constraints at ideal clocks and no parasitics,
# where each read arc carries the least load that it can see, and takes the
# time from the falling clock edge to every read data pin of every memory,
# rising and falling. It fails where that time is below the required access,
# the larger of the measured figure and the given multiple of the typical
# view, and where any read data pin in use has no timed path.

source [file join [file dirname [info script]] .. flow settings.tcl]

set database      $::env(CHECK_READS_DB)
set constraints   $::env(CHECK_READS_SDC)
set measured_ns   $::env(CHECK_READS_ACCESS_NS)
set typical_ns    $::env(CHECK_READS_TYPICAL_NS)
set typical_times $::env(CHECK_READS_TYPICAL_TIMES)
set expected_pins $::env(CHECK_READS_PINS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $database
read_sdc $constraints

set required_ns [expr {max($measured_ns, $typical_times * $typical_ns)}]
set period_ns   [expr {[[get_clocks pix_clk] period] * 1e9}]
set fall_ns     [expr {[lindex [[get_clocks pix_clk] waveform] 1] * 1e9}]

# ------------------------------------------------------------------------------
# Read data pins
# ------------------------------------------------------------------------------

set memories [get_cells -hier -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
if {[llength $memories] != 8} {
    puts "FAIL sram reads: [llength $memories] memories where 8 are placed"
    exit 1
}

set timed    0
set short    0
set least_ns ""
set least_at ""
foreach memory $memories {
    foreach pin [get_pins [get_full_name $memory]/dout*] {
        # A read data pin is in use where its net has a load
        set net [get_nets -of_objects $pin]
        if {[llength $net] == 0 || [llength [get_pins -of_objects $net]] < 2} {
            continue
        }
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_through $pin -path_delay max]
            if {[llength $paths] != 1} {
                puts "FAIL sram reads: [llength $paths] timed $edge paths through [get_full_name $pin]"
                exit 1
            }
            set point [lindex [get_property [lindex $paths 0] points] 0]
            if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} {
                puts "FAIL sram reads: the path through [get_full_name $pin] starts elsewhere"
                exit 1
            }

            # Ideal clocks: the launching edge reaches the clock pin at its
            # own time, whatever the period
            set arrival_ns [get_property $point arrival]
            set access_ns  [expr {fmod($arrival_ns - $fall_ns, $period_ns)}]
            if {$least_ns eq "" || $access_ns < $least_ns} {
                set least_ns $access_ns
                set least_at "[get_full_name $pin] $edge"
            }
            if {$access_ns < $required_ns - 0.0005} {
                incr short
                puts [format "short %-40s %s %.3f ns" [get_full_name $pin] $edge $access_ns]
            }
        }
        incr timed
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "sram reads: %s, pixel period %.3f ns, %d read data pins timed, least access %.3f ns at %s, required %.3f ns" \
    [file tail $constraints] $period_ns $timed $least_ns $least_at $required_ns]
if {$timed != $expected_pins} {
    puts "FAIL sram reads: $timed read data pins timed where $expected_pins are in use"
    exit 1
}
if {$short > 0} {
    puts "FAIL sram reads: $short read arcs timed below $required_ns ns"
    exit 1
}
puts "PASS sram reads"
