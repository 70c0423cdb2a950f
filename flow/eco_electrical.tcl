# Second repair, from the first one's extraction. Nets that the first
# repair's routing took around congestion can come out several times longer
# (one bank address net went from 0.06 to 0.23 pF and broke its slew limit),
# so loads and slews are judged again on the wires as routed. A layout with
# no violation passes unchanged.
set eco_from eco
set eco_to eco_electrical
set eco_only_violations 1
source flow/eco_repair.tcl
