# Wire estimates for placement, scan stitching and the clock tree, scaled
# toward what global routing gives. The platform's signal figures and its
# M5 figures for clock wires (its default clock resistance, 51 ohm/um, is
# that of the thinnest layers) are multiplied by wire_scale in resistance
# and capacitance alike, which stands for routed wires longer than the
# placement's Steiner trees. On the tree stage's database routed globally
# with 0.3, 0.2 and 0.1 held back on M2 to M4, global-route parasitics gave
# setup WNS -195.5 ps and TNS -111 ns at SS, and this estimate -0.9 ps and
# -0.0014 ns at 1.0, -64.8 ps and -41 ns at 1.1, -144.2 ps and -166 ns at
# 1.2 (runs/2026-12-22-global-route-timing.rst). The adjustments that the
# flow uses gave -110.3 ps and -44 ns there.
# Global-route parasitics have since been scaled by 1.13 to match extraction
# (grt_rc_scale in flow/config_route.tcl), and this estimate was not moved
# with them. On the tree stage's database of runs/2026-12-23-stacked-gap.rst
# the first global route gave setup WNS -235.5 ps and TNS -104.4 ns at SS,
# and this estimate -63.4 ps and -9.4 ns at 1.1, -111.6 ps and -46.4 ns at
# 1.2, -136.7 ps and -81.0 ns at 1.25 (runs/2026-12-23-wire-estimate.rst):
# placement and the tree stage repaired against wires about a tenth of
# the total negative slack that routing then showed. 1.25 is about 1.1
# times 1.13.
set wire_scale 1.25
if {[info exists ::env(WIRE_SCALE)]} {
  set wire_scale $::env(WIRE_SCALE)
}
# CLOCK_WIRE_SCALE sets the clock wires' factor apart, for trials
set clock_wire_scale $wire_scale
if {[info exists ::env(CLOCK_WIRE_SCALE)]} {
  set clock_wire_scale $::env(CLOCK_WIRE_SCALE)
}
proc set_wire_estimates {} {
  set s $::wire_scale
  set c $::clock_wire_scale
  set_wire_rc -signal -resistance [expr {3.23151e-02 * $s}] -capacitance [expr {1.73323e-01 * $s}]
  set_wire_rc -clock -resistance [expr {1.93005e-02 * $c}] -capacitance [expr {1.71593e-01 * $c}]
}
