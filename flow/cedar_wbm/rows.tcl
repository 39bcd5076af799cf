# Placement rows

# Cut the rows at the partitions' west and east edges, and 10.08 um above and
# below them
# The west strip and the spine keep rows right up to the partitions. The rows
# across each 20.16 um channel go, so that the channels stay plain and no
# rail runs along a partition's edge.
cut_rows -halo_width_x 0 -halo_width_y 10.08
