# ============================================================================
# stalls_hold.map : release 1.2.1 patch mapped onto the routed 1.2 top
# ============================================================================
# Each line connects one pin to a net: INSTANCE PIN NET. A pin is taken off
# its old net first; a net that the 1.2 top lacks is created. Every cell
# named here stays where it is, with its master. The metal-only ECO stage
# (flow/eco/metal_eco.tcl) applies the lines in order.
#
# Function, with lf = u_config_copy.low_full, t0 = stalls[0], hff =
# stalls[15:8] all ones, full = lf & t0 & hff and stall = m_axis_tvalid &
# !m_axis_tready. The count's clock gates and their port paths stay as in
# 1.2: the low byte and low_full are loaded on every stall, and the low
# byte's increment takes !full as its carry in.
#   low byte:  bit 0 loads !t0 | full, and the carry into bit 1 and the
#              chain of bits 2 to 7 start from t0 & !full
#   low_full:  its AND tree reads the new bit 0 term, so it loads
#              (low + !full) == 0xFF
#   high byte: A2 of the AO21 _34719_ (stall & A2 | rst, the high byte's
#              gates) becomes lf & !full
# Nets of the 1.2 top that the mapping reads:
#   _25698_  stalls[8] & .. & stalls[14], the high byte's carry chain
#   _25492_  stalls[15], the inverter of its flop's QN
#   _25484_  t0, the inverter of the QN of stalls[0]
#   _02656_  !t0, the QN of stalls[0]
#   _21687_  lf, the inverter of the QN of u_config_copy.low_full
#   _01162_  !lf, the QN of u_config_copy.low_full
# Cells: spare group spare_38, 14 um from the counter, and the AOI21 of
# spare_39, 27 um from it, on the high byte's gate enable, which has slack
# to spare. The OAI21 has A1 and A2 on one net, so it
# serves as a NAND2, and the AOI21 so wired as a NOR2.

# full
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

# Low byte: carry in !full
spare_38_aoi21   A1   eco_full
spare_38_aoi21   A2   eco_full
spare_38_aoi21   B    _02656_
spare_38_aoi21   Y    eco_carry_0
spare_38_inv0    A    eco_carry_0
spare_38_inv0    Y    eco_bit_0
_37405_          A    eco_bit_0
_38572_          A3   eco_carry_0
_38573_          A    eco_carry_0

# High byte: no carry from a full count, lf & !(t0 & hff)
spare_38_inv1    A    eco_high_not_full
spare_38_inv1    Y    eco_high_full
spare_39_aoi21   A1   _25484_
spare_39_aoi21   A2   eco_high_full
spare_39_aoi21   B    _01162_
spare_39_aoi21   Y    eco_high_carry
_34719_          A2   eco_high_carry
