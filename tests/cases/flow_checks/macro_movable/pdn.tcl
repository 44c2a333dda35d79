partition_grid

# the payload SRAM is set free again once its grid is built
[lindex [block_instances] 0] setPlacementStatus PLACED
