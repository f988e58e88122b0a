# Takes 1.5 ns from every setup check, more than the design's margin, so the run must fail.
set_clock_uncertainty -setup 1.5 [all_clocks]
