# Sign-off times recovery and removal, and the ECO session did not: in
# mode shift the SDC leaves rst_n timed against clk with its minimum input
# delay, and sign-off read a removal miss of 0.200 ns at the slow corner
# from rst_n to the first stage of u_reset_sync on the layout of
# top-final-06, which the step's shift hold repair had not seen (its
# worst hold read +0.050 ns). The checks are switched on for the whole
# session, so that the hold repairs in both modes take removal with hold.
set ::sta_recovery_removal_checks_enabled 1
