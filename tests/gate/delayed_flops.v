// ----------------------------------------------------------------------------
// delayed_flops.v
// Flop wrappers with a small clock-to-output delay
// ----------------------------------------------------------------------------

// A clock tree of zero-delay buffers reaches flops in different delta cycles,
// so a flop could see its neighbour's new output at the same edge. The 10 ps
// delay on each flop output keeps every capture on the old value.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx1_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx2_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx3_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx4_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module DFFHQNx1_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire raw;
  DFFHQNx1_ASAP7_75t_R flop (.QN(raw), .D(D), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module DFFHQNx2_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire raw;
  DFFHQNx2_ASAP7_75t_R flop (.QN(raw), .D(D), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module DFFHQNx3_ASAP7_75t_R_delayed (output QN, input D, CLK);
  wire raw;
  DFFHQNx3_ASAP7_75t_R flop (.QN(raw), .D(D), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule

module DFFASRHQNx1_ASAP7_75t_R_delayed (output QN, input D, RESETN, SETN, CLK);
  wire raw;
  DFFASRHQNx1_ASAP7_75t_R flop (.QN(raw), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.01 QN = raw;
endmodule
