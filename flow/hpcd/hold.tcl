# The partition's fast view is optimistic by up to 6.7 ps on hold from its
# outputs (release 1.1 databases against flat timing), so the top aims at
# 12 ps of hold at FF on its extracted wires. Setup at SS may fall to 5 ps.
set hold_target 12.0
set setup_floor 5.0
