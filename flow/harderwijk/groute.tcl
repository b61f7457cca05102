# Top global route settings

# M7 tracks over each band against the nets that cross it, with the cells placed
report_m7_crossings
