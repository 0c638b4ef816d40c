# Metal-only change list of the released layout
#
# One change a line, applied in order by flow/common/metal_eco.tcl to the routed database:
#   net NAME                  make a new net
#   connect INST PIN NET      the pin leaves its net, if any, and joins NET (or @INST/PIN, the net on that pin)
#   disconnect INST PIN       the pin leaves its net
# Take cells from the spare groups (spare_gNNN_*) and their tie cells. The release holds no change.
