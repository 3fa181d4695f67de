// ======================================================================
// rse_lvs.v  netlist with supply faults for the views supply check
// ======================================================================

module rse (core_clk,
    bb_valid);
 input core_clk;
 output bb_valid;

 sg13g2_buf_4 clock_buffer (.VDD(VDD),
    .VSS(VDD),
    .A(core_clk),
    .X(net1));
 sg13g2_buf_1 output_buffer (.VDD(VDD),
    .A(net1),
    .X(bb_valid));
 sg13g2_fill_2 FILLER_0_0 (.VDD(VDD),
    .VSS(VSS));
endmodule
