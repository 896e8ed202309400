# TEST MODE NET
# The SDC holds test_mode at 0 by case analysis, and neither port buffering nor
# repair_design touches a constant net. Unbuffered, the net ran about 330 um from its west
# pin to both reset synchronizers and the four partitions, and the first routed top read
# 0.47 ns of slew on it against the 0.32 ns limit. The case analysis is lifted for the
# placement's repair_design, which then buffers the net like any other, and post_resize.tcl
# sets it again. Leaving test_mode free in the SDC instead opens the bypass from rst_n to
# every reset pin, which func mode does not have, and cost 309 ps of setup in a trial.
unset_case_analysis [get_ports test_mode]
