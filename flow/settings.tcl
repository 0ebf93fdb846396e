# ====================================================================
# settings.tcl : flow settings by stage
# ====================================================================

set flow_root [file dirname [file normalize [info script]]]
set kit_ref   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

# ====================================================================
# Libraries
# ====================================================================

set tech_lef  $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef  $kit_ref/sg13g2_sram/lef/$sram_name.lef

set slow_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_name}_fast_1p32V_m55C.lib]

set tie_high  {sg13g2_tiehi L_HI}
set tie_low   {sg13g2_tielo L_LO}

# Pads, the bus keeper and the clock gates stay out of mapping and repair
set dont_use {
    sg13g2_IOPad*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ====================================================================
# Synthesis
# ====================================================================

set core_period_ns 8.525
set abc_driver     sg13g2_buf_4
set abc_load_ff    6.0

# ====================================================================
# Placement
# ====================================================================

set place_density     0.62
set place_padding     1
set setup_margin_ns   0.2
set setup_moves       unbuffer,sizeup,swap,clone,split
set slew_margin_pct   20
set cap_margin_pct    20
set max_wire_um       800
set repair_slew_ns    0.6
set repair_fanout     8
set tie_bin_um        25

# ====================================================================
# Trial clock tree
# ====================================================================

set cts_root_buffer   sg13g2_buf_16
set cts_buffer        sg13g2_buf_8
set cts_cluster_size  8
set cts_cluster_diam  60
set cts_buf_distance  100

# ====================================================================
# Routing
# ====================================================================

set route_layers        Metal2-Metal5

# About 1,050 nets cross the top SRAM row, and only Metal2 and Metal4 run
# north to south in its two channels, so the vertical layers keep their
# full capacity.
set route_adjustments   {Metal2 0.0 Metal3 0.5 Metal4 0.0 Metal5 0.15}
set antenna_diode       sg13g2_antennanp
set antenna_rounds      5
set antenna_margin_pct  10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ====================================================================
# Clock tree
# ====================================================================

set cts_wire_layers   {Metal4 Metal5}
set cts_leaf_root     sg13g2_buf_8
set cts_leaf_buffers  {sg13g2_buf_4 sg13g2_buf_8}
set cts_leaf_fanout   6
set cts_leaf_diam     50
set cts_leaf_distance 100
set cts_pad_buffer    sg13g2_buf_4
set cts_pad_ns        0.13
set cts_balance_ns    0.06
set sram_lead_ns      0.75
set hold_margin_ns    0.03
