# Netlist with supplies and the raw abstract of the final layout
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $::env(FRC_HANDOFF)/frc_pg.v

write_abstract_lef -bloat_occupied_layers $::env(FRC_RAW_LEF)
