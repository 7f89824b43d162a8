# ==============================================================================
# layout_image.tcl
# PNG picture of a layout DEF
# ==============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_view_dir/$master.lef
}
read_def [file normalize $::env(DEF_FILE)]

# Supply straps hide the cells, so they and the top layer are left out.
set hidden {Nets/Power Nets/Ground Layers/met5 Layers/via4}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 1.5}]
save_image -resolution $resolution {*}$options [file normalize $::env(IMAGE_FILE)]
