# Deliberately wrong patched top for the spare-cell checks with eco/clrerr_select.patch: a used
# spare is wired differently from the patch. spare_9_inv_1/A is back on the tie net, so
# clrerr_select_2_n drives nothing.
read_db $::env(DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, which odb enforces on every edit.
set inverter [$block findInst spare_9_inv_1]
set low [$block findNet spare_9_low]
foreach object [list $inverter $low] {
    $object setDoNotTouch 0
}
set pin [$inverter findITerm A]
set was [[$pin getNet] getName]
$pin disconnect
$pin connect $low

file mkdir $::env(FAULT_DIR)
puts "eco_spare_rewired: spare_9_inv_1/A off $was, back on spare_9_low"
write_db $::env(FAULT_DIR)/eco_spare_rewired.odb
