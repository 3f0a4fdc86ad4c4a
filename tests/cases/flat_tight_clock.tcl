# Tighten the core clock to 4 ns, to show the flat timing check failing
create_clock -name core_clk -period 4.0 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
