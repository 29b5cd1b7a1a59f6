# Murau-VQM top level, flow additions

# Give paths from scan_en the shift period for setup, keeping hold at the launch edge.
# The flow leaves scan_en free so that shift paths get hold repair, but scan_en only changes between shift and
# capture, at the shift period, and sign-off holds it constant in each mode. This file is read by the flow only.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
