# Masking-coefficient ECO settings

# The ECO keeps the frozen top's views, constraints and flow settings
source flow/murau_vqm/settings.tcl
set sdc_level murau_vqm
