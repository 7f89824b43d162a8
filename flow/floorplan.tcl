# ==============================================================================
# floorplan.tcl
# Floorplan stage of nleq
# ==============================================================================

source flow/settings.tcl
source flow/outline.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $threads

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_view_dir/$master.lef
}
source flow/views.tcl
read_verilog $build_dir/synth/$design_top.v
link_design $design_top
read_sdc $sdc_file
source $sram_view_dir/wire_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
lassign [core_outline $macro_area $target_util $aspect_ratio] core_width core_height

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width  [expr {[$row_site getWidth] / double($dbu)}]
set row_height  [expr {[$row_site getHeight] / double($dbu)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
if {$core_height_pitch ne ""} {
    set core_height [expr {ceil($core_height / $core_height_pitch - 1e-6) * $core_height_pitch}]
}
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_margin_x}]
set die_y1      [expr {$core_y1 + $core_margin_y}]
puts [format "Outline: macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
          $macro_area $core_width $core_height $die_x1 $die_y1]

initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    list [expr {[$cell getWidth] / double($::dbu)}] [expr {[$cell getHeight] / double($::dbu)}]
}

# A bottom edge that puts the top edge on the SRAM row grid, on the manufacturing grid.
proc macro_y {bottom height direction} {
    global macro_row_pitch macro_row_offset
    set steps [expr {($bottom + $height - $macro_row_offset) / $macro_row_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
    set top [expr {$steps * $macro_row_pitch + $macro_row_offset}]
    return [expr {round(($top - $height) * 200.0) / 200.0}]
}

# The first site edge at or east of x, so that channels never shrink.
proc on_sites {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
}

# Burst banks at the north-west, under the input pins, port 0 turned north.
lassign [master_size $burst_master] burst_width burst_height
set x [on_sites [expr {$core_x0 + $macro_channel}]]
set y [macro_y [expr {$core_y1 - $interface_strip - $burst_height}] $burst_height down]
foreach name [macros_of $burst_master] {
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
    set x [on_sites [expr {$x + $burst_width + $macro_channel}]]
}

# Kernel banks along the south edge, port 0 turned north to the core. Those that do
# not fit in the row are stacked up the east edge in the same orientation, since a
# turned bank's met4 ring would run beside the met5 straps and get no vias.
lassign [master_size $kernel_master] kernel_width kernel_height
set kernels     [macros_of $kernel_master]
set row_count   [expr {min([llength $kernels], int(($core_width - $macro_channel) / ($kernel_width + $macro_channel)))}]
set row_width   [expr {$row_count * $kernel_width + ($row_count - 1) * $macro_channel}]
set x [on_sites [expr {$core_x0 + ($core_width - $row_width) / 2.0}]]
set y [macro_y [expr {$core_y0 + $macro_channel}] $kernel_height up]
foreach name [lrange $kernels 0 [expr {$row_count - 1}]] {
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
    set x [on_sites [expr {$x + $kernel_width + $macro_channel}]]
}
set x [expr {$core_x0 + floor(($core_x1 - $macro_channel - $kernel_width - $core_x0) / $site_width) * $site_width}]
foreach name [lrange $kernels $row_count end] {
    set y [macro_y [expr {$y + $kernel_height + $macro_channel}] $kernel_height up]
    place_macro -macro_name $name -location [list $x $y] -orientation MX -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

# Every macro face carries used pins (port 0, or the tied inputs of port 1), so each
# face gets a channel under a soft blockage, which global placement leaves to buffers
# and ties.
set channel [expr {round($macro_channel * $dbu)}]
set core    [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach rect [list \
            [list [expr {$x0 - $channel}] $y1 [expr {$x1 + $channel}] [expr {$y1 + $channel}]] \
            [list [expr {$x0 - $channel}] [expr {$y0 - $channel}] [expr {$x1 + $channel}] $y0] \
            [list [expr {$x0 - $channel}] $y0 $x0 $y1] \
            [list $x1 $y0 [expr {$x1 + $channel}] $y1]] {
        lassign $rect bx0 by0 bx1 by1
        set bx0 [expr {max($bx0, [$core xMin])}]
        set by0 [expr {max($by0, [$core yMin])}]
        set bx1 [expr {min($bx1, [$core xMax])}]
        set by1 [expr {min($by1, [$core yMax])}]
        if {$bx1 > $bx0 && $by1 > $by0} {
            [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1] setSoft
        }
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bits {port} {
    set names [lmap bit [get_ports -quiet "$port\\\[*\\\]"] { get_name $bit }]
    if {![llength $names]} { return [get_name [get_ports $port]] }
    return [lsort -decreasing -command {apply {{a b} {
        expr {[regsub {.*\[(\d+)\]$} $a {\1}] - [regsub {.*\[(\d+)\]$} $b {\1}]}
    }}} $names]
}

proc interleave {first second} {
    set names {}
    foreach a [bits $first] b [bits $second] { lappend names {*}[concat $a $b] }
    return $names
}

proc place_edge {names edge start step} {
    global pin_hor_layer pin_ver_layer die_x1 die_y1
    foreach name $names {
        if {$edge eq "north"} {
            place_pin -pin_name $name -layer $pin_ver_layer -location [list $start $die_y1] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $pin_hor_layer -location [list 0 $start] -force_to_die_boundary
        }
        set start [expr {$start + $step}]
    }
}

set north_in [concat [interleave in_i in_q] [bits in_term] in_sob in_eob in_valid in_ready]
set north_out [concat [interleave out_i out_q] [bits out_term] out_sob out_eob out_valid out_ready]
place_edge $north_in north [expr {$core_x0 + $macro_channel}] $pin_pitch_north
place_edge $north_out north \
    [expr {$core_x1 - $macro_channel - ([llength $north_out] - 1) * $pin_pitch_north}] $pin_pitch_north

set west_axi [concat \
    s_axi_awvalid s_axi_awready [bits s_axi_awaddr] \
    s_axi_wvalid s_axi_wready [bits s_axi_wdata] [bits s_axi_wstrb] \
    s_axi_bvalid s_axi_bready [bits s_axi_bresp] \
    s_axi_arvalid s_axi_arready [bits s_axi_araddr] \
    s_axi_rvalid s_axi_rready [bits s_axi_rdata] [bits s_axi_rresp]]
set west_clock {rst_n clk axi_clk axi_rst_n}
set west_test [concat test_mode scan_en [interleave scan_in scan_out]]

set middle   [expr {($core_y0 + $core_y1) / 2.0}]
set axi_top  [expr {$core_y1 - $pin_pitch_west}]
set axi_low  [expr {$middle + 4 * $pin_pitch_west}]
set axi_step [expr {min($pin_pitch_west, ($axi_top - $axi_low) / ([llength $west_axi] - 1))}]
place_edge $west_axi   west $axi_top -$axi_step
place_edge $west_clock west [expr {$middle + $pin_pitch_west}] -$pin_pitch_west
place_edge $west_test  west [expr {$middle - 4 * $pin_pitch_west}] -$pin_pitch_west

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

set tie_lib sky130_fd_sc_hd__$slow_corner
repair_tie_fanout $tie_lib/[lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout $tie_lib/[lindex $tie_high 0]/[lindex $tie_high 1]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_swap.tcl
global_connect

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
