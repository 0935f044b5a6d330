source constraints/wvac_interface.sdc

# SCAN CONTROL
# scan_en and scan_mode are left free here, so that shift paths through the clock gates are timed and hold-repaired.
# Both are held at 0 in the functional mode and switch only in test at the 10 ns shift clock, so their own paths are
# bounded by the shift budget of 5 ns instead of the 445 ps of other ports.
set_max_delay 5000 -from [get_ports {scan_en scan_mode}]

# With scan_mode free, rst_n also reaches the core logic and the slice pairs' reset registers through the scan-mode
# bypass of the core reset synchronizer, a path that exists only in test, so rst_n gets the shift budget here. Its
# functional path, into the synchronizer's first stage, is held to 889 ps by the functional sign-off mode.
set_max_delay 5000 -from [get_ports rst_n]
