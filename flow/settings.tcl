# ==============================================================================
# settings.tcl
# Layout and synthesis settings of nleq by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------

set design_top       nleq

# The part that the flow builds: nleq, or a derivative of the same RTL whose own
# settings file, read last, replaces some of those below.
set flow_design      [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "nleq"}]
set rtl_defines      {}
set platform_dir     $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef         $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef         $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set burst_master     sky130_sram_2kbyte_1rw1r_32x512_8
set kernel_master    sky130_sram_1kbyte_1rw1r_32x256_8
set sram_masters     [list $burst_master $kernel_master]
set sram_count       8

# Run-time views of the SRAMs, written by scripts/sram_views.py into the build folder.
set sram_view_dir    $::env(BUILD_DIR)/views

set power_net        VDD
set ground_net       VSS
set tap_master       sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master       sky130_fd_sc_hd__conb_1
set threads          8

# Cells that the layout never adds: other supplies and probes.
# and2_0 breaks npc.2 against a cell or decap that abuts its right edge, which
# the sign-off's DRC found twice in the first routed block.
set layout_dont_use  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
                      sky130_fd_sc_hd__and2_0}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# name               role      rc
set corners {
    ss_100C_1v60     slow      max
    tt_025C_1v80     typical   nom
    ff_n40C_1v95     fast      min
}
set slow_corner      ss_100C_1v60
set typical_corner   tt_025C_1v80
set fast_corner      ff_n40C_1v95

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Scan twins are put in after the floorplan, and flops with an enable pin have only
# the slow sedfxtp twin, so synthesis uses neither.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*  sky130_fd_sc_hd__probec_p_*  sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*       sky130_fd_sc_hd__sedf*       sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx*       sky130_fd_sc_hd__dlr*        sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__einv*      sky130_fd_sc_hd__ebuf*       sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dlygate*   sky130_fd_sc_hd__dlymetal*   sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__and2_0
}
set tie_low          {sky130_fd_sc_hd__conb_1 LO}
set tie_high         {sky130_fd_sc_hd__conb_1 HI}
set synth_effort     medium

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site             unithd
set target_util      0.45
# Routed utilization may not pass the figure given for the listed miss against
# target_util (the floorplan check on the routed DEF); for nleq and nleq_eco it
# is 46.50%.
set routed_util_limit 0.4650
set aspect_ratio     2.0

# Core margins are whole met2 and met1 pitches, so the rows stay on the track grids.
set core_margin_x    10.12
set core_margin_y    10.88
set macro_channel    45.0
set interface_strip  100.0
set tap_distance     14

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, which routed cleanly on sky130.
set macro_row_pitch  6.9
set macro_row_offset 0.8

set pin_hor_layer    met3
set pin_ver_layer    met2
set pin_pitch_north  20.0
set pin_pitch_west   10.0

set rail_width       0.48
set strap_width      1.6
set strap_pitch      27.2
set strap_offset     13.6
# A core height of whole strap pitches keeps the met5 straps on the chip's grid
# when the block is placed mirrored; nleq's outline came to 57 pitches as it was.
set core_height_pitch {}

set min_route_layer  met1
set max_route_layer  met4
set min_clock_layer  met3

set reset_ports      {rst_n axi_rst_n}
set scan_chains      8
# Chain 7 takes the axi_clk registers, chains 0 to 6 the clk registers.
set axi_chain        7
# Registers of each SRAM wrapper that stay out of the chains, like the reset
# synchronizers: the scan test hold, and port 1's clock enable.
set wrapper_plain_registers {scan_seen port1_edges}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density    0.55
set place_routing    0.70
set place_seed       1
set place_padding    1
set repair_fanout    16
set slew_margin      20
set cap_margin       20
set place_setup_margin {}
set capture_at_macro 0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Group centres lie on a triangular lattice, so that every point of the rows is
# within spare_pitch / sqrt(3) (179 um) of one. The rest of the 200 um reach is
# left for the sampling grid and for the group's own extent.
set spare_prefix     spare
set spare_pitch      310.0
set spare_sample     10.0
# Room kept between a group and the core's west and east edges, where the taps
# can push a group's flops past the row's end
set spare_edge_margin 0.0

# kind     master                       count
set spare_mix {
    dfrtp  sky130_fd_sc_hd__dfrtp_1     2
    mux2   sky130_fd_sc_hd__mux2_1      1
    nand2  sky130_fd_sc_hd__nand2_1     1
    nor2   sky130_fd_sc_hd__nor2_1      1
    and2   sky130_fd_sc_hd__and2_1      1
    or2    sky130_fd_sc_hd__or2_1       1
    inv    sky130_fd_sc_hd__inv_1       1
    buf    sky130_fd_sc_hd__buf_1       1
}

# ------------------------------------------------------------------------------
# Clock tree and timing repair
# ------------------------------------------------------------------------------

