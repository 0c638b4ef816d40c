# Options of the place-and-route tool (laypnr) beyond OpenROAD's, read by the layout stages

# Routed hold repair: repair_timing -hold_missed_only repairs only the ends that miss the hold margin, and pads no end
# that meets it narrowly. laypnr 0.25.0 pads such ends by default (its message RSZ-9495).
set routed_hold_options {-hold_missed_only}
