# Placement rows

# Cut the rows two sites short of the partitions' west and east edges, and
# 10.08 um above and below them
# The Metal1 rails end at the rows, and a rail that reaches a partition's
# Metal1 obstruction is a short or a spacing fault to the router's checker.
# The rows across each 20.16 um channel go, so that the channels stay plain
# and no rail runs along a partition's edge.
cut_rows -halo_width_x 0.96 -halo_width_y 10.08
