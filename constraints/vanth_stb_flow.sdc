# Vanth-STB layout flow constraints

# Take the functional constraints as they stand
source [file join $::env(VANTH_ROOT) constraints vanth_stb_func.sdc]

# Free scan_en, so that repair also sees the hold of the scan shift paths. The sign-off modes hold it
# at 0 (functional) and 1 (shift) by case analysis.
unset_case_analysis [get_ports scan_en]
