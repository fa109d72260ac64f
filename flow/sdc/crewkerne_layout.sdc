# Top-level constraints for the layout flow

# Read the functional constraints, then free the scan enable, so that the
# paths from each flop to the next one's scan input get hold repair. The
# scan enable itself is held still while the clock runs, so it is not timed.
source [file join [file dirname [info script]] crewkerne_func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
