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
    foreach variable {SPARE_PREFIX SPARE_REACH SPARE_SHARE SPARE_REPORT} {
        if {![info exists ::env($variable)] || $::env($variable) eq ""} { error "$variable is not set" }
    }
    set prefix $::env(SPARE_PREFIX)
    set reach  $::env(SPARE_REACH)
    set report_file [file normalize $::env(SPARE_REPORT)]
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
set spare_group [dict create]
set spare_kind [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp "^${prefix}_(\[^_\]+)_(.+)\$" [$inst getName] -> group kind]} {
        dict lappend groups $group $inst
        dict set spare_group [$inst getName] $group
        if {$master_name eq $tie_master} {
            lappend ties $inst
        } else {
            lappend spares $inst
            dict set spare_kind [$inst getName] [regsub {_\d+$} $kind {}]
        }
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
set logic_points [lmap inst $logic { concat [list $inst] [centre $inst] }]

proc farthest {centres} {
    set worst 0.0
    set worst_cell ""
    set worst_group ""
    set beyond 0
    foreach point $::logic_points {
        lassign $point inst x y
        set nearest Inf
        set nearest_group ""
        dict for {group centre} $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $::reach} { incr beyond }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $inst
            set worst_group $nearest_group
        }
    }
    list $worst $worst_cell $worst_group $beyond
}

lassign [farthest $centres] worst worst_cell worst_group beyond
lassign [centre $worst_cell] worst_x worst_y
result [expr {$beyond == 0}] "reach" [format "%d of %d logic cells over %.0f um from a group, worst %.1f um: %s at (%.1f, %.1f), group %s" \
    $beyond [llength $logic] $reach $worst [$worst_cell getName] $worst_x $worst_y $worst_group]

# ------------------------------------------------------------------------------
# Use of the spares
# ------------------------------------------------------------------------------

proc loaded {net} {
    expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}
}

set tie_nets [dict create]
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict lappend tie_nets [dict get $spare_group [$inst getName]] [[$iterm getNet] getName]
        }
    }
}

# A spare is used once an input leaves its group's tie nets or its output drives
# a pin or port. The value is the net it drives.
set used [dict create]
foreach inst $spares {
    set group [dict get $spare_group [$inst getName]]
    set own [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {}}]
    set moved 0
    set drives ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net ne "NULL" && [$net getName] ni $own} { set moved 1 }
        } elseif {[$iterm isOutputSignal] && [loaded $net]} {
            set drives [$net getName]
        }
    }
    if {$moved || $drives ne ""} { dict set used [$inst getName] $drives }
}

# Kinds in the order of the flow's mix, then any other found.
set kind_order [lmap {kind master count} $spare_mix { set kind }]
foreach kind [lsort -unique [dict values $spare_kind]] {
    if {$kind ni $kind_order} { lappend kind_order $kind }
}
set left [dict create]
set kind_cells [dict create]
set kind_used [dict create]
set group_used [dict create]
foreach inst $spares {
    set name [$inst getName]
    set group [dict get $spare_group $name]
    set kind [dict get $spare_kind $name]
    dict incr kind_cells $kind
    if {[dict exists $used $name]} {
        dict incr kind_used $kind
        set drives [dict get $used $name]
        set label [string range $name [string length "${prefix}_${group}_"] end]
        dict lappend group_used $group [expr {$drives eq "" ? "$label drives nothing" : "$label drives $drives"}]
    } else {
        dict set left $group $kind [expr {[dict exists $left $group $kind] ? [dict get $left $group $kind] + 1 : 1}]
    }
}

# Reach of each kind over the groups that still hold a free one. Kinds left in
# the same groups share one pass over the logic cells.
set kind_reach [dict create]
set passes [dict create]
foreach kind $kind_order {
    set holders [lsort [lmap group [dict keys $groups] {
        if {[dict exists $left $group $kind]} { set group } else continue
    }]]
    if {![llength $holders]} {
        dict set kind_reach $kind {}
        continue
    }
    if {![dict exists $passes $holders]} {
        if {[llength $holders] == [dict size $groups]} {
            dict set passes $holders [list $worst $worst_cell $worst_group $beyond]
        } else {
            dict set passes $holders [farthest [dict filter $centres script {group point} { expr {$group in $holders} }]]
        }
    }
    dict set kind_reach $kind [concat [llength $holders] [dict get $passes $holders]]
}

# ------------------------------------------------------------------------------
# Report of used and free spares
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Spare use of $layout: [dict size $used] of [llength $spares] spare cells used, [dict size $groups] groups" ""
lappend lines [format "%-6s %9s %9s  %-48s %s" Group "x um" "y um" Left Used]
foreach group [lsort [dict keys $groups]] {
    lassign [dict get $centres $group] x y
    set free {}
    foreach kind $kind_order {
        if {![dict exists $left $group $kind]} continue
        set count [dict get $left $group $kind]
        lappend free [expr {$count > 1 ? "$kind $count" : $kind}]
    }
    set free [expr {[llength $free] ? [join $free {, }] : "none"}]
    set taken [expr {[dict exists $group_used $group] ? [join [dict get $group_used $group] {, }] : "none"}]
    lappend lines [format "%-6s %9.1f %9.1f  %-48s %s" $group $x $y $free $taken]
}
lappend lines "" [format "%-6s %6s %5s %5s %7s %9s  %s" Kind Cells Used Left Groups "Reach um" "Farthest logic cell"]
set short {}
foreach kind $kind_order {
    set cells [expr {[dict exists $kind_cells $kind] ? [dict get $kind_cells $kind] : 0}]
    set taken [expr {[dict exists $kind_used $kind] ? [dict get $kind_used $kind] : 0}]
    if {[llength [dict get $kind_reach $kind]]} {
        lassign [dict get $kind_reach $kind] holders far far_cell far_group far_beyond
        lappend lines [format "%-6s %6d %5d %5d %7d %9.1f  %s, group %s" $kind $cells $taken [expr {$cells - $taken}] \
            $holders $far [$far_cell getName] $far_group]
        if {$far_beyond} { lappend short "$kind ($far_beyond cells)" }
    } else {
        lappend lines [format "%-6s %6d %5d %5d %7d %9s  %s" $kind $cells $taken 0 0 none -]
        lappend short "$kind (no free cell)"
    }
}
lappend lines "" "Reach of a kind is the largest distance from a logic cell to the nearest group with a free cell of that kind."
if {[llength $short]} {
    lappend lines "Kinds with logic cells over $reach um from a free cell: [join $short {, }]"
}

