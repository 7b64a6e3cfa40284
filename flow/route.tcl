# Detailed routing of rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage 9_global_route
set_thread_count $route_threads

# Route on M2 to M7, pins on M1
detailed_route -output_drc $reports_dir/10_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

# Mend what the router left, and route again while markers remain
# The register files' pins on their edges are hard to reach, and a second pass often clears what the first left.
set violations [finish_route]
for {set pass 1} {$violations > 0 && $pass <= 3} {incr pass} {
    puts "routing violations left: $violations, routing again"
    detailed_route -output_drc $reports_dir/10_route_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1 -or_seed $pass
    set violations [finish_route]
}
puts "routing violations left: $violations"
save_stage 10_route
