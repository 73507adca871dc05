# Lakebed-DET flow settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
set threads 8
if {[info exists ::env(THREADS)]} {
    set threads [expr {min($::env(THREADS), 8)}]
}
set_thread_count $threads

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram7_256x32.lef \
    $platform_dir/lef/fakeram_256x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set rc_script $platform_dir/setRC.tcl
set sdc_files [list constraints/func.sdc]

# Floorplan
# The core was sized at RTL freeze from the first synthesis, at 53% of cell
# and macro area and 1.5:1, and it stays fixed whatever later synthesis gives.
set core_width 174.690
set core_height 114.480
set site_name asap7sc7p5t
set site_width 0.054
# The core's bottom and height step by 2.16 um (8 rows, 45 M4 tracks), so
# that a macro flush with either edge keeps its pins on M4 tracks.
set core_height_step 2.16
set die_margin_x 3.24
set die_margin_y 2.16
set decision_macro fakeram7_256x32
set seed_macro fakeram_256x64
set macro_channel 10.8
set macro_row_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_side M4
set pin_layer_edge M5
set pin_length 0.192
set port_pin_pitch 0.384
set bus_pin_pitch 0.576
set pin_group_gap 1.536


# The abstract's obstructions are opened around each signal pin by this
# much on M4 and M5. An obstruction counts as wide metal (USEMINSPACING OBS
# OFF), and wide metal needs 0.072 um on both layers, more than the 0.024
# minimum spacing, the 0.025 end-of-line spacing, the end-of-line keep-out
# of at most 0.048 and the 0.04 corner spacing.
set pin_cutout_spacing 0.072

# Pass-through regions
set passthru_band_height 2.16
set passthru_band_extra 2.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m6_offset 0.513
set strap_m7_width 0.544
set strap_m7_spacing 0.128
set strap_m7_pitch 10.8
set strap_m7_offset 2.0
# The default V6 arrays put cuts 34 nm apart, and the deck asks for 45.
set via_m6_m7_cut_pitch {0.08 0.08}

# Placement
set place_density 0.62
set max_utilization_repair 80

# Routing
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M7

# Clock tree
# The tree is built of LVT cells, which took the mean insertion delay at SS
# from 445 to 357 ps against RVT at the tree stage. It is built to 75 ps at SS
# on placement estimates, 15 ps under the SDC's clock-path limit, which
# leaves room for the routed wires.
set clock_entry_buffer BUFx12_ASAP7_75t_L
set clock_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_slew_target 75.0

