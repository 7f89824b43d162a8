# ==============================================================================
# spares.tcl
# Spare cell groups for metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Rows, macros and channels
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
         [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [box_um [$inst getBBox]] }
}
set channel_boxes [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]

# Channel rectangles that continue one another are joined, so that a long channel
# gets its groups spaced over its whole length.
proc join_boxes {boxes} {
    set joined 1
    while {$joined} {
        set joined 0
        set count [llength $boxes]
        for {set i 0} {$i < $count && !$joined} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count && !$joined} {incr j} {
                lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
                lassign [lindex $boxes $j] bx0 by0 bx1 by1
                set box {}
                if {abs($ay0 - $by0) < 0.001 && abs($ay1 - $by1) < 0.001 && $ax0 <= $bx1 + 0.001 && $bx0 <= $ax1 + 0.001} {
                    set box [list [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1]
                } elseif {abs($ax0 - $bx0) < 0.001 && abs($ax1 - $bx1) < 0.001 && $ay0 <= $by1 + 0.001 && $by0 <= $ay1 + 0.001} {
                    set box [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]]
                }
                if {[llength $box]} {
                    set boxes [lreplace [lreplace $boxes $j $j] $i $i $box]
                    set joined 1
                }
            }
        }
    }
    return $boxes
}

proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

# A group spans about two rows and 24 um.
set group_half_width  12.0
set group_half_height 6.0

proc group_fits {x y {channels 0}} {
    global core_x0 core_y0 core_x1 core_y1 group_half_width group_half_height macro_boxes channel_boxes spare_edge_margin
    set x0 [expr {$x - $group_half_width}]
    set y0 [expr {$y - $group_half_height}]
    set x1 [expr {$x + $group_half_width}]
    set y1 [expr {$y + $group_half_height}]
    if {$x0 - $spare_edge_margin < $core_x0 || $x1 + $spare_edge_margin > $core_x1} { return 0 }
    if {$y0 < $core_y0 || $y1 > $core_y1} { return 0 }
    if {[overlaps $x0 $y0 $x1 $y1 $macro_boxes]} { return 0 }
    if {!$channels && [overlaps $x0 $y0 $x1 $y1 $channel_boxes]} { return 0 }
    return 1
}

# The nearest place within limit where a group fits, searched on the sampling grid.
proc nearest_fit {x y limit {channels 0}} {
    global spare_sample
    set step [expr {$spare_sample / 2.0}]
    set rings [expr {int(ceil($limit / $step))}]
    for {set ring 0} {$ring <= $rings} {incr ring} {
        set best {}
        set best_distance Inf
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance <= $limit && $distance < $best_distance && [group_fits $px $py $channels]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {[llength $best]} { return $best }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Sample points cover the rows outside the macros, channels included, since the
# repairs and the port buffers put cells there too.
set reach   [expr {$spare_pitch / sqrt(3.0)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_sample))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $spare_sample))}]
array set sample {}
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $spare_sample}]
    for {set j 0} {$j < $lines} {incr j} {
        set y [expr {$core_y0 + ($j + 0.5) * $spare_sample}]
        if {[overlaps $x $y $x $y $macro_boxes]} continue
        set sample($i,$j) [expr {[overlaps $x $y $x $y $channel_boxes] ? "channel" : "open"}]
    }
}
array set covered {}

set groups {}
proc add_group {x y where} {
    global groups reach spare_sample core_x0 core_y0 columns lines sample covered
    lappend groups [list $x $y $where]
    set span [expr {int(ceil($reach / $spare_sample))}]
    set ci [expr {int(($x - $core_x0) / $spare_sample)}]
    set cj [expr {int(($y - $core_y0) / $spare_sample)}]
    for {set i [expr {max(0, $ci - $span - 1)}]} {$i <= min($columns - 1, $ci + $span + 1)} {incr i} {
        for {set j [expr {max(0, $cj - $span - 1)}]} {$j <= min($lines - 1, $cj + $span + 1)} {incr j} {
            if {![info exists sample($i,$j)]} continue
            set px [expr {$core_x0 + ($i + 0.5) * $spare_sample}]
            set py [expr {$core_y0 + ($j + 0.5) * $spare_sample}]
            if {hypot($px - $x, $py - $y) <= $reach} { set covered($i,$j) 1 }
        }
    }
}

proc uncovered {kinds} {
    global sample covered core_x0 core_y0 spare_sample
    set points {}
    foreach key [lsort -dictionary [array names sample]] {
        if {[info exists covered($key)] || $sample($key) ni $kinds} continue
        lassign [split $key ,] i j
        lappend points [list [expr {$core_x0 + ($i + 0.5) * $spare_sample}] [expr {$core_y0 + ($j + 0.5) * $spare_sample}]]
    }
    return $points
}

