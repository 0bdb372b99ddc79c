# ============================================================================
# far_groups.map : full carried to the output register's NOR2 and back
# ============================================================================

spare_38_nor2    A    _02668_
spare_38_nor2    B    _02669_
spare_38_nor2    Y    eco_full_12
spare_38_aoi21   A1   _02670_
spare_38_aoi21   A2   _02670_
spare_38_aoi21   B    _02671_
spare_38_aoi21   Y    eco_full_14
spare_38_nand2   A    eco_full_12
spare_38_nand2   B    eco_full_14
spare_38_nand2   Y    eco_not_full_12
spare_38_oai21   A1   _25689_
spare_38_oai21   A2   _25689_
spare_38_oai21   B    _21687_
spare_38_oai21   Y    eco_not_full_8
spare_39_nor2    A    eco_not_full_12
spare_39_nor2    B    eco_not_full_8
spare_39_nor2    Y    eco_full
spare_40_buf0    A    eco_full
spare_40_buf0    Y    eco_full_1
spare_28_buf0    A    eco_full_1
spare_28_buf0    Y    eco_full_2
spare_22_aoi21   A1   eco_full_2
spare_22_aoi21   A2   eco_full_2
spare_22_aoi21   B    net2093
spare_22_aoi21   Y    eco_stall_counts
spare_22_inv0    A    eco_stall_counts
spare_22_inv0    Y    eco_idle_or_full
_34547_          B    eco_idle_or_full
spare_22_nor2    A    net26560
spare_22_nor2    B    net2093
spare_22_nor2    Y    eco_output_stall
_37177_          A2   eco_output_stall
