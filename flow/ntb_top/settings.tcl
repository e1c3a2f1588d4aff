# FLOORPLAN
set site_name asap7sc7p5t
set core_space 1.08
set block_masters {ntb_port}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set block_channel 8.0                         ;# at most, between partitions
set block_grid 0.576                          ;# common x pitch of M3, M5 and M7 tracks
set strip_height 55.0                         ;# north strip above the partitions
set port_band 4.32                            ;# rows south of the partitions for the port buffers

# MACROS
set address_lut_master fakeram_256x64
set requester_lut_master fakeram7_256x32
set lut_channel 10.8                          ;# pin channel between the two LUTs of a port
set lut_north_gap 5.4                         ;# egress output registers above the LUTs
set macro_halo 1.08
set port_buffer_master BUFx2_ASAP7_75t_R
set port_output_buffer_master BUFx4_ASAP7_75t_R    ;# drives the port's load for a partition output

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers {M3 M4 M5 M6}                  ;# M3 and M5 north and south, M4 and M6 west
set pin_sides {
  south {rx* crd*}
  north {tx* clk {scan_in\[[4-9]\]} {scan_in\[[1-3][0-9]\]} {scan_out\[[4-9]\]} {scan_out\[[1-3][0-9]\]}}
  west {s_axi_* aclk rst_n aresetn test_mode scan_*}
}
set clock_port clk                            ;# at the north centre

# POWER
set supply_pin_layer M9
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 3.6
set m7_width 0.544
set m7_pitch 10.8
set m7_block_pitch 2.7                        ;# over the partitions
set mesh_width 2.0                            ;# M8 and M9, the widest the rules allow
set mesh_pitch 6.4                            ;# 1.2 um between the straps of the two rails

# SCAN
set scan_chains {clk 3 aclk 1}                ;# chains per clock
set scan_block_chains 8                       ;# each partition's own, brought out to ports
set scan_band 5.4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_pattern {*reset_sync*}
set inverter_master INVx1_ASAP7_75t_R
set scan_buffer_master BUFx2_ASAP7_75t_R

# PLACEMENT
set routing_layers M2-M7
set clock_layers M4-M7
set place_density 0.60

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 25                           ;# ps
set cts_options {}
# aclk is delayed to meet clk, whose top registers sit behind the partitions'
# insertion delay; the two clocks are one synchronous pair.
set clock_pair {aclk clk}
set pair_ports {s_axi_*}                      ;# outputs timed against aclk in the functional mode
set clock_pair_buffer BUFx4_ASAP7_75t_R
set clock_pair_step 35                         ;# ps, about one buffer at SS
set clock_pair_buffers_max 40

# CLOCK BALANCE
# After routing, the clock cells are sized on extracted wires until each group
# of sinks, each partition and the aclk registers meet the mean of the top's
# flip-flops at SS and FF.
# With 6 ps and three rounds, the layout on the balanced partition's views
# ended with the groups' means up to 12 ps apart and 20.3 ps of skew at SS.
set balance_rounds 4
set balance_tolerance 4.0                     ;# ps at either corner
set balance_block_lift 10.0                   ;# ps at both corners, late partition moved up the tree
set balance_max_slew 60.0                     ;# ps at a sink
set balance_block_buffer BUFx4_ASAP7_75t_R

# TIMING REPAIR
set free_case_ports {scan_en test_mode}         ;# their trees span the 875 um strip
set setup_margin 0
set hold_margin 10                            ;# ps, covers the 4 to 6 ps lost in flat timing
# The hold repairs pad no end beyond the margin. With padding, the routing
# stage put 7,210 hold buffers on 431 ends under the margin, up to three on a
# path to an egress port, and each costs about three times its FF delay at SS
# (run record Hold buffers at the top's ports).
set hold_repair_args {-hold_missed_only}
# Hold buffers that serve one port alone are taken out after the routed clock
# balance, which moves the arrivals that they were sized for.
set port_hold_recovery 1
set eco_hold_margin 10                        ;# ps, the same margin on extracted wires
set eco_setup_margin 30                       ;# ps, partition outputs at the ports lose up to 25 ps of CRPR in flat timing

# ROUTING
set routing_adjustment 0.25
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
