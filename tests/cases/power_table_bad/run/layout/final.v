module mre (clk_core,
    in_data,
    mrg_valid);
 input clk_core;
 input in_data;
 output mrg_valid;

 wire clknet_0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 BUFx12f_ASAP7_75t_L clkbuf_0 (.A(clk_core),
    .Y(clknet_0));
 SDFHx1_ASAP7_75t_L \u_sequencer.segment_map[0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(n1),
    .QN(n2),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_sequencer.segment_map[1]$_DFFE_PP_  (.CLK(clknet_0),
    .D(n3),
    .QN(n4),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_fifo.storage[0][0]$_DFFE_PP_  (.CLK(clknet_0),
    .D(n5),
    .QN(n6),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_L _000001_ (.A(n2),
    .Y(n1));
 INVx1_ASAP7_75t_L _000002_ (.A(n4),
    .Y(n3));
 BUFx2_ASAP7_75t_L hold1 (.A(in_data),
    .Y(n5));
 BUFx2_ASAP7_75t_L output1 (.A(n6),
    .Y(mrg_valid));
endmodule
