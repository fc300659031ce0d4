module dcc (miss_req_valid,
    mem_cmd_valid,
    pt_req_valid,
    ahb_sel,
    fab_irq);
 input [0:0] miss_req_valid;
 output mem_cmd_valid;
 output pt_req_valid;
 input ahb_sel;
 output fab_irq;
endmodule
