# First repair on the routed layout, from the detailed route's extraction
set eco_from route_detail
set eco_to eco
set eco_only_violations 0
source flow/eco_repair.tcl
