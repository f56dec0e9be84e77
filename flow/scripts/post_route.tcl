# Setup repair on the routed wires
# Repair after global routing aims at +15 ps, and the routed wires of route-w3-6 still
# left one SRAM write-data path at -6.4 ps. Cells on failing paths go to SLVT here, with
# at most 400 swaps against the 25% that the Vt mix allows.
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap::repair_routed 5_2_route_swap.odb 5_1_grt.sdc 10.0 10.0 400
