# Deliberately wrong top database for the scan capture test: one SRAM address pin tied low
read_db $::env(DB)
set block [ord::get_db_block]
set macro [$block findInst u_mem_3/u_macro]

# We take the tie-low net of the macro's own port-1 address, so no cell is added.
set low [[$macro findITerm {addr1[0]}] getNet]
set pin [$macro findITerm {addr0[4]}]
puts "[$macro getName] addr0\[4\]: [[$pin getNet] getName] replaced by [$low getName]"
$pin disconnect
$pin connect $low
write_db $::env(BAD_DB)
