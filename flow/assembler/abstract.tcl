# Assembler abstract keep-outs

# Bring the top's M7 keep-out into the abstract, over the sensor and its halo.
set sensor [lindex [instances_of thermal_sensor] 0]
lassign [instance_box $sensor] west south east north
set abstract_keepouts [dict create M7 [list [list [expr {$west - $sensor_halo}] [expr {$south - $sensor_halo}] \
    [expr {$east + $sensor_halo}] [expr {$north + $sensor_halo}]]]]
