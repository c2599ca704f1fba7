# Partition flow settings whose chain limit is below the stitched chains
include flow/mpa_part/config.mk
export SCAN_MAX_LENGTH = 1000
