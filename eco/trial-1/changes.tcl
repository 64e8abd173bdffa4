set_revision 0x01

# The ring output register runs on ring_clk at 100 MHz, so its data inputs
# have close to 10 ns of setup slack and lose no hold to a few added ps.
# Bit 3 gets a buffer and bit 12 two inverters in series, and neither
# changes the function.
insert_gate BUFx2 [pin_net {ring_out_data\[3\]$_SDFF_PN0_/D}] \
    -loads {{ring_out_data\[3\]$_SDFF_PN0_/D}} -net eco_ring_out_data_3
insert_gate INVx2 [pin_net {ring_out_data\[12\]$_SDFF_PN0_/D}] \
    -loads {{ring_out_data\[12\]$_SDFF_PN0_/D}} -net eco_ring_out_data_12_n
insert_gate INVx2 eco_ring_out_data_12_n \
    -loads {{ring_out_data\[12\]$_SDFF_PN0_/D}} -net eco_ring_out_data_12
