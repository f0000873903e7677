# floorplan
export RULES_TCL = $(OBJECTS_DIR)/rules.tcl
export RULES_LEVEL = top
export PRE_FLOORPLAN_TCL = $(CLUSTER_DIR)/outline.tcl
export FOOTPRINT_TCL = $(CLUSTER_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS = $(CLUSTER_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_DIR)/pdn_ends.tcl
