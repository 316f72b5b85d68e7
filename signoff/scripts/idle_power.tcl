proc fail {message} {
    puts "idle_power: FAIL $message"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "environment variable $name is not set"
    }
    if {![file isfile $::env($name)]} {
        fail "missing input $::env($name)"
    }
    return $::env($name)
}

set scope [expr {[info exists ::env(VCD_SCOPE)] ? $::env(VCD_SCOPE) : "pia_tb/dut"}]
set work [expr {[info exists ::env(CHECKS_BUILD)] ? $::env(CHECKS_BUILD) : "build/checks"}]/idle_power
file mkdir $work
set scripts [file dirname [file normalize [info script]]]

# WINDOWS
set figures [dict create]
set log [open [input WORKLOAD_LOG]]
foreach line [split [read $log] "\n"] {
    if {[regexp {^FIGURE (load_start_ns|load_end_ns|idle_start_ns|idle_end_ns) ([0-9.]+)$} $line -> name value]} {
        dict set figures $name $value
    }
}
close $log
foreach name {load_start_ns load_end_ns idle_start_ns idle_end_ns} {
    if {![dict exists $figures $name]} {
        fail "$::env(WORKLOAD_LOG) has no line FIGURE $name"
    }
}
foreach window {load idle} {
    set start [dict get $figures ${window}_start_ns]
    set end [dict get $figures ${window}_end_ns]
    if {[catch {exec python3 $scripts/vcd_window.py [input VCD] $start $end $work/$window.vcd} message]} {
        fail $message
    }
    puts $message
}

# DESIGN AT THE TYPICAL CORNER
set libraries [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
set database [input DB]
set constraints [input SDC]
set parasitics [input SPEF]
read_db $database
foreach vt {LVT SLVT RVT} {
    foreach library [glob $libraries/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] {
        read_liberty $library
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $libraries/$macro.lib
}
read_sdc $constraints
read_spef $parasitics

# STANDARD-CELL POWER
# Macros and pads are left out, so only the Sequential, Combinational and Clock rows count.
proc cell_power {window vcd report} {
    sta::redirect_string_begin
    set status [catch {
        read_vcd -scope $::scope $vcd
        report_activity_annotation
    } message]
    set annotation [sta::redirect_string_end]
    puts -nonewline $annotation
    if {$status} {
        fail "read_vcd stopped on the $window window: $message"
    }

    # ANNOTATED SHARE
    # The unannotated row is an unsigned difference that wraps when annotation reaches pins outside
    # OpenSTA's own count, so the rows are summed modulo 2^64 to get the pin count back.
    if {![regexp {Annotated ([0-9]+) pin activities} $annotation -> annotated]} {
        fail "read_vcd reported no annotation for the $window window"
    }
    set pins 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^(vcd|saif|input|unannotated)\s+([0-9]+)$} [string trim $line] -> origin count]} {
            set pins [expr {($pins + $count) % (1 << 64)}]
        }
    }
    if {$pins == 0} {
        fail "report_activity_annotation gave no pin count for the $window window"
    }
    set share [expr {100.0 * $annotated / $pins}]
    puts [format "idle_power: %s window annotates %d of %d pins (%.1f%%)" $window $annotated $pins $share]
    if {$share < 95} {
        fail [format "the VCD annotates only %.1f%% of the pins in the %s window, below 95%% (scope %s)" $share $window $::scope]
    }

    report_power -digits 6 > $report
    set rows [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+([-0-9.e+]+)} $line -> group total]} {
            dict set rows $group $total
        }
    }
    close $file
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $rows $group]} {
            fail "report_power for the $window window has no $group row ($report)"
        }
    }
    set cells [expr {[dict get $rows Sequential] + [dict get $rows Combinational] + [dict get $rows Clock]}]

    # SPARE CELLS
    # The spares and their tie cells are counted in the rows above, and their own sum is kept apart.
    set spare_power 0.0
    set spares [get_cells -quiet spare_*]
    if {[llength $spares] > 0} {
        set spare_report [file rootname $report]_spares.txt
        report_power -instances $spares -digits 6 > $spare_report
        set file [open $spare_report]
        set counted 0
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(spare_\S+)$} $line -> internal switching leakage total name]} {
                set spare_power [expr {$spare_power + $total}]
                incr counted
            }
        }
        close $file
        if {$counted != [llength $spares]} {
            fail "report_power gave $counted of [llength $spares] spare cells in the $window window ($spare_report)"
        }
    }
    return [list $cells $spare_power [llength $spares]]
}

lassign [cell_power load $work/load.vcd $work/load_power.txt] load_power load_spares spare_count
lassign [cell_power idle $work/idle.vcd $work/idle_power.txt] idle_power idle_spares
if {$load_power <= 0} {
    fail "standard-cell power in the load window is $load_power W"
}
set ratio [expr {100.0 * $idle_power / $load_power}]
puts [format "idle_power: load %.3f mW, idle %.3f mW" [expr {1e3 * $load_power}] [expr {1e3 * $idle_power}]]
puts [format "idle_power: %d spare and tie cells, %.4f mW in the load window and %.4f mW idle" \
  $spare_count [expr {1e3 * $load_spares}] [expr {1e3 * $idle_spares}]]
puts [format "FIGURE idle_power_ratio_pct %.1f" $ratio]
puts [format "FIGURE idle_power_ratio_without_spares_pct %.2f" \
  [expr {100.0 * ($idle_power - $idle_spares) / ($load_power - $load_spares)}]]

# GATED FLOPS
# A flop counts as gated when its clock pin traces back through buffers and inverters to an ICG output.
set block [ord::get_db_block]
set sources [dict create]

proc clock_source {net} {
    set key [$net getName]
    if {[dict exists $::sources $key]} {
        return [dict get $::sources $key]
    }
    set result port
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set inputs [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[string match ICG* [$master getName]]} {
            set result gate
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set result [clock_source [[lindex $inputs 0] getNet]]
        } else {
            set result "logic [$master getName]"
        }
    }
    dict set ::sources $key $result
    return $result
}

set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        fail "flop [$inst getName] has no clock"
    }
    if {[clock_source [$clock getNet]] eq "gate"} {
        incr gated
    } else {
        lappend ungated [$inst getName]
    }
}
if {$flops == 0} {
    fail "no flops found in $database"
}
set share [expr {100.0 * $gated / $flops}]
puts "idle_power: $gated of $flops flops behind a clock gate, first ungated: [lrange $ungated 0 4]"
puts [format "FIGURE gated_flops_pct %.1f" $share]

# LIMITS
set status 0
if {$ratio > 15} {
    puts [format "idle_power: FAIL idle power is %.1f%% of load power, above 15%%" $ratio]
    set status 1
}
if {$share < 90} {
    puts [format "idle_power: FAIL %.1f%% of flops are gated, below 90%%" $share]
    set status 1
}
if {$status == 0} {
    puts "idle_power: PASS"
}
exit $status
