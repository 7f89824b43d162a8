# ==============================================================================
# extract.tcl
# Hand-off parasitics of one final database at one corner
# ==============================================================================

# The caller sets BUILD_DIR (whose views folder holds the SRAM LEFs),
# FLOW_DESIGN, EXTRACT_DEF, EXTRACT_CORNER and EXTRACT_SPEF. The session reads
# the final DEF as written for the sign-off, not the database that the router
# left, so that the router's patches are read as the DEF gives them.

source flow/settings.tcl

set corner $::env(EXTRACT_CORNER)
set rc ""
foreach {name role column} $corners {
    if {$name eq $corner} { set rc $column }
}
if {$rc eq ""} { error "extract.tcl: $corner is no corner of flow/settings.tcl" }

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_view_dir/$master.lef
}
read_def $::env(EXTRACT_DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $extract_cut_resistance {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} { error "extract.tcl: $layer is no cut layer" }
    $cut setResistance $ohms
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { puts [format "cut %-6s %8.3f ohm" [$layer getName] [$layer getResistance]] }
}

define_process_corner -ext_model_index $extract_model_index $corner
extract_parasitics -ext_model_file $rcx_rules.$rc.calibre
write_spef $::env(EXTRACT_SPEF)
puts "extract.tcl: $corner parasitics of $::env(EXTRACT_DEF) with the $rc rules in $::env(EXTRACT_SPEF)"