# Lattice sites that fall on a macro or a channel move to the nearest free place
# within a third of the pitch, or are dropped.
set row_pitch [expr {$spare_pitch * sqrt(3.0) / 2.0}]
for {set row 0; set y [expr {$core_y0 + $row_pitch / 2.0}]} {$y < $core_y1} {incr row; set y [expr {$y + $row_pitch}]} {
    set x [expr {$core_x0 + ($row % 2 ? 0.75 : 0.25) * $spare_pitch}]
    for {} {$x < $core_x1} {set x [expr {$x + $spare_pitch}]} {
        set site [nearest_fit $x $y [expr {$spare_pitch / 3.0}]]
        if {[llength $site]} { add_group {*}$site open }
    }
}

# Points left out of reach get a group at the middle of their cluster, outside the
# channels first, then inside them where no free place reaches.
proc fill_reach {kinds channels} {
    global reach
    for {set round 0} {$round < 200} {incr round} {
        set points [uncovered $kinds]
        if {![llength $points]} return
        set placed 0
        foreach first $points {
            lassign $first fx fy
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach point $points {
                lassign $point px py
                if {hypot($px - $fx, $py - $fy) > $reach} continue
                set sum_x [expr {$sum_x + $px}]
                set sum_y [expr {$sum_y + $py}]
                incr count
            }
            set site [nearest_fit [expr {$sum_x / $count}] [expr {$sum_y / $count}] $reach $channels]
            if {![llength $site] || hypot([lindex $site 0] - $fx, [lindex $site 1] - $fy) > $reach} {
                set site [nearest_fit $fx $fy $reach $channels]
            }
            if {[llength $site]} {
                add_group {*}$site [expr {$channels ? "channel" : "open"}]
                set placed 1
                break
            }
        }
        if {!$placed} return
    }
}

fill_reach open 0

# Channels out of reach of the free rows get groups along their middle, spaced so
# that both edges of the channel stay within reach.
foreach box [join_boxes $channel_boxes] {
    lassign $box x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set half [expr {($along_x ? $y1 - $y0 : $x1 - $x0) / 2.0}]
    set spacing [expr {2.0 * sqrt($reach * $reach - $half * $half)}]
    set length [expr {$along_x ? $x1 - $x0 : $y1 - $y0}]
    set start {}
    for {set t 0.0} {$t <= $length + 0.001} {set t [expr {$t + $spare_sample / 2.0}]} {
        set px [expr {$along_x ? $x0 + $t : ($x0 + $x1) / 2.0}]
        set py [expr {$along_x ? ($y0 + $y1) / 2.0 : $y0 + $t}]
        set open_end [expr {$t > $length - 0.001}]
        set out 0
        foreach offset [list -$half $half] {
            set ex [expr {$along_x ? $px : $px + $offset}]
            set ey [expr {$along_x ? $py + $offset : $py}]
            set distance Inf
            foreach group $groups {
                set distance [expr {min($distance, hypot([lindex $group 0] - $ex, [lindex $group 1] - $ey))}]
            }
            if {$distance > $reach} { set out 1 }
        }
        if {$out && ![llength $start]} { set start $t }
        if {(!$out || $open_end) && [llength $start]} {
            set stop [expr {$out ? $t : $t - $spare_sample / 2.0}]
            set count [expr {max(1, int(ceil(($stop - $start) / $spacing)))}]
            for {set k 0} {$k < $count} {incr k} {
                set s [expr {$start + ($k + 0.5) * ($stop - $start) / $count}]
                set gx [expr {$along_x ? $x0 + $s : ($x0 + $x1) / 2.0}]
                set gy [expr {$along_x ? ($y0 + $y1) / 2.0 : $y0 + $s}]
                set site [nearest_fit $gx $gy $half 1]
                if {[llength $site]} { add_group {*}$site channel }
            }
            set start {}
        }
    }
}
fill_reach {open channel} 1

set missed [llength [uncovered {open channel}]]
if {$missed} {
    error "spares: $missed sample points of the rows lie over [format %.0f $reach] um from every group"
}

# ------------------------------------------------------------------------------
# Row index of fixed cells
# ------------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    lappend rows [list $y0 $x0 $x1 $row]
}
set rows [lsort -real -index 0 $rows]
set row_height [expr {[[[lindex $rows 0 3] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex $rows 0 3] getSite] getWidth] / double($dbu)}]

array set fixed {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    for {set y [expr {$core_y0 + floor(($y0 - $core_y0) / $row_height + 1e-6) * $row_height}]} {$y < $y1 - 0.001} \
            {set y [expr {$y + $row_height}]} {
        lappend fixed([format %.3f $y]) [list $x0 $x1]
    }
}

# The first site at or after x where a cell of this width, with pad free on both
# sides, fits the row between fixed cells.
proc free_site {row x width pad} {
    global fixed site_width
    lassign $row y row_x0 row_x1
    set x [expr {$row_x0 + ceil(($x - $row_x0) / $site_width - 1e-6) * $site_width}]
    set key [format %.3f $y]
    set moved 1
    while {$moved} {
        set moved 0
        if {$x - $pad < $row_x0 - 0.001 || $x + $width + $pad > $row_x1 + 0.001} { return {} }
        if {![info exists fixed($key)]} break
        foreach span $fixed($key) {
            lassign $span x0 x1
            if {$x - $pad < $x1 - 0.001 && $x + $width + $pad > $x0 + 0.001} {
                set x [expr {$row_x0 + ceil(($x1 + $pad - $row_x0) / $site_width - 1e-6) * $site_width}]
                set moved 1
            }
        }
    }
    return $x
}

