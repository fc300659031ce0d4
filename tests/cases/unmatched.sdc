# Bad input for the flow's constraint reading: a name that matches nothing.
source constraints/dcc_func.sdc
set_load 5 [get_ports miss_req_nothing]
