# ==============================================================================
# handoff_grid.tcl
# Chip met5 grid drawn over the two-copy top
# ==============================================================================

# The caller sets tech_lef, cell_lef, block_lef, top_def, notes, grid_section,
# grid_shift and work_dir.

set failures 0
proc finding {passed text} {
    global failures
    if {$passed} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc stop {text} {
    global failures
    puts "FAIL  $text"
    puts "DONE grid [incr failures] failures"
    exit 1
}

foreach input [list $tech_lef $cell_lef $block_lef $top_def $notes] {
    if {![file readable $input] || [file size $input] == 0} { stop "missing input $input" }
}
if {![string is double -strict $grid_shift]} { stop "grid shift '$grid_shift' is not a number" }

# ------------------------------------------------------------------------------
# Strap table of the integration notes
# ------------------------------------------------------------------------------

# The figures come from the first table of the section named by grid_section
# (section 7, Power, for nleq), one column a net, so that the notes and this
# check read the same numbers. A section ends at the next numbered title of
# any level.
set source [open $notes]
set lines [split [read $source] "\n"]
close $source

set first -1
set last [llength $lines]
for {set i 0} {$i < [llength $lines] - 1} {incr i} {
    set line [lindex $lines $i]
    set underline [regexp {^(=+|-+)$} [lindex $lines [expr {$i + 1}]]]
    if {$first < 0 && $line eq $grid_section && $underline} {
        set first [expr {$i + 2}]
    } elseif {$first >= 0 && [regexp {^[0-9]+(\.[0-9]+)*\.? } $line] && $underline} {
        set last $i
        break
    }
}
if {$first < 0} { stop "no section '$grid_section' in $notes" }

set rulers {}
for {set i $first} {$i < $last} {incr i} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $i]]} { lappend rulers $i }
}
if {[llength $rulers] < 3} { stop "no table in section '$grid_section' of $notes" }
lassign $rulers top_ruler header_ruler bottom_ruler

set columns {}
foreach span [regexp -all -inline -indices {=+} [lindex $lines $top_ruler]] {
    lappend columns [lindex $span 0]
}
proc cells {line columns} {
    set values {}
    set count [llength $columns]
    for {set c 0} {$c < $count} {incr c} {
        set from [lindex $columns $c]
        set to [expr {$c + 1 < $count ? [lindex $columns [expr {$c + 1}]] - 1 : "end"}]
        lappend values [string trim [string range $line $from $to]]
    }
    return $values
}

set nets [lrange [cells [lindex $lines [expr {$top_ruler + 1}]] $columns] 1 end]
if {[lsort $nets] ne {VDD VSS}} { stop "the strap table of $notes has columns {$nets}, not VSS and VDD" }

set keys {
    "Direction"                     direction
    "Width (um)"                    width
    "Pitch (um)"                    pitch
    "Lowest center line (um)"       lowest
    "Highest center line (um)"      highest
    "Straps"                        count
    "Start in x (um)"               start
    "End in x (um)"                 end
    "Chip strap width, least (um)"  least
    "Chip strap width, most (um)"   most
}
set table [dict create]
for {set i [expr {$header_ruler + 1}]} {$i < $bottom_ruler} {incr i} {
    set line [lindex $lines $i]
    set values [cells $line $columns]
    set key [lindex $values 0]
    if {![dict exists $keys $key] || [llength $values] != [llength $nets] + 1} {
        stop "unparsed line [expr {$i + 1}] of $notes: '$line'"
    }
    foreach net $nets value [lrange $values 1 end] {
        set name [dict get $keys $key]
        set readable [expr {$name eq "direction" ? $value eq "horizontal" : [string is double -strict $value]}]
        if {$name eq "count"} { set readable [string is integer -strict $value] }
        if {!$readable} {
            stop "unparsed line [expr {$i + 1}] of $notes: '$line'"
        }
        dict set table $net $name $value
    }
}
foreach net $nets {
    foreach name [dict values $keys] {
        if {![dict exists $table $net $name]} { stop "the strap table of $notes gives no $name for $net" }
    }
    dict with table $net {
        puts [format "INFO  notes: %s straps %.2f um wide, pitch %.2f um, center lines %.2f to %.2f um" \
            $net $width $pitch $lowest $highest]
    }
}

