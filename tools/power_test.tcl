# Placement and repair price the workload's power: the port VCD of its first 2,048 core cycles, with the
# optimizer's power settings of tools/release_3.mk
set_power_test -input_vcd $::env(FRC_POWER_VCD) -scope frc_tb/dut
set_opt_config {*}$::env(FRC_OPT_ARGS)
