# RESET PINS
set reset_pins [get_ports {core_rst_n phy0_rst_n phy1_rst_n}]

# The reset pins assert asynchronously and are released through a synchronizer
# in each domain, so their paths are bounded to one core period.
set_max_delay 938 -ignore_clock_latency -from $reset_pins

# An asynchronous pin has no hold relation to any clock.
set_false_path -hold -from $reset_pins
