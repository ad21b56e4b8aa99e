# Planted fault for the hand-off read-back: the partition's func constraints without the
# input delays of rst_n, which no set_max_delay bounds either.
/^set_input_delay .*\[get_ports {rst_n}\]$/d
