# Planted floorplan fault: the partition's antenna ready pin renamed, so that the antenna
# stream has 514 pins.
s/\bant_ready\b/bnt_ready/g
