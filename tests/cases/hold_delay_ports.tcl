# Size every port buffer into a delay cell, as a hold repair may, to show
# the hold share check counting them and failing
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        $inst swapMaster $delay
    }
}
