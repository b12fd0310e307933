# Detailed routing and fill of frc

# Detailed routing goes on in further calls while violations remain
export POST_DETAIL_ROUTE_TCL = $(FRC_ROOT)/flow/route_rounds.tcl

# Each antenna repair round reroutes the whole design, about 8 to 16 minutes here, and the second
# round left the same net as the first (run record "Detailed route")
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Fill without decap cells, which break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Fill cells in the switched region take VDD_SW
export POST_FILLCELL_TCL = $(FRC_ROOT)/flow/fill_supplies.tcl
