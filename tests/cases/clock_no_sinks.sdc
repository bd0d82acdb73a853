# functional constraints, and a clock on an input that clocks no register
source constraints/cru_func.sdc
create_clock -name stray -period 10000 [get_ports dc_ready]
