# ==============================================================================
# check_spares.tcl
# Spare cell groups of a routed nleq layout
# ==============================================================================

proc fail_run {message} {
    puts "SPARE CHECK ERROR: $message"
    exit 1
}

if {[catch {
    source flow/settings.tcl
    foreach variable {SPARE_PREFIX SPARE_REACH SPARE_SHARE} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
    }
    set prefix $::env(SPARE_PREFIX)
    set reach  $::env(SPARE_REACH)
    lassign $::env(SPARE_SHARE) share_low share_high
    if {![string is double -strict $reach] || ![string is double -strict $share_low] \
            || ![string is double -strict $share_high]} {
        error "SPARE_REACH ($reach) and SPARE_SHARE ($::env(SPARE_SHARE)) must be numbers"
    }
    if {[info exists ::env(DB_FILE)]} {
        read_db [file normalize $::env(DB_FILE)]
        set layout $::env(DB_FILE)
    } else {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters { read_lef $sram_view_dir/$master.lef }
        read_def [file normalize $::env(DEF_FILE)]
        set layout $::env(DEF_FILE)
    }
} message]} {
    fail_run $message
}

set block [ord::get_db_block]
if {$block eq "NULL"} { fail_run "no design in $layout" }
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc result {ok name detail} {
    global misses
    puts [format "%-4s  %-24s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} { incr misses }
}

# A count, and the first few names when there are any.
proc listed {items text} {
    set line "[llength $items] $text"
    if {[llength $items]} { append line ", first [join [lrange $items 0 4] {, }]" }
    return $line
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

puts "Spare check of $layout, prefix $prefix, reach $reach um, share $share_low to $share_high%"

# ------------------------------------------------------------------------------
# Spares and logic cells
# ------------------------------------------------------------------------------

set physical [concat $fill_masters $tap_master $tie_master $diode_master [dict keys $decap_cells]]
set groups [dict create]
set logic {}
set spares {}
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp "^${prefix}_(\[^_\]+)_(.+)\$" [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
        if {$master_name eq $tie_master} { lappend ties $inst } else { lappend spares $inst }
        continue
    }
    if {[$master isBlock] || $master_name in $physical || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        continue
    }
    lappend logic $inst
}
if {![dict size $groups]} { fail_run "no instance named ${prefix}_GROUP_KIND in $layout" }
if {![llength $logic]} { fail_run "no logic cell in $layout" }

# ------------------------------------------------------------------------------
# Groups and their mix
# ------------------------------------------------------------------------------

set centres [dict create]
set mixes [dict create]
dict for {group cells} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    dict lappend mixes [lsort [lmap inst $cells { [$inst getMaster] getName }]] $group
}

set kinds [dict create]
foreach inst [concat $spares $ties] { dict incr kinds [[$inst getMaster] getName] }
set by_kind [lmap {master count} [lsort -stride 2 [dict get $kinds]] { format "%s %d" [regsub {^sky130_fd_sc_hd__} $master {}] $count }]
set groups_with_tie [llength [lmap cells [dict values $groups] {
    if {[llength [lmap inst $cells { if {[[$inst getMaster] getName] eq $tie_master} { set inst } else continue }]] == 1} { set cells } else continue
}]]
result [expr {[dict size $mixes] == 1 && $groups_with_tie == [dict size $groups]}] "groups" \
    "[dict size $groups] groups, [llength $spares] cells and [llength $ties] ties ([join $by_kind {, }])"
if {[dict size $mixes] > 1} {
    dict for {mix names} $mixes { puts "      [llength $names] groups ([lrange $names 0 4]) with [llength $mix] cells" }
}

