# Placement and repair price the workload's power: the port VCD of its first 2,048 core cycles, and
# clock pins priced by their clocks. Slack beyond the margins goes to area and power.
set_power_test -input_vcd $::env(FRC_POWER_VCD) -scope frc_tb/dut
set_opt_config -area_per_power $::env(FRC_AREA_PER_POWER) -spend_slack 1
