# Top global route settings

# M7 tracks over each band against the nets that cross it, with the cells placed
report_m7_crossings

# the sensor reset synchronizer's removal check in the shift mode
pad_sensor_reset_release
