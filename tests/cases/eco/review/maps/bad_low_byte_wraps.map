# ============================================================================
# bad_low_byte_wraps.map : hold on the high byte only
# ============================================================================

spare_38_nand2   A    _25698_
spare_38_nand2   B    _25492_
spare_38_nand2   Y    eco_high_not_full
spare_38_oai21   A1   _21687_
spare_38_oai21   A2   _21687_
spare_38_oai21   B    _25484_
spare_38_oai21   Y    eco_low_not_full
spare_38_nor2    A    eco_low_not_full
spare_38_nor2    B    eco_high_not_full
spare_38_nor2    Y    eco_full
spare_38_inv1    A    eco_high_not_full
spare_38_inv1    Y    eco_high_full
spare_39_aoi21   A1   _25484_
spare_39_aoi21   A2   eco_high_full
spare_39_aoi21   B    _01162_
spare_39_aoi21   Y    eco_high_carry
_34719_          A2   eco_high_carry
