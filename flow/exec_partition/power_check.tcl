check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
