# Correction-enable ECO settings

# Changed registers
# Registers whose next state the patch changes, by their RTL names: the
# read data's port register, which joins CONTROL to it, in bits 0 and 1,
# and the correct flags of both pixel paths. The reciprocals' clock gate,
# by its cell's name, opens for CONTROL's flops too. Equivalence of the
# final netlist with the patched RTL proves the list.
set eco_changed_registers {
    u_port_regs.cfg_rdata[0]
    u_port_regs.cfg_rdata[1]
    u_pixel_pipe.gen_two.gen_path[0].correct_2
    u_pixel_pipe.gen_two.gen_path[1].correct_2
    u_registers.u_gate_recip.u_cell
}

# New registers
set eco_new_registers {
    u_registers.enable
    u_registers.enabled
    u_registers.enabled_1
    u_registers.control_rdata[0]
    u_registers.control_rdata[1]
}

# Scan twin and chain of the new registers
# They join the chain ahead of the table read data's register of bit 0,
# which sits beside them in the register bank.
set eco_scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set eco_scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set eco_chain_register u_registers.access_rdata[0]

# Fanout limit of the clock, reset and scan enable nets that the new
# registers join, and how far from a net's driver a new register may join
# it, in microns by pin. The clock's reach keeps the new registers' clock
# arrival near that of the leaf's other sinks; the reset and the scan
# enable have time to spare.
set eco_net_fanout 8
set eco_net_reach {CLK 150 RESET_B 400 SCE 400}

# Prefix of every cell and net that the ECO adds
set eco_prefix eco_

# Margins of the slew and capacitance repair
# The repair times the change without its fill, which the fill stage draws
# again, and the fill slows long nets: a 10% margin keeps a new cone's long
# wires within the limits once filled.
set eco_design_margins {-slew_margin 10 -cap_margin 10}
