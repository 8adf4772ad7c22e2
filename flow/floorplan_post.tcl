# ------------------------------------------------------------------------------
# floorplan_post.tcl
# Scan flops in, synthesis buffers out
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# ABC buffers fanout without knowing where the loads will stand. Its 12,000
# buffers made 1.9% of the core's utilization at floorplan, and placement
# builds its own buffer trees from the placed loads (fanout_tree.tcl), so
# they are taken out here.
set before [llength [[ord::get_db_block] getInsts]]
remove_buffers
set after [llength [[ord::get_db_block] getInsts]]
puts "floorplan_post: [expr {$before - $after}] synthesis buffers removed"
