# Outline too large for its cells

# Take every fifth logic gate out, as a netlist that came out smaller than
# the one the outline was sized for would leave the rows. Registers,
# buffers and inverters stay, so that the scan chains still trace.
set count 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"
        || [string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_inv_*} [$master getName]]} {
        continue
    }
    if {[incr count] % 5 == 0} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "check: case took out $removed of $count logic gates"
