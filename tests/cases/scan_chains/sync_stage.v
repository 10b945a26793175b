module tmem (clk,
    reg_clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input reg_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire clk_inverted;
 wire clk_leaf;
 wire head_clk;
 wire reg_clk_root;
 wire scan_en_buffer_y;
 wire head_enable;
 wire head_q;
 wire tail_q;
 wire reg_write_q;
 wire request_stage;
 wire ack_stage;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 CKINVDCx5p33_ASAP7_75t_L clkinv_0 (.A(clk_root),
    .Y(clk_inverted));
 CKINVDCx5p33_ASAP7_75t_L clkinv_1 (.A(clk_inverted),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_R \u_bar/u_head_gate/u_cell  (.ENA(head_enable),
    .GCLK(head_clk),
    .SE(scan_en_buffer_y),
    .CLK(clk_leaf));
 BUFx12_ASAP7_75t_L clkbuf_0_reg_clk (.A(reg_clk),
    .Y(reg_clk_root));
 BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffer_y));
 TIEHIx1_ASAP7_75t_L head_enable_tie (.H(head_enable));

 SDFHx1_ASAP7_75t_L \u_bar/head_q[0]$_DFF_P_  (.CLK(head_clk),
    .D(1'b0),
    .QN(head_q),
    .SE(scan_en_buffer_y),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_bar/tail_q[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(1'b0),
    .QN(tail_q),
    .SE(scan_en_buffer_y),
    .SI(head_q));
 tmem_issue u_issue (.clk(clk_root),
    .scan_en(scan_en_buffer_y),
    .scan_in(tail_q),
    .scan_out(scan_out[0]));

 SDFHx1_ASAP7_75t_L \u_regport/reg_write_q$_DFF_P_  (.CLK(reg_clk_root),
    .D(1'b0),
    .QN(reg_write_q),
    .SE(scan_en_buffer_y),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_regport/reg_addr_q[0]$_DFF_P_  (.CLK(reg_clk_root),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en_buffer_y),
    .SI(ack_stage));

 DFFHQNx1_ASAP7_75t_L \u_regport/u_request_sync/stage[0]$_SDFF_PN0_  (.CLK(clk_leaf),
    .D(reg_write_q),
    .QN(request_stage));
 SDFHx1_ASAP7_75t_L \u_regport/u_ack_sync/stage[0]$_SDFF_PN0_  (.CLK(reg_clk_root),
    .D(tail_q),
    .QN(ack_stage),
    .SE(scan_en_buffer_y),
    .SI(reg_write_q));
endmodule

module tmem_issue (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire clk_leaf;

 BUFx4_ASAP7_75t_R clkbuf_1_clk (.A(clk),
    .Y(clk_leaf));
 SDFHx1_ASAP7_75t_L \u_queue/stored[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(1'b0),
    .QN(scan_out),
    .SE(scan_en),
    .SI(scan_in));
endmodule
