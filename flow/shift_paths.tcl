# Hold repair covers the shift paths too. The functional constraints hold
# scan_en low and cut the paths from the scan_in ports; for hold repair
# scan_en is freed and those paths are timed with the input budget that both
# modes' constraints give the ports (0 ps after the mean register clock).
# With only scan_en freed, sign-off's shift mode found hold misses of up to
# 49.9 ps at SS on the paths from the ports (runs/2026-12-23-routing-and-eco.rst).
proc free_shift_paths {} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_in*]
}

proc hold_shift_paths {} {
  set_false_path -from [get_ports scan_in*]
  set_case_analysis 0 [get_ports scan_en]
}

# Slew and load repair with scan_en and scan_mode free, held again after it.
# Under the functional case analysis repair_design does not see the scan
# enable network: in a scratch session on the global route of
# runs/2026-12-24-rtl-repairs.rst, with a slew limit of 120 ps to expose
# them, all 21 scan enable pins over it stayed over it under case analysis
# and were mended with both ports free,
# and a cloned clock gate's scan enable stayed at 392 ps at SS through
# sign-off in runs/2026-12-23-rebuild-and-route.rst.
proc repair_slews {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
