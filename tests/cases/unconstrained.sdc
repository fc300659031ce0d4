# Bad input for the flow's check_setup: fab_clk is missing, so its registers are unconstrained.
create_clock -name core_clk -period 1250 [get_ports core_clk]
