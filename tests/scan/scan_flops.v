`timescale 1ns / 1ps

module SDFHx1_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire kit_qn;

  SDFHx1_ASAP7_75t_R u_kit (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  // The kit's model switches QN like a gate. Without delays in the netlist, a flop whose clock
  // passes more buffers or a clock gate would take its neighbour's new value.
  assign #0.005 QN = kit_qn;

endmodule

module SDFHx2_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire kit_qn;

  SDFHx2_ASAP7_75t_R u_kit (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.005 QN = kit_qn;

endmodule

module SDFHx3_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire kit_qn;

  SDFHx3_ASAP7_75t_R u_kit (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.005 QN = kit_qn;

endmodule

module SDFHx4_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire kit_qn;

  SDFHx4_ASAP7_75t_R u_kit (
    .QN  (kit_qn),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
  );

  assign #0.005 QN = kit_qn;

endmodule
