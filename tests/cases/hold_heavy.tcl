# Rename every tenth cell as a hold buffer, to show the hold share check failing
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[incr index] % 10 == 0} {
        $inst rename "hold_case_$index"
    }
}
