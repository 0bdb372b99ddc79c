# ============================================================================
# dont_touch.tcl : a spare cell's pin taken off its tie net as locked
# ============================================================================

read_db $::env(REVIEW_BASE)/6_final.odb
set block [ord::get_db_block]
set instance [$block findInst spare_38_nand2]
puts "spare_38_nand2 dont_touch [$instance isDoNotTouch], spare_38_low dont_touch [[$block findNet spare_38_low] isDoNotTouch]"
[$instance findITerm A] disconnect
puts "spare_38_nand2/A disconnected"
