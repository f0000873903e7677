# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/layer_rc.tcl

# repair on the routed database: slew to 85% of the limit, hold with 5 ps to spare
export ECO_SLEW_MARGIN = 15
export ECO_HOLD_MARGIN = 5
# after the route, threshold-voltage swaps only, to hold with 3 ps to spare
export ECO_ROUTED_HOLD_MARGIN = 3
# nets within 10 ps of setup get slew repair only where they miss the limit itself
export ECO_SETUP_GUARD = 10

# Global routing of the top leaves overflowed edges at the western staging macro's west end, and then takes the
# clock trunk's non-default rules off one net at a time, 30 iterations each. Its reports listed 96 overflowed edges
# after 10 iterations and 162 to 178 after 15 to 25, so it stops after 10 and the detailed router clears the rest.
# The routing check of sign-off judges the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# In the sixth build the detailed router was down to 79 violations after iteration 6 and moved none of them in the
# next two, at about 5 minutes each, against the platform's limit of 64 iterations. It stops after 20, and the
# routing check of sign-off judges what is left.
export DETAILED_ROUTE_END_ITERATION = 20
