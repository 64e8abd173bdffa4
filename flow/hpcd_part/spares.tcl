# A 22 um lattice gives about 1% of the logic cells as spares and leaves
# every logic cell within the 20 um reach. The partition holds no revision.
set spare_pitch 22.0
set spare_reach 20.0
set revision_bits 0
