`timescale 1ns/1ps

// CLOCK GATE
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1) begin
      enable_latched = ((ENA | SE) === enable_latched) ? enable_latched : 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

// SIZED CLOCK GATES
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// LOCKUP LATCH
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(CLK or D) begin
    if (CLK === 1'b0) begin
      Q = D;
    end else if (CLK !== 1'b1) begin
      Q = (D === Q) ? Q : 1'bx;
    end
  end
endmodule

// FLOPS
// The output is written with a non-blocking assignment, so every flop samples its input before any flop of the
// same edge has changed, however many buffers and clock gates lie on its clock. An edge from or to X keeps the old
// value only where it equals the new one.
module asap7_flop (QN, D, CLK);
  output reg QN;
  input D, CLK;

  reg clock_last;

  always @(CLK) begin
    if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end else if (clock_last !== CLK && (clock_last === 1'bx || CLK === 1'bx)) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_last = CLK;
  end
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  asap7_flop u_flop (.QN(QN), .D(D), .CLK(CLK));
endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  asap7_flop u_flop (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

// ASYNCHRONOUS SET AND RESET FLOP
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  reg clock_last;

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      QN <= 1'bx;
    end else if (clock_last === 1'b0 && CLK === 1'b1) begin
      QN <= ~D;
    end else if (clock_last !== CLK && (clock_last === 1'bx || CLK === 1'bx)) begin
      QN <= (QN === ~D) ? QN : 1'bx;
    end
    clock_last = CLK;
  end
endmodule