# The slew aim is at the slow corner. It keeps clock pins under the
# specification's 150 ps at the typical corner once routed.
set clock_max_skew     0.15
set clock_max_slew     0.18
set clock_cluster_size 24
set clock_ndr          half
# Clock cells of drive 8 and 16 alone build the tree. The generic buffers and
# buffer-inverters that the tree builder also picks gave trunk levels of 0.5 ns
# each at the slow corner, and the smaller clock cells levels of 0.3 to 0.4 ns,
# which the builder used to balance.
set clock_buffers      {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8
                        sky130_fd_sc_hd__clkinv_16}
# Clock gates moved to the centre of the registers that they clock before the
# tree is built, and further options of the tree builder
set clock_gate_centering 0
set clock_tree_options {}
# A trunk from the clk pin to the centre of its loads: two cells of this
# master joined by one wide wire, built before the tree (none when empty)
set clock_trunk_cell {}
set clock_trunk_width 3
# Clock gates with more registers than this are copied, one copy for each
# compact group of at most this many registers, placed at its centre (none
# when empty). The tree balances every register to its deepest branch, and a
# gate's registers were spread over up to 1.2 x 0.6 mm, which took the gate
# three or four levels of its own. With groups of at most 16, each copy
# reaches its registers through one leaf cell.
set clock_gate_group   16
# Clocks whose gates are copied so. The axi_clk tree has no latency limit, and
# copies of its one large gate spread its arrivals by corner, so that no
# register stood within 10 ps of the mean at every corner for the hand-off
# budgets.
set clock_gate_group_clocks {clk}
# Pairs of tree inverters within clock_merge_reach um, the first driving only
# the second, merged into one clock buffer after the tree is built. The
# builder put such a pair behind most gate copies, where a buffer does the
# same; further apart, the first is a repeater on a long wire and stays.
set clock_merge_inverter_pairs 1
set clock_merge_reach  60.0
set clock_merge_slew_ratio 1.5
# Gate for the clock gates that drive one tree cell alone (none when empty)
set clock_gate_light_master {}
# SRAM port 1 gates hang on the tree through their own buffers, one every
# port1_reach um, so that their clock pins keep the tree's slew.
set port1_buffer       sky130_fd_sc_hd__clkbuf_8
set port1_reach        300

# Setup margins cover the wires still to come. The hold margin covers the gap
# between estimated and extracted wires at the fast corner.
set cts_setup_margin   0.10
# Share of the paths with slack, in percent, whose cells are sized down after
# the tree's setup repair (none when empty). The gate copies cost about
# 5,000 um2, and the repairs had left paths with up to 0.4 ns to spare.
set cts_recover_area   100
set hold_margin        0.15

# Input port buffers further than this from their pin are moved to it (um).
set clock_ports          {clk axi_clk}
set port_buffer_masters  sky130_fd_sc_hd__*buf_*
set port_buffer_reach    20.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set rcx_rules          $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# layer  share of capacity held back from global routing
# met3 carries the long horizontal nets across the multiply-accumulate logic,
# where the gated-clock netlist left two gcell edges one track over at 0.10.
# met1 at 0.25 made it worse, as the router keeps long nets off met1.
set route_adjustments {
    met1   0.30
    met2   0.25
    met3   0.05
    met4   0.10
}
# Setup at every corner, in a report of its own beside each stage's timing
# report, for comparison with the sign-off's figures
set report_setup_corners 0
# Timing sessions on extracted parasitics read them before the constraints
set timing_spef_first 0

set route_setup_margin 0.05
set route_overflow_edges 8

# Slew on global routes read up to 37% under extraction on scan enable nets
# that cross the die, so repair there aims at 70% of each limit.
set route_slew_margin  30

set diode_master       sky130_fd_sc_hd__diode_2
set antenna_margin     30

# Gate capacitance in pF, from the gate area in the kit's netlists at 8.4 fF/um2.
# The target of 1 nF fills about a tenth of the free rows, which leaves room for
# the buffers of later timing rounds and for diodes.
set decap_cells {
    sky130_fd_sc_hd__decap_12   0.0564
    sky130_fd_sc_hd__decap_8    0.0345
    sky130_fd_sc_hd__decap_6    0.0235
}
set decap_target       1000.0

set fill_masters {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ------------------------------------------------------------------------------
# Hand-off extraction
# ------------------------------------------------------------------------------

# Parasitics of the hand-off views, extracted from each final DEF by
# flow/extract.tcl, one corner a session, with the rules of the routing stage.
# The kit's technology LEF gives the cut layers no resistance, so the routing
# stage's extraction leaves each via's resistance to be guessed from its size.
# The hand-off extraction takes the contact resistances of the kit's Magic
# technology file (extract section, 9300, 4500, 3410, 3410 and 380 milliohms),
# in ohms a cut. The routing stage and the timing rounds keep their own
# extraction, which chose their repairs.
set extract_cut_resistance {
    mcon   9.3
    via    4.5
    via2   3.41
    via3   3.41
    via4   0.38
}
# Extraction model of each corner's rc column in the rules file
set extract_model_index 0

# ------------------------------------------------------------------------------
# Derivative
# ------------------------------------------------------------------------------

if {$flow_design ne "nleq"} {
    source flow/$flow_design.tcl
}
