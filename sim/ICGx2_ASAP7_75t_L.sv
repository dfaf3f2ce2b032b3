// Larger ASAP7 integrated clock gates for our own simulations: the same
// function and pins as ICGx1_ASAP7_75t_L, whose model each one uses.
// Release 1.2's tree sizes its clock gate clones from ICGx1 up to ICGx5.
// Sign-off takes the cells from Liberty, so this file stays out of its file
// list.
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
