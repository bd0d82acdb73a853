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
