# ==============================================================================
# check_floorplan.tcl
# Floorplan, pin and scan check of a placed nleq DEF
# ==============================================================================

# CHECK_SCOPE=routed reads a routed DEF and reports only its utilization.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "placed"}]

proc fail_run {message} {
    puts "FLOORPLAN CHECK ERROR: $message"
    exit 1
}

if {$scope ni {placed routed}} {
    fail_run "CHECK_SCOPE is $scope, not placed or routed"
}

if {[catch {
    source flow/settings.tcl
    source flow/outline.tcl
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters { read_lef $sram_view_dir/$master.lef }
    read_def [file normalize $::env(DEF_FILE)]
} message]} {
    fail_run $message
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc result {ok name detail} {
    global misses
    puts [format "%-4s  %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
    if {!$ok} { incr misses }
}

proc um {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_x0     [um [$core xMin]]
set core_y0     [um [$core yMin]]
set core_x1     [um [$core xMax]]
set core_y1     [um [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area   [expr {$core_width * $core_height}]

# One measure of utilization: macros, standard cells and taps over the core.
# Filler and decap cells are left out, so a routed DEF gives the same figure
# as the sign-off's utilization.
set macros      {}
set macro_area  0.0
set cell_area   0.0
set tap_area    0.0
set decap_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        continue
    } elseif {[regexp {__decap_\d+$} [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($macro_area + $cell_area + $tap_area) / $core_area}]
set measure [format "macros %.0f, cells %.0f, taps %.0f over the core of %.0f um2" \
                 $macro_area $cell_area $tap_area $core_area]

# ------------------------------------------------------------------------------
# Routed scope
# ------------------------------------------------------------------------------

# The requirement's 45% is reported against, not judged: every database is over
# it on its fixed outline, which the records list as a miss. The figure given
# for that miss is the database's ceiling (routed_util_limit), which a later
# layout may not pass. The check also fails where the DEF is not a routed one or
# holds no macros.
if {$scope eq "routed"} {
    set unrouted 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr nets
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    result [expr {$nets > 0 && $unrouted == 0}] "routed nets" "$unrouted of $nets signal nets without wires"
    result [expr {[llength $macros] > 0 && $cell_area > 0 && $tap_area > 0}] "routed areas" \
        [format "%d macros, decap cells %.0f um2 left out" [llength $macros] $decap_area]
    set over [expr {100 * ($utilization - $target_util)}]
    puts [format "%-4s  %-28s %s" [expr {$over > 0 ? "over" : "ok"}] "routed utilization" \
        [format "%.2f%%, %s, requirement %.0f%%%s" [expr {100 * $utilization}] $measure [expr {100 * $target_util}] \
             [expr {$over > 0 ? [format ", over by %.2f points (listed miss)" $over] : ""}]]]
    set percent [expr {round(1e4 * $utilization) / 100.0}]
    result [expr {$percent <= 100 * $routed_util_limit + 1e-9}] "routed utilization ceiling" \
        [format "%.2f%%, at most %.2f%% for %s" $percent [expr {100 * $routed_util_limit}] $flow_design]
    if {$misses} {
        puts "FLOORPLAN CHECK FAILED: $misses misses"
        exit 1
    }
    puts "FLOORPLAN CHECK PASSED"
    exit 0
}

set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) < 0.01 * $aspect_ratio}] "outline ratio" \
    [format "core %.2f x %.2f um, width over height %.3f, target %.1f" $core_width $core_height $ratio $aspect_ratio]

lassign [core_outline $macro_area $target_util $aspect_ratio] plan_width plan_height
set plan_area [expr {$plan_width * $plan_height}]
result [expr {abs($core_area - $plan_area) < 0.01 * $plan_area}] "planned utilization" \
    [format "core %.0f um2 against %.0f um2 from the outline estimate at %.0f%%" $core_area $plan_area [expr {100 * $target_util}]]

result [expr {$utilization <= $target_util + 0.02}] "placed utilization" \
    [format "%.2f%%, %s, target %.0f%%" [expr {100 * $utilization}] $measure [expr {100 * $target_util}]]

# ------------------------------------------------------------------------------
# Macros, channels and keep-outs
# ------------------------------------------------------------------------------

proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set burst  [lmap inst $macros { if {[[$inst getMaster] getName] eq $burst_master} { set inst } else continue }]
set kernel [lmap inst $macros { if {[[$inst getMaster] getName] eq $kernel_master} { set inst } else continue }]
result [expr {[llength $burst] == 2 && [llength $kernel] == $sram_count - 2}] "macro count" \
    "[llength $burst] burst banks, [llength $kernel] kernel banks"

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    result [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "macro fixed on grid" "$name at ([um $x], [um $y]) [$inst getPlacementStatus]"
}

# Another database's macro places, as the speed grade keeps the base's
if {[info exists ::env(MACRO_PLACES_DEF)]} {
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set places [dict create]
    set file [open $::env(MACRO_PLACES_DEF)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $line -> name master x y orient] && $master in $sram_masters} {
            dict set places [string map {\\ {}} $name] [list $x $y [dict get $orients $orient]]
        }
        if {[string match "END COMPONENTS*" $line]} break
    }
    close $file
    set moved {}
    foreach inst $macros {
        set name [string map {\\ {}} [$inst getName]]
        set here [list {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $places $name] || [dict get $places $name] ne $here} { lappend moved $name }
    }
    result [expr {[dict size $places] == [llength $macros] && ![llength $moved]}] "macro places kept" \
        "[expr {[llength $macros] - [llength $moved]}] of [llength $macros] macros as in $::env(MACRO_PLACES_DEF)\
         ([dict size $places] there), moved: [expr {[llength $moved] ? [join $moved {, }] : {none}}]"
}

