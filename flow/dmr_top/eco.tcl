# Top level ECO

set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/dmr_top/setup.tcl
set routed_stage 5_band
load_stage $routed_stage

# Keep the clock trunk and leaves on their layers, should a repair touch them
source flow/dmr_top/trunk_layers.tcl

# Repair slew and capacitance to 10% under their limits
# The fill comes after the ECO and adds capacitance, and a few of the band's
# nets run 1,300 um at close to the slew limit: one went 0.041 ns over it
# with the fill.
set eco_design_margins {-slew_margin 10 -cap_margin 10}

# Repair setup to 0.45 ns, for the fill that follows
# The fill guard keeps the fill from long nets on paths with little slack,
# but the fill also slows paths of many short nets: on the layout of the
# release after 2.3 it took 0.38 ns from the map FIFO's flag path (20 nets,
# none of 300 um), which left the ECO at +0.225 ns and the fill at -0.124 ns.
set eco_setup_margin 0.45

# Size the band branch again on the routed wires, ahead of the repairs
source flow/dmr_top/band_match.tcl

# Hold the pixel inputs 0.01 ns past the margin
# Flat timing across both levels reads these inputs from the mean arrival of
# every core register, the partitions' included, which lies later than the
# top level's own: on release 2.1's layout flat timing read -0.001 ns there
# with the plain margin, and +0.006 ns with 0.005 ns past it; on the layout
# after release 2.3, 0.000 ns with 0.005 ns past it. The ECO reads the
# constraints again with the parasitics, so the tighter input delay is set
# after the band branch's own change, and it lives in this step alone.
rename eco_level_changes eco_band_changes
proc eco_level_changes {} {
    eco_band_changes
    set_input_delay {*}[at_mean_arrival core_clk] -min -0.010 [get_ports {pix_in_*}]
}

set dont_use_cells [concat $dont_use_cells $routed_dont_use_cells]
source flow/common/eco.tcl
source flow/common/fill_guard.tcl
eco_hold_band_branch
write_fill_guard_nets [file join $build_dir 6_eco_guard.txt]
save_stage 6_eco
write_verilog [file join $build_dir 6_eco.v]
