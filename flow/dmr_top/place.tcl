# Top level placement

source flow/dmr_top/setup.tcl
load_stage 2_pdn

# Map logic
# Keep the map FIFO's sides, the parser and the credits in the strip north
# of the partitions, beside the memories, for the first placement. Synthesis
# names only their registers under u_map, so the gates that feed map
# registers and nothing else are found by walking back from every register
# input, each walk marked by whether its register is the map's. The strip is
# read from where the partitions and the core lie.
set block [ord::get_db_block]
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}
set owners [dict create]
set pending {}
foreach inst [$block getInsts] {
    if {![is_sequential $inst]} {
        continue
    }
    set owner [expr {[string match u_map.* [$inst getName]] ? "map" : "other"}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && ![$iterm isClocked]} {
            lappend pending [list [$iterm getNet] $owner]
        }
    }
}
while {[llength $pending]} {
    set next {}
    foreach item $pending {
        lassign $item net owner
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            set gate [$iterm getInst]
            set name [$gate getName]
            if {[is_sequential $gate] || ([dict exists $owners $name] && $owner in [dict get $owners $name])} {
                continue
            }
            dict lappend owners $name $owner
            foreach input [$gate getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
                    lappend next [list [$input getNet] $owner]
                }
            }
        }
    }
    set pending $next
}

set core [$block getCoreArea]
set strip_south [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $blocks} {
        set strip_south [expr {max($strip_south, [[$inst getBBox] yMax] + [ord::microns_to_dbu $macro_halo])}]
    }
}
set map_region [odb::dbRegion_create $block map_strip]
odb::dbBox_create $map_region [$core xMin] $strip_south [$core xMax] [$core yMax]
set registers 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match u_map.* $name]} {
        $map_region addInst $inst
        incr registers
    } elseif {[dict exists $owners $name] && [dict get $owners $name] eq "map"} {
        $map_region addInst $inst
        incr gates
    }
}
puts "place: $registers map registers and $gates gates kept in the strip above y [ord::dbu_to_microns $strip_south]"

source flow/common/place.tcl
save_stage 3_place
