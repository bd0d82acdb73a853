# Settings of the ECO rounds alone, apart from flow/config_route.tcl, so that
# a change here redoes no stage before the ECO stage.

# Port registers on launch branches clocked more than port_clock_early ps
# before their clock's mean at SS get a clock buffer beside them (see
# flow/port_launches.tcl): the clocks check's window of 62.5 ps less 10 ps.
set relieve_port_launches 1
set port_clock_early 52.5
