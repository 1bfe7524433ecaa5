module seed_fault_case (clk,
    scan_en,
    a,
    b,
    y);
 input clk;
 input scan_en;
 input a;
 input b;
 output y;

 wire _00001_;
 wire _00002_;

 AND2x2_ASAP7_75t_L _68785_ (.A(a),
    .B(b),
    .Y(_00001_));
 SDFHx1_ASAP7_75t_L \u_fifo.out_data[4]$_DFFE_PP_  (.CLK(clk),
    .QN(_00002_),
    .D(_00001_),
    .SE(scan_en),
    .SI(a));
 SDFHx1_ASAP7_75t_L \u_fifo.out_data[5]$_DFFE_PP_  (.CLK(clk),
    .QN(y),
    .D(_00002_),
    .SE(scan_en),
    .SI(_00002_));
endmodule
