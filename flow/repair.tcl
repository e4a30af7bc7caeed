# Electrical repair with the test-mode input free.
# The functional constraints hold test_mode at 0. Its net reaches every clock gate's SE pin and the
# reset synchronizers' bypass, and sign-off's electrical check, which times the same constraints,
# found 6.59 ns slews on the clock-gate SE pins of run route4 although every stage had run
# repair_design. Repair therefore runs with the case analysis on test_mode lifted, and puts it back.
proc repair_design_all_modes {args} {
    set port [get_ports test_mode]
    unset_case_analysis $port
    repair_design {*}$args
    set_case_analysis 0 $port
}
