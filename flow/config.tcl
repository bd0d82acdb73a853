# synthesis
set synth_corner SS
set clock_gate_cell ICGx1_ASAP7_75t_L
# A leaf gate pays for itself from eight registers on, and only an enable
# within six generic gate levels and twelve cells of registers and ports
# arrives early enough for the gate's clock, which leads its registers by
# the gate's own subtree.
set clock_gate_min_flops 8
set clock_gate_max_depth 6
set clock_gate_max_cone 12
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set macro_count {fakeram7_64x256 6 fakeram_256x64 2}

# floorplan
# outline frozen with the RTL, 1.6:1
set die_width 270.432
set die_height 169.020
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.0
set channel_min 14.0
# The metadata ways face each other across the centre channel with 2,080
# signal pins on M4. At 14 um, detailed routing left its last violations
# among their read data nets there, and an ECO round over the east ways
# thousands on M4 to M7 (runs/2026-12-25-channel-and-eco.rst), so the
# channel is widened to give their pin nets and buffers room.
set way_channel 24.0
set predictor_channel 14.0
set return_column 49.0
set mouth_depth 6.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# pins by interface: prefix or name, edge, span along the edge as fractions
# (west to east on north and south, south to north on west and east);
# entries with the same span share it in this order
set pin_plan {
  rq_       north 0.02 0.48
  dc_       north 0.52 0.98
  sc_       south 0.02 0.46
  rst_n     south 0.47 0.49
  clk       south 0.49 0.51
  rr_       south 0.54 0.98
  scan_     west  0.02 0.14
  rg_       west  0.16 0.48
  reg_clk   west  0.16 0.48
  reg_rst_n west  0.16 0.48
  wn_       west  0.52 0.98
}
set pin_length 0.2

# power grid: width, spacing, pitch and offset of each strap layer, in um
# (M7 carries only the bridge between M6 and M8, which both run horizontal)
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
set straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.544 21.6 2.0}
  M8 {1.6 2.0 21.6 2.0}
  M9 {1.6 2.0 21.6 2.0}
}

# placement
set place_density 0.60
set signal_layers {M1 M7}
set route_layers {M2 M7}
set clock_layers {M4 M7}

# leaf gates over more registers are split into copies among them
set gate_split_size 32
