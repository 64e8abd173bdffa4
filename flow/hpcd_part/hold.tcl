# Threshold voltage swaps on the extracted wires aim at 12 ps of hold at FF,
# since flat timing of the top reads hold inside a partition some ps worse
# than the partition alone. Setup at SS may fall to 5 ps for a swap.
set hold_target 12.0
set setup_floor 5.0
