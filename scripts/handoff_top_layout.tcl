# ==============================================================================
# handoff_top_layout.tcl
# Abstract LEF read back and placed twice
# ==============================================================================

# The caller sets handoff_dir, tech_lef, cell_lef, ports_file, block_size {w h},
# top_name, prefixes and work_dir.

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

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff_dir/nleq.lef

set db [ord::get_db]
set master [$db findMaster nleq]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL  macro nleq not found in $handoff_dir/nleq.lef"
    exit 1
}
set micron [[$db getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set width  [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
lassign $block_size block_width block_height
finding [expr {abs($width - $block_width) < 0.001 && abs($height - $block_height) < 0.001}] \
    [format "macro nleq is %.2f x %.2f um, the block is %.2f x %.2f um" $width $height $block_width $block_height]
finding [expr {[$master getType] eq "BLOCK"}] "macro nleq has class [$master getType]"

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

# Every bit of every netlist port needs a LEF pin with a shape on a routing layer,
# and that shape must touch the outline, since the obstructions cover the inside.
proc routing_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "ROUTING"} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}

set source [open $ports_file]
set declared [split [string trim [read $source]] "\n"]
close $source
set port_bits {}
foreach line $declared {
    lassign $line direction name msb lsb
    if {$msb eq "-"} {
        lappend port_bits [list $name $direction]
    } else {
        for {set bit $lsb} {$bit <= $msb} {incr bit} {
            lappend port_bits [list "$name\[$bit\]" $direction]
        }
    }
}

set missing {}
set no_shape {}
set inside {}
set netlist_names {}
set width_dbu  [$master getWidth]
set height_dbu [$master getHeight]
foreach entry $port_bits {
    lassign $entry name direction
    lappend netlist_names $name
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        lappend missing $name
        continue
    }
    set shapes [routing_shapes $mterm]
    if {[llength $shapes] == 0} {
        lappend no_shape $name
        continue
    }
    set on_edge 0
    foreach box $shapes {
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width_dbu || [$box yMax] >= $height_dbu} {
            set on_edge 1
        }
    }
    if {!$on_edge} { lappend inside $name }
}
finding [expr {[llength $missing] == 0}] \
    "[llength $port_bits] netlist port bits, [llength $missing] without a LEF pin [join [lrange $missing 0 7]]"
finding [expr {[llength $no_shape] == 0}] \
    "[llength $no_shape] LEF pins without a shape on a routing layer [join [lrange $no_shape 0 7]]"
finding [expr {[llength $inside] == 0}] \
    "[llength $inside] LEF pins away from the outline [join [lrange $inside 0 7]]"

set layer_count [dict create]
set extra {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} { continue }
    if {[$mterm getName] ni $netlist_names} { lappend extra [$mterm getName] }
    foreach box [routing_shapes $mterm] {
        dict incr layer_count [[$box getTechLayer] getName]
    }
}
finding [expr {[llength $extra] == 0}] "[llength $extra] LEF signal pins not in the netlist [join [lrange $extra 0 7]]"
puts "INFO  signal pin shapes by layer: $layer_count"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

foreach type {POWER GROUND} {
    set names {}
    set shapes 0
    set layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne $type} { continue }
        lappend names [$mterm getName]
        foreach box [routing_shapes $mterm] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} { lappend layers $layer }
        }
    }
    finding [expr {[llength $names] > 0 && $shapes > 0}] \
        "[string tolower $type] pins {$names} with $shapes shapes on {$layers}"
}

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

set block_area [expr {double($width_dbu) * $height_dbu}]
set covered [dict create met1 0 met2 0 met3 0 met4 0 met5 0]
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} { continue }
    dict incr covered [$layer getName] [expr {wide([$box getDX]) * [$box getDY]}]
}
foreach layer {met1 met2 met3 met4} {
    set share [expr {[dict get $covered $layer] / $block_area}]
    finding [expr {$share > 0}] [format "obstruction on %s covers %.1f%% of the block" $layer [expr {100 * $share}]]
}
puts [format "INFO  obstruction on met5 covers %.1f%% of the block" \
    [expr {100 * [dict get $covered met5] / $block_area}]]
