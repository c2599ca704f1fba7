# Partition flow settings that route signals up to M7, one layer too high
include flow/mpa_part/config.mk
export MAX_ROUTING_LAYER = M7