foreach inst $burst {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set strip [expr {$core_y1 - $y1}]
    set ok [expr {[$inst getOrient] eq "MX" && $x1 <= ($core_x0 + $core_x1) / 2.0 \
                  && $strip >= $interface_strip && $strip < $interface_strip + $macro_row_pitch}]
    result $ok "burst bank north-west" [format "%s %s, %.1f um under the north edge" [$inst getName] [$inst getOrient] $strip]
}
foreach inst $kernel {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set south [expr {$y0 - $core_y0}]
    set east  [expr {$core_x1 - $x1}]
    set ok [expr {[$inst getOrient] eq "MX" && (($south >= $macro_channel && $south < $macro_channel + $macro_row_pitch) \
                                                || ($east >= $macro_channel && $east < $macro_channel + 1.0))}]
    result $ok "kernel bank south or east" \
        [format "%s %s, %.1f um over the south edge, %.1f um from the east edge" [$inst getName] [$inst getOrient] $south $east]
}

# Every face carries used pins, so each macro keeps a channel to the core edge and to
# every other macro, under soft blockages.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
proc covered {rect boxes} {
    lassign $rect x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} { return 1 }
    }
    return 0
}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set c $macro_channel
    set inside [expr {$x0 - $c >= $core_x0 - 0.001 && $y0 - $c >= $core_y0 - 0.001 \
                      && $x1 + $c <= $core_x1 + 0.001 && $y1 + $c <= $core_y1 + 0.001}]
    set clear 1
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 < $x1 + $c - 0.001 && $ox1 > $x0 - $c + 0.001 && $oy0 < $y1 + $c - 0.001 && $oy1 > $y0 - $c + 0.001} {
            set clear 0
        }
    }
    set bands [list [list $x0 $y1 $x1 [expr {min($y1 + $c, $core_y1)}]] [list $x0 [expr {max($y0 - $c, $core_y0)}] $x1 $y0] \
                    [list [expr {max($x0 - $c, $core_x0)}] $y0 $x0 $y1] [list $x1 $y0 [expr {min($x1 + $c, $core_x1)}] $y1]]
    set kept [expr {[llength [lmap band $bands { if {[covered $band $soft]} { set band } else continue }]] == 4}]
    result [expr {$inside && $clear && $kept}] "macro channels" \
        "[$inst getName]: inside core $inside, clear of macros $clear, soft blockages $kept"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set sides [dict create north {} west {} south {} east {} none {}]
set layers_ok 1
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set place [pin_place $bterm]
    if {![llength $place]} { dict lappend sides none [$bterm getName]; continue }
    lassign $place layer x y
    if {$y >= $die_y1 - 1.0} { set side north } elseif {$x <= 1.0} { set side west } \
        elseif {$y <= 1.0} { set side south } else { set side east }
    if {($side eq "north" && $layer ne $pin_ver_layer) || ($side eq "west" && $layer ne $pin_hor_layer)} { set layers_ok 0 }
    dict lappend sides $side [list $x $y [$bterm getName]]
}

result [expr {![llength [dict get $sides none]]}] "pins placed" "[llength [dict get $sides none]] unplaced"
result [expr {![llength [dict get $sides south]] && ![llength [dict get $sides east]]}] "no south or east pins" \
    "[llength [dict get $sides south]] south, [llength [dict get $sides east]] east"
result $layers_ok "pin layers" "north on $pin_ver_layer, west on $pin_hor_layer"

proc bits {name width} {
    if {$width == 1} { return [list $name] }
    set names {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend names "$name\[$bit\]" }
    return $names
}
proc pairs {a b width} {
    set names {}
    foreach x [bits $a $width] y [bits $b $width] { lappend names $x $y }
    return $names
}
set expected [concat [pairs in_i in_q 10] [bits in_term 7] in_sob in_eob in_valid in_ready \
                     [pairs out_i out_q 12] [bits out_term 7] out_sob out_eob out_valid out_ready]
set found [lmap pin [lsort -real -index 0 [dict get $sides north]] { lindex $pin 2 }]
set first_wrong [lsearch -exact [lmap a $expected b $found { expr {$a eq $b} }] 0]
result [expr {$found eq $expected}] "north pin order" \
    [expr {$found eq $expected ? "[llength $found] pins in order" : "first difference at position $first_wrong: [lindex $found $first_wrong] where [lindex $expected $first_wrong] belongs"}]

