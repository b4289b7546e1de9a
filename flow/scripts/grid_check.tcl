# every shape of both supplies must be joined, or the floorplan stops here
check_power_grid -net VDD
check_power_grid -net VSS