# ------------------------------------------------------------------------------
# Views and top
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $top_def

set db [ord::get_db]
set micron [[$db getTech] getDbUnitsPerMicron]
set met5 [[$db getTech] findLayer met5]
set spacing [$met5 getSpacing]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
proc dbu {value} {
    global micron
    return [expr {round($value * $micron)}]
}

set master [$db findMaster nleq]
if {$master eq "NULL" || $master eq ""} { stop "macro nleq not found in $block_lef" }
set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "nleq"} { lappend copies $inst }
}
if {[llength $copies] != 2} { stop "[llength $copies] copies of nleq in $top_def, not 2" }

# ------------------------------------------------------------------------------
# Block straps against the table
# ------------------------------------------------------------------------------

proc met5_boxes {boxes} {
    global met5
    set found {}
    foreach box $boxes {
        if {[$box getTechLayer] eq $met5} { lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return $found
}

set table_matches 1
set lef_count 0
foreach net $nets {
    set mterm [$master findMTerm $net]
    set pins {}
    if {$mterm ne "NULL" && $mterm ne ""} {
        foreach mpin [$mterm getMPins] { lappend pins {*}[met5_boxes [$mpin getGeometry]] }
    }
    incr lef_count [llength $pins]
    set figures [dict get $table $net]
    set count [dict get $figures count]
    set half [expr {[dbu [dict get $figures width]] / 2}]
    set expected {}
    for {set k 0} {$k < $count} {incr k} {
        set center [dbu [expr {[dict get $figures lowest] + $k * [dict get $figures pitch]}]]
        lappend expected [list [dbu [dict get $figures start]] [expr {$center - $half}] \
                               [dbu [dict get $figures end]] [expr {$center + $half}]]
    }
    set top_center [dbu [expr {[dict get $figures lowest] + ($count - 1) * [dict get $figures pitch]}]]
    if {[lsort $pins] ne [lsort $expected] || $top_center != [dbu [dict get $figures highest]]} {
        set table_matches 0
    }
}
finding $table_matches "the $lef_count met5 pin shapes of the LEF are the straps of the notes' table"

# ------------------------------------------------------------------------------
# Pins and obstructions of both copies
# ------------------------------------------------------------------------------

proc placed {inst rects} {
    set transform [$inst getTransform]
    set result {}
    foreach rect $rects {
        set box [odb::new_Rect {*}$rect]
        $transform apply $box
        lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $result
}

set pins {}
set obstructions {}
set pitch [dbu [dict get $table VSS pitch]]
foreach inst $copies {
    foreach net $nets {
        set mterm [$master findMTerm $net]
        foreach mpin [$mterm getMPins] {
            foreach rect [placed $inst [met5_boxes [$mpin getGeometry]]] { lappend pins [list $net $rect] }
        }
    }
    lappend obstructions {*}[placed $inst [met5_boxes [$master getObstructions]]]
    set box [$inst getBBox]
    puts [format "INFO  %s at (%.2f, %.2f) %s, y origin %.2f um above a whole pitch of the top" \
        [$inst getName] [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [$inst getOrient] [expr {double([$box yMin] % $pitch) / $micron}]]
}
puts "INFO  [llength $pins] met5 pin shapes and [llength $obstructions] met5 obstructions in both copies"

# ------------------------------------------------------------------------------
# Chip straps
# ------------------------------------------------------------------------------

# The chip's VSS reference line lies at the lowest VSS center line of the table
# above the top's origin, so a copy placed a whole number of pitches up has its
# straps on the chip's.
proc chip_straps {width_key shift} {
    global table nets die
    set straps {}
    foreach net $nets {
        set figures [dict get $table $net]
        set half [expr {[dbu [dict get $figures $width_key]] / 2}]
        set pitch [dbu [dict get $figures pitch]]
        set offset [expr {[dbu [dict get $figures lowest]] + [dbu $shift]}]
        set low [expr {int(ceil(double([$die yMin] + $half - $offset) / $pitch))}]
        set high [expr {int(floor(double([$die yMax] - $half - $offset) / $pitch))}]
        for {set n $low} {$n <= $high} {incr n} {
            set center [expr {$offset + $n * $pitch}]
            lappend straps [list $net [list [$die xMin] [expr {$center - $half}] [$die xMax] [expr {$center + $half}]]]
        }
    }
    return $straps
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc covers {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx1 && $ay1 <= $by1 && $bx2 <= $ax2 && $by2 <= $ay2}]
}
proc closer {a b limit} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    return [expr {hypot($dx, $dy) < $limit}]
}

if {$grid_shift != 0} {
    puts [format "INFO  chip straps drawn %.3f um above the positions of the notes" $grid_shift]
}
set um [expr {double($micron)}]
foreach width_key {least most} {
    set straps [chip_straps $width_key $grid_shift]
    set label [format "chip straps %.2f um wide" [dict get $table VSS $width_key]]

    set covered 0
    set crossed 0
    set near 0
    foreach pin $pins {
        lassign $pin pin_net pin_rect
        set own 0
        foreach strap $straps {
            lassign $strap net rect
            if {$net eq $pin_net} {
                if {[covers $rect $pin_rect]} { set own 1 }
            } elseif {[touches $rect $pin_rect]} {
                incr crossed
            } elseif {[closer $rect $pin_rect $spacing]} {
                incr near
            }
        }
        incr covered $own
    }
    set blocked 0
    foreach obstruction $obstructions {
        foreach strap $straps {
            if {[closer [lindex $strap 1] $obstruction $spacing]} { incr blocked }
        }
    }
    set crowded 0
    foreach a $straps {
        foreach b $straps {
            if {[lindex $a 0] ne [lindex $b 0] && [closer [lindex $a 1] [lindex $b 1] $spacing]} { incr crowded }
        }
    }
    set crowded [expr {$crowded / 2}]

    puts "INFO  $label: [llength $straps] straps across the top"
    finding [expr {[llength $pins] > 0 && $covered == [llength $pins]}] \
        "$label: $covered of [llength $pins] met5 pin shapes covered by a strap of their own net"
    finding [expr {$crossed == 0}] "$label: $crossed strap and pin pairs of different nets touch"
    finding [expr {$near == 0}] \
        [format "%s: %d strap and pin pairs of different nets closer than %.2f um" $label $near [expr {$spacing / $um}]]
    finding [expr {$crowded == 0}] \
        [format "%s: %d strap pairs of different nets closer than %.2f um" $label $crowded [expr {$spacing / $um}]]
    finding [expr {$blocked == 0}] \
        [format "%s: %d strap and obstruction pairs touching or closer than %.2f um" $label $blocked [expr {$spacing / $um}]]

    # Straps as special wiring, for a picture of the top
    foreach net $nets {
        set db_net [$block findNet $net]
        if {$db_net eq "NULL" || $db_net eq ""} {
            set db_net [odb::dbNet_create $block $net]
            $db_net setSpecial
            $db_net setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
            foreach inst $copies {
                set iterm [$inst findITerm $net]
                $iterm connect $db_net
                $iterm setSpecial
            }
        }
        foreach wire [$db_net getSWires] { odb::dbSWire_destroy $wire }
        set wire [odb::dbSWire_create $db_net ROUTED]
        foreach strap $straps {
            lassign $strap strap_net rect
            if {$strap_net eq $net} { odb::dbSBox_create $wire $met5 {*}$rect STRIPE }
        }
    }
    write_def $work_dir/nleq_pair_grid_$width_key.def
}

puts "DONE grid $failures failures"
if {$failures > 0} { exit 1 }
