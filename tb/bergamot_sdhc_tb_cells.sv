`timescale 1ns/1ps

// Two-state stand-ins for the kit's sequential cells, whose table primitives the
// two-state simulator cannot run. Only the local simulation targets read this file.

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always @(negedge CLK)
    QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
