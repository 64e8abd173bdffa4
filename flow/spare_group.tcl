# one spare group: role and cell, every cell at the regular threshold voltage
set spare_group {
    inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 nand2_0 NAND2x1 nand2_1 NAND2x1
    nor2_0 NOR2x1 nor2_1 NOR2x1 aoi21_0 AOI21x1 oai21_0 OAI21x1
    xor2_0 XOR2x1 ao22_0 AO22x1 flop_0 SDFHx1 flop_1 SDFHx1
    low TIELOx1 high TIEHIx1
}
