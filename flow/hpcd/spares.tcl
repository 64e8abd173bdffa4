# The top's logic lies in the hub, the channels and the output strip, so
# the 20 um reach, not the lattice, sets the number of groups.
set spare_pitch 30.0
set spare_reach 20.0
set revision_bits 8
