# Lakebed-DET functional mode, scan off

# Hold the scan enable low, because in functional operation the SoC ties it off.
set_case_analysis 0 [get_ports scan_en]