set west [lmap pin [dict get $sides west] { lindex $pin 2 }]
set west_wrong [lmap name $west { if {[regexp {^(s_axi_\w+|clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$} $name]} continue { set name } }]
result [expr {![llength $west_wrong]}] "west pins" "[llength $west] pins, misplaced: $west_wrong"

set middle [expr {($core_y0 + $core_y1) / 2.0}]
set clock_y [lindex [lsearch -inline -index 2 [dict get $sides west] clk] 1]
result [expr {$clock_y ne "" && abs($clock_y - $middle) < 0.1 * $core_height}] "clock at west middle" \
    "clk at y $clock_y, middle $middle"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The scan inputs a net reaches through buffers and inverters, as instances or
# the scan_out port, each with the parity of the inverters on its way. Timing
# repair puts inverter pairs and other buffers on the chains' functional nets.
proc scan_loads {net} {
    set loads {}
    set nets [list [list $net 0]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parity
        if {$net eq "NULL" || [dict exists $seen $net,$parity]} continue
        dict set seen $net,$parity 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend loads [list [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $parity]
            } elseif {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
            } elseif {[string match "scan_out_gate_*" [$inst getName]] && [regexp {__and2_\d+$} $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $parity]
            } elseif {$pin eq "SCD"} {
                lappend loads [list $inst $parity]
            }
        }
    }
    return $loads
}

set scanned {}
set chains_ok 0
set clk_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [scan_loads [$bterm getNet]]
    set flops {}
    set domains {}
    set inverted 0
    set end ""
    while {[llength $loads] == 1 && ![string match "scan_out*" [lindex $loads 0 0]] && [llength $flops] < 100000} {
        lassign [lindex $loads 0] inst parity
        incr inverted $parity
        lappend flops $inst
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ni $domains} { lappend domains $domain }
        set loads [scan_loads [[$inst findITerm Q] getNet]]
    }
    if {[llength $loads] == 1} {
        lassign [lindex $loads 0] end parity
        incr inverted $parity
    }
    set last [expr {[llength $flops] ? [[[lindex $flops end] getMaster] getName] : ""}]
    set ok [expr {$end eq "scan_out\[$chain\]" && [llength $domains] == 1 && [string match "*__s*df*" $last] && !$inverted}]
    if {$ok} { incr chains_ok }
    result $ok "scan chain $chain" "[llength $flops] flops, clock $domains, $inverted inverted links,\
        ends at [expr {$end eq {} ? {no single load} : $end}]"
    lappend scanned {*}$flops
    if {$domains eq "clk"} { lappend clk_lengths [llength $flops] }
}
result [expr {$chains_ok == $scan_chains}] "scan chain count" "$chains_ok of $scan_chains chains complete"
set clk_lengths [lsort -integer $clk_lengths]
result [expr {[llength $clk_lengths] == $scan_chains - 1 && [lindex $clk_lengths end] - [lindex $clk_lengths 0] <= 1}] \
    "clk chains within one flop" "[llength $clk_lengths] clk chains of [lindex $clk_lengths 0] to [lindex $clk_lengths end] flops"

# Plain flops: the reset synchronizers, two registers of each SRAM wrapper and
# the spare flops, each counted by its own rule.
set synchronizer_count 0
set wrapper_count 0
set spare_count 0
set other_plain {}
set scan_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in $sram_masters} { incr macro_count }
    if {[regexp {__se?df} $master]} { incr scan_count; continue }
    if {![regexp {__e?df} $master]} continue
    if {[string match "${spare_prefix}_*" $name]} {
        incr spare_count
    } elseif {[lsearch -exact $wrapper_plain_registers [lindex [split [regsub {\$.*} $name ""] .] end]] >= 0
              && [string match "*.u_bank.*" $name]} {
        incr wrapper_count
    } elseif {[regexp {^u_(core|axi)_reset\.stage[123]_n} $name]} {
        incr synchronizer_count
    } else {
        lappend other_plain $name
    }
}
result [expr {$scan_count == [llength $scanned]}] "every scan flop chained" "$scan_count scan flops, [llength $scanned] in chains"
result [expr {$synchronizer_count == 3 * [llength $reset_ports] && $wrapper_count == [llength $wrapper_plain_registers] * $macro_count
              && ![llength $other_plain]}] "plain flops by rule" \
    "$synchronizer_count synchronizer stages, $wrapper_count SRAM wrapper registers, $spare_count spare flops, others: [expr {[llength $other_plain] ? $other_plain : {none}}]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

result [expr {$min_route_layer eq "met1" && $max_route_layer eq "met4"}] "signal routing layers" \
    "$min_route_layer to $max_route_layer"
set top_level [[[ord::get_db_tech] findLayer $max_route_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
result [expr {![llength $high]}] "no signal wire above met4" "[llength $high] nets"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
