# the partition's port scan_en, misspelt
set_input_delay 0 -clock core_clk -min [get_ports scan_enn]