proc row_at {x y} {
    foreach row $::rows {
        lassign $row row_y row_x0 row_x1
        if {abs($row_y - $y) < 0.001 && $x >= $row_x0 && $x < $row_x1} { return $row }
    }
    return {}
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set database [ord::get_db]
proc spare_master {name} {
    set found [$::database findMaster $name]
    if {$found eq "NULL"} { error "spares: no master $name" }
    return $found
}
set tie [spare_master $tie_master]

# Flops go on the lower row, the gates and the tie on the upper one. Active-low
# inputs (names ending in _B) are tied high and the others low. The tie keeps a
# free site on both sides between spare cells of its own group, since conb_1
# beside some cells breaks npc.2.
# Spares are placed on legal sites as FIRM, so that no later legalization moves
# them and a metal-only change finds each where the hand-off list puts it.
set lower {}
set upper {}
foreach {kind name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        set entry [list $kind $index [spare_master $name]]
        if {[[lindex $entry 2] findMTerm CLK] ne "NULL"} { lappend lower $entry } else { lappend upper $entry }
    }
}
set upper [linsert $upper end-1 [list tie {} $tie]]

proc place_line {row entries x group} {
    global block site_width spare_prefix dbu fixed
    set key [format %.3f [lindex $row 0]]
    set placed {}
    foreach entry $entries {
        lassign $entry kind index master
        set width [expr {[$master getWidth] / double($dbu)}]
        set pad [expr {$kind eq "tie" ? $site_width : 0.0}]
        set x [free_site $row [expr {$x + $pad}] $width $pad]
        if {$x eq ""} { return {} }
        set name [expr {$kind eq "tie" ? "${spare_prefix}_${group}_tie" : "${spare_prefix}_${group}_${kind}_$index"}]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [[lindex $row 3] getOrient]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round([lindex $row 0] * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend fixed($key) [list $x [expr {$x + $width}]]
        lappend placed $inst
        set x [expr {$x + $width + $pad}]
    }
    return $placed
}

proc line_width {entries} {
    set width 0.0
    foreach entry $entries {
        set width [expr {$width + [[lindex $entry 2] getWidth] / double($::dbu)}]
    }
    return $width
}

set spares {}
set ties {}
set tie_nets {}
set counts [dict create]
set number 0
foreach group $groups {
    lassign $group x y where
    set name [format g%02d $number]
    set lower_y [expr {$core_y0 + round(($y - $core_y0) / $row_height - 1) * $row_height}]
    set upper_y [expr {$lower_y + $row_height}]
    set lower_row [row_at $x $lower_y]
    set upper_row [row_at $x $upper_y]
    if {![llength $lower_row] || ![llength $upper_row]} { error "spares: group $name at ($x, $y) has no rows" }
    set cells [concat \
        [place_line $lower_row $lower [expr {$x - [line_width $lower] / 2.0}] $name] \
        [place_line $upper_row $upper [expr {$x - [line_width $upper] / 2.0 - $site_width}] $name]]
    if {[llength $cells] != [llength $lower] + [llength $upper]} { error "spares: group $name at ($x, $y) does not fit its rows" }

    # Ties
    set tie_inst [lindex [lmap inst $cells { if {[[$inst getMaster] getName] eq $tie_master} { set inst } else continue }] 0]
    set low  [odb::dbNet_create $block "${spare_prefix}_${name}_low"]
    set high [odb::dbNet_create $block "${spare_prefix}_${name}_high"]
    [$tie_inst findITerm LO] connect $low
    [$tie_inst findITerm HI] connect $high
    foreach inst $cells {
        if {$inst eq $tie_inst} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [expr {[string match *_B [[$iterm getMTerm] getName]] ? $high : $low}]
        }
        lappend spares $inst
        dict incr counts [[$inst getMaster] getName]
    }
    lappend ties $tie_inst
    lappend tie_nets $low $high
    incr number
}

# Repairs would otherwise size or remove the unloaded cells and buffer the tie
# nets. The flops take dont_touch too, which the clock tree stage accepts, as
# their clock pins are tied low.
set_dont_touch [concat [lmap inst [concat $spares $ties] { $inst getName }] [lmap net $tie_nets { $net getName }]]

set channel_groups [llength [lmap group $groups { if {[lindex $group 2] eq "channel"} { set group } else continue }]]
puts [format "Spare groups: %d (%d in macro channels), %d cells and %d ties, reach %.0f um" \
          [llength $groups] $channel_groups [llength $spares] [llength $ties] $reach]
dict for {master count} $counts { puts [format "  %-28s %4d" $master $count] }