# Inputs of other cells that a change tied off to a group's tie nets
set tied_off [dict create]
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm || [lsearch -exact $spares [$load getInst]] >= 0} continue
            dict lappend tied_off [dict get $spare_group [$inst getName]] \
                "[[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
        }
    }
}
lappend lines "" "Inputs of other cells tied off to spare ties: [llength [concat {*}[dict values $tied_off]]]"
foreach group [lsort -dictionary [dict keys $tied_off]] {
    foreach entry [dict get $tied_off $group] {
        lappend lines [format "  %-6s %s" $group $entry]
    }
}

if {[catch {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
} message]} {
    fail_run "report not written: $message"
}

# The checks below take the used cells from the report as written.
set named [dict create]
set channel [open $report_file]
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+) } $line -> group] || ![dict exists $groups $group]} continue
    foreach {-> label} [regexp -all -inline {(\S+) drives } $line] {
        dict set named ${prefix}_${group}_$label 1
    }
}
close $channel
if {[lsort [dict keys $named]] ne [lsort [dict keys $used]]} {
    fail_run "[dict size $named] used cells read back from $report_file, [dict size $used] found"
}

# ------------------------------------------------------------------------------
# Ties and open outputs
# ------------------------------------------------------------------------------

proc drivers {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }
}

# Active-low inputs (names ending in _B) sit on the tie's HI side, the others on
# LO. Cells named used in the report are left to the wiring check below.
set untied {}
set open_fails {}
foreach inst $spares {
    if {[dict exists $named [$inst getName]]} continue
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
# A tie may also hold inputs that a change tied off, but never another driver.
set foreign {}
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isOutputSignal]} continue
            lappend foreign "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        if {[llength [$net getBTerms]]} { lappend foreign "port on [$net getName]" }
    }
}
set free [expr {[llength $spares] - [dict size $named]}]
result [expr {![llength $untied]}] "inputs tied" [listed $untied "inputs of the $free free spares off their tie"]
result [expr {![llength $foreign]}] "ties drive alone" [listed $foreign "other drivers on spare ties"]
result [expr {![llength $open_fails]}] "outputs open" [listed $open_fails "outputs of the $free free spares loaded"]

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

# A used flop is clocked from a clock net, and a used cell can read a chain
# flop's output, which the chain walk counts as a chain net.
set clocked {}
set scanned {}
foreach inst $spares {
    set taken [dict exists $named [$inst getName]]
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm SCE] ne "NULL"} { lappend scanned [$inst getName] }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $clock_nets [$net getName]] && !($taken && $pin eq "CLK")} { lappend clocked "[$inst getName]/$pin" }
        if {[dict exists $chain_nets [$net getName]] && !$taken} { lappend scanned [$inst getName] }
    }
}
set flops [llength [lmap inst $spares { if {[$inst findITerm CLK] ne "NULL"} { set inst } else continue }]]
result [expr {![llength $clocked]}] "off the clock nets" \
    [listed $clocked "pins of the $flops spare flops on the [dict size $clock_nets] clock nets"]
result [expr {![llength $scanned]}] "out of the scan chains" \
    [listed [lsort -unique $scanned] "spares on the $scan_chains chains of $chained flops"]

# ------------------------------------------------------------------------------
# Wiring of the used spares
# ------------------------------------------------------------------------------

proc source_count {net} {
    expr {[llength [drivers $net]] + [llength [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue
    }]]}
}

# A used cell drives a load from an input moved off the ties, every input is on
# a net with one driver, and a flop is clocked.
set faults {}
foreach name [lsort [dict keys $named]] {
    set inst [$block findInst $name]
    set group [dict get $spare_group $name]
    set own [expr {[dict exists $tie_nets $group] ? [dict get $tie_nets $group] : {}}]
    set problems {}
    set moved 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                lappend problems "$pin open"
                continue
            }
            if {[$net getName] in $own} {
                if {$pin eq "CLK"} { lappend problems "CLK tied" }
                continue
            }
            set moved 1
            if {[source_count $net] != 1} { lappend problems "$pin on [source_count $net] drivers" }
            if {$pin eq "CLK" && ![dict exists $clock_nets [$net getName]]} { lappend problems "CLK off the clock nets" }
        } elseif {[$iterm isOutputSignal]} {
            if {![loaded $net]} {
                lappend problems "$pin drives nothing"
            } elseif {[source_count $net] != 1} {
                lappend problems "$pin on [source_count $net] drivers"
            }
        }
    }
    if {!$moved} { lappend problems "every input on the ties" }
    if {[llength $problems]} { lappend faults "$name ([join $problems {, }])" }
}
result [expr {![llength $faults]}] "used spares wired" \
    "[dict size $named] used, [llength $faults] wrong[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

puts ""
foreach line $lines { puts $line }
puts ""

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "SPARE CHECK FAILED: $misses misses"
    exit 1
}
puts "SPARE CHECK PASSED"
exit 0
