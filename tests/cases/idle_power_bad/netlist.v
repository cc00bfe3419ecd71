// Free-running counter that keeps its clock when parked

module rwf (clk, rst_n, dec_valid, apb_psel, count);
 input clk;
 input rst_n;
 input dec_valid;
 input apb_psel;
 output [7:0] count;

 wire reset;
 wire low;
 wire next_0;
 wire state_n_0;
 wire next_1;
 wire state_n_1;
 wire next_2;
 wire state_n_2;
 wire next_3;
 wire state_n_3;
 wire next_4;
 wire state_n_4;
 wire next_5;
 wire state_n_5;
 wire next_6;
 wire state_n_6;
 wire next_7;
 wire state_n_7;

 INVx1_ASAP7_75t_R reset_inverter (.A(rst_n), .Y(reset));
 TIELOx1_ASAP7_75t_R tie (.L(low));
 AND2x2_ASAP7_75t_R next_gate_0 (.A(rst_n), .B(state_n_7), .Y(next_0));
 SDFHx1_ASAP7_75t_R state_0 (.CLK(clk), .D(next_0), .SE(low), .SI(low), .QN(state_n_0));
 BUFx2_ASAP7_75t_R output_0 (.A(state_n_0), .Y(count[0]));
 NOR2x1_ASAP7_75t_R next_gate_1 (.A(reset), .B(state_n_0), .Y(next_1));
 SDFHx1_ASAP7_75t_R state_1 (.CLK(clk), .D(next_1), .SE(low), .SI(low), .QN(state_n_1));
 BUFx2_ASAP7_75t_R output_1 (.A(state_n_1), .Y(count[1]));
 NOR2x1_ASAP7_75t_R next_gate_2 (.A(reset), .B(state_n_1), .Y(next_2));
 SDFHx1_ASAP7_75t_R state_2 (.CLK(clk), .D(next_2), .SE(low), .SI(low), .QN(state_n_2));
 BUFx2_ASAP7_75t_R output_2 (.A(state_n_2), .Y(count[2]));
 NOR2x1_ASAP7_75t_R next_gate_3 (.A(reset), .B(state_n_2), .Y(next_3));
 SDFHx1_ASAP7_75t_R state_3 (.CLK(clk), .D(next_3), .SE(low), .SI(low), .QN(state_n_3));
 BUFx2_ASAP7_75t_R output_3 (.A(state_n_3), .Y(count[3]));
 NOR2x1_ASAP7_75t_R next_gate_4 (.A(reset), .B(state_n_3), .Y(next_4));
 SDFHx1_ASAP7_75t_R state_4 (.CLK(clk), .D(next_4), .SE(low), .SI(low), .QN(state_n_4));
 BUFx2_ASAP7_75t_R output_4 (.A(state_n_4), .Y(count[4]));
 NOR2x1_ASAP7_75t_R next_gate_5 (.A(reset), .B(state_n_4), .Y(next_5));
 SDFHx1_ASAP7_75t_R state_5 (.CLK(clk), .D(next_5), .SE(low), .SI(low), .QN(state_n_5));
 BUFx2_ASAP7_75t_R output_5 (.A(state_n_5), .Y(count[5]));
 NOR2x1_ASAP7_75t_R next_gate_6 (.A(reset), .B(state_n_5), .Y(next_6));
 SDFHx1_ASAP7_75t_R state_6 (.CLK(clk), .D(next_6), .SE(low), .SI(low), .QN(state_n_6));
 BUFx2_ASAP7_75t_R output_6 (.A(state_n_6), .Y(count[6]));
 NOR2x1_ASAP7_75t_R next_gate_7 (.A(reset), .B(state_n_6), .Y(next_7));
 SDFHx1_ASAP7_75t_R state_7 (.CLK(clk), .D(next_7), .SE(low), .SI(low), .QN(state_n_7));
 BUFx2_ASAP7_75t_R output_7 (.A(state_n_7), .Y(count[7]));
endmodule
