# Deliberately wrong patched top for the spare-cell checks with a patch: a spare output that the
# patch leaves open drives a net. spare_9_nor2_1/Y takes over spare_9_nor2_0/A from the tie net.
read_db $::env(DB)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, which odb enforces on every edit.
set driver [$block findInst spare_9_nor2_1]
set load [$block findInst spare_9_nor2_0]
set low [$block findNet spare_9_low]
foreach object [list $driver $load $low] {
    $object setDoNotTouch 0
}
set net [odb::dbNet_create $block eco_fault_spare_output]
$net setSigType SIGNAL
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net

file mkdir $::env(FAULT_DIR)
puts "eco_spare_output: spare_9_nor2_1/Y drives spare_9_nor2_0/A on [$net getName]"
write_db $::env(FAULT_DIR)/eco_spare_output.odb