puts "INFO  obstruction layers: [dict keys $covered]"

# ------------------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------------------

# Each copy gets its own clocks, resets and AXI4-Lite port, prefixed by its group.
set top_verilog $work_dir/$top_name.v
set verilog [open $top_verilog w]
set header {}
foreach prefix $prefixes {
    foreach line $declared { lappend header $prefix[lindex $line 1] }
}
puts $verilog "module $top_name ([join $header {, }]);"
foreach prefix $prefixes {
    foreach line $declared {
        lassign $line direction name msb lsb
        set range [expr {$msb eq "-" ? "" : "\[$msb:$lsb\] "}]
        puts $verilog "  $direction $range$prefix$name;"
    }
}
foreach prefix $prefixes {
    set connections {}
    foreach line $declared {
        set name [lindex $line 1]
        lappend connections ".$name\($prefix$name\)"
    }
    puts $verilog "  nleq u_nleq_[string trimright $prefix _] ([join $connections {, }]);"
}
puts $verilog "endmodule"
close $verilog

read_verilog $top_verilog
link_design $top_name

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The copies sit side by side, on the row grid of unithd (0.46 x 2.72 um).
set site_width  0.46
set row_height  2.72
set x_margin    [expr {120 * $site_width}]
set y_margin    [expr {20 * $row_height}]
set channel     [expr {240 * $site_width}]
set pitch       [expr {ceil(($width + $channel) / $site_width) * $site_width}]
set die_width   [expr {2 * $x_margin + $pitch + ceil($width / $site_width) * $site_width}]
set die_height  [expr {2 * $y_margin + ceil($height / $row_height) * $row_height}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x_margin $y_margin [expr {$die_width - $x_margin}] [expr {$die_height - $y_margin}]]
puts [format "INFO  top die %.2f x %.2f um" $die_width $die_height]

# The second copy is mirrored about the x axis, as the integration notes allow.
# It stands lower by the amount that its lowest VSS strap falls above the first
# copy's, which is the notes' rule for a mirrored block, so that the chip's grid
# check sees both copies on one set of lines.
set vss_centers {}
foreach mpin [[$master findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "met5"} {
            lappend vss_centers [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        }
    }
}
if {![llength $vss_centers]} {
    puts "FAIL  no met5 VSS pin in $handoff_dir/nleq.lef"
    exit 1
}
set mirror_drop [expr {($height - [tcl::mathfunc::max {*}$vss_centers]) - [tcl::mathfunc::min {*}$vss_centers]}]
if {abs($mirror_drop) < 0.0005} { set mirror_drop 0.0 }
puts [format "INFO  mirrored copy placed %.3f um lower" $mirror_drop]

set x $x_margin
foreach prefix $prefixes orient {R0 MX} {
    set y [expr {$orient eq "MX" ? $y_margin - $mirror_drop : $y_margin}]
    place_inst -name u_nleq_[string trimright $prefix _] -location [list $x $y] -orientation $orient -status FIRM
    set x [expr {$x + $pitch}]
}

# ------------------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------------------

set block [[$db getChip] getBlock]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside_die [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
        && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set open {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} { lappend open [[$iterm getMTerm] getName] }
    }
    finding [expr {$inside_die && [$inst getPlacementStatus] eq "FIRM" && [llength $open] == 0}] \
        [format "%s at (%.2f, %.2f) %s, %s, %d unconnected signal pins" [$inst getName] \
            [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
            [$inst getOrient] [$inst getPlacementStatus] [llength $open]]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign $boxes first second
finding [expr {[llength $boxes] == 2 && ([lindex $first 2] <= [lindex $second 0] || [lindex $second 2] <= [lindex $first 0])}] \
    "[llength $boxes] copies placed without overlap"

write_def $work_dir/$top_name.def
write_verilog $work_dir/${top_name}_linked.v
puts "DONE layout $failures failures"
