# FLOORPLAN
set utilization 0.66                          ;# planned start, held by the floorplan check
set aspect_ratio 1.6                          ;# width over height
set site_name asap7sc7p5t
set core_space 1.08
set macro_masters {fakeregfile_128x64 fakeram_256x128}
set block_masters {}

# MACROS
set bank_master fakeregfile_128x64
set bank_pattern {u_store.*}                  ;# the one other 128x64 instance holds the links
set header_master fakeram_256x128
set bank_channel 10.8                         ;# pin channel shared by two lane columns
set bank_back_gap 2.16
set bank_north_gap 5.4                        ;# egress boundary registers above the banks
set macro_halo 1.08
set channel_density 30                        ;# percent, keeps room for hold buffers

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers {M3 M5}
set pin_sides {
  south {rx_* crd_*}
  north {tx_* lut_* cfg_* clk rst_n test_mode scan_*}
}
set clock_port clk                            ;# at the north centre

# POWER
set supply_pin_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 3.6

# SCAN
set scan_chains {clk 8}                      ;# chains per clock
set scan_band 5.4                             ;# snake step of a chain
set inverter_master INVx1_ASAP7_75t_R
set scan_buffer_master BUFx2_ASAP7_75t_R
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_pattern {*reset_sync*}

# PLACEMENT
set routing_layers M2-M6
set clock_layers M4-M6
set place_density 0.70

# CLOCK TREE
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_max_skew 25                           ;# ps
set cts_options {}
set clock_pair {}

# TIMING REPAIR
set setup_margin 0
set hold_margin 10                            ;# ps, covers the 4 to 6 ps lost in flat timing
set eco_hold_margin 10                        ;# ps, the same margin on extracted wires
# The partition's timing view gives the top a minimum period from its worst
# register path, without the clock reconvergence pessimism removal that the
# partition's own timing applies. With no setup margin the balanced partition
# left 0.5 ps, and its view asked for 869.77 ps against the 869.565 ps period.
set eco_setup_margin 5                        ;# ps

# ROUTING
set routing_adjustment 0.25
set filler_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

# CLOCK BALANCE
# After routing, registers far from their leaf buffer move to a nearer leaf
# behind the same clock gate (stage 8_stray), and the first routed repair pass
# sizes the clock cells on extracted wires until each group of sinks meets the
# mean of the partition's flip-flops at SS and FF. The tree as built reads
# 16 ps on placement estimates and 48 ps on the routed wires (run r15).
set balance_stray_distance 20.0               ;# um from a register to its leaf buffer
set balance_rounds 4
set balance_tolerance 4.0                     ;# ps at either corner
set balance_max_slew 60.0                     ;# ps at a sink
set balance_block_buffer BUFx4_ASAP7_75t_R    ;# unused: the partition has no block below it
set balance_sample 64                         ;# sinks that stand for a group in the sizing trials