set share [expr {100.0 * [llength $spares] / [llength $logic]}]
result [expr {$share >= $share_low && $share <= $share_high}] "share of logic cells" \
    [format "%d spare cells against %d logic cells, %.2f%%" [llength $spares] [llength $logic] $share]

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Distance from each logic cell's centre to the centre of the nearest group, the
# mean of its cells' centres.
set worst 0.0
set worst_cell ""
set worst_group ""
set beyond 0
foreach inst $logic {
    lassign [centre $inst] x y
    set nearest Inf
    set nearest_group ""
    dict for {group point} $centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $reach} { incr beyond }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $inst
        set worst_group $nearest_group
    }
}
lassign [centre $worst_cell] worst_x worst_y
result [expr {$beyond == 0}] "reach" [format "%d of %d logic cells over %.0f um from a group, worst %.1f um: %s at (%.1f, %.1f), group %s" \
    $beyond [llength $logic] $reach $worst [$worst_cell getName] $worst_x $worst_y $worst_group]

# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------

proc drivers {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }
}

# Active-low inputs (names ending in _B) sit on the tie's HI side, the others on LO.
set untied {}
set open_fails {}
foreach inst $spares {
    set group [lindex [regexp -inline "^${prefix}_(\[^_\]+)_" [$inst getName]] 1]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set wanted [expr {[string match *_B $pin] ? "HI" : "LO"}]
            set source [expr {$net eq "NULL" ? {} : [drivers $net]}]
            set tied 0
            if {[llength $source] == 1 && ![llength [$net getBTerms]]} {
                set driver [lindex $source 0]
                set tied [expr {[[[$driver getInst] getMaster] getName] eq $tie_master
                                && [[$driver getMTerm] getName] eq $wanted}]
            }
            if {!$tied} { lappend untied "[$inst getName]/$pin" }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend open_fails "[$inst getName]/$pin"
            }
        }
    }
}
set foreign {}
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            if {[lsearch -exact $spares [$load getInst]] < 0} { lappend foreign "[[$load getInst] getName]/[[$load getMTerm] getName]" }
        }
    }
}
result [expr {![llength $untied]}] "inputs tied" [listed $untied "spare inputs off their tie"]
result [expr {![llength $foreign]}] "ties feed only spares" [listed $foreign "other pins on spare ties"]
result [expr {![llength $open_fails]}] "outputs open" [listed $open_fails "spare outputs loaded"]

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} { set iterm } else continue
    }
}

# Nets reached from the clock ports through buffers, inverters and clock gates,
# and every net marked as a clock.
set clock_nets [dict create]
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail_run "no clock port $port" }
    lappend queue [$bterm getNet]
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend queue $net }
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set outputs [signal_pins $inst Output]
        set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
        if {!$gate && ([llength [signal_pins $inst Input]] != 1 || [llength $outputs] != 1)} continue
        foreach output $outputs {
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Links from each scan_in port through SCD pins and the buffers between them.
set chain_nets [dict create]
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail_run "no scan_in\[$chain\] port" }
    set queue [list [$bterm getNet]]
    set flops 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $chain_nets [$net getName]]} continue
        dict set chain_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                incr flops
                set next [[$inst findITerm Q] getNet]
            } elseif {[llength [signal_pins $inst Input]] == 1 && [llength [signal_pins $inst Output]] == 1} {
                set next [[lindex [signal_pins $inst Output] 0] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} { lappend queue $next }
        }
    }
    if {!$flops} { fail_run "scan chain $chain has no flop" }
    incr chained $flops
}

set clocked {}
set scanned {}
foreach inst $spares {
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm SCE] ne "NULL"} { lappend scanned [$inst getName] }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[dict exists $clock_nets [$net getName]]} { lappend clocked "[$inst getName]/[[$iterm getMTerm] getName]" }
        if {[dict exists $chain_nets [$net getName]]} { lappend scanned [$inst getName] }
    }
}
set flops [llength [lmap inst $spares { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }]]
result [expr {![llength $clocked]}] "off the clock nets" \
    [listed $clocked "pins of the $flops spare flops on the [dict size $clock_nets] clock nets"]
result [expr {![llength $scanned]}] "out of the scan chains" \
    [listed [lsort -unique $scanned] "spares on the $scan_chains chains of $chained flops"]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "SPARE CHECK FAILED: $misses misses"
    exit 1
}
puts "SPARE CHECK PASSED"
exit 0
