# floorplan
export RULES_LEVEL = partition
export DIE_AREA = 0 0 186.84 145.8
export CORE_AREA = 2.16 2.16 184.68 143.64
export IO_CONSTRAINTS = $(PARTITION_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(PARTITION_FLOW)/floorplan.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW)/power_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
