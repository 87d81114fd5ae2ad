set placement_density 0.60
