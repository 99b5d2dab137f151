// Clock gate and latch models

// Latch the enable while the clock is low, as the ICG cells do, so a gate with SE high passes every edge.
`define NSE_SCAN_ICG(name) \
module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`define NSE_SCAN_LOW_LATCH(name) \
module name (input logic CLK, input logic D, output logic Q); \
  always_latch if (!CLK) Q = D; \
endmodule

`define NSE_SCAN_HIGH_LATCH(name) \
module name (input logic CLK, input logic D, output logic Q); \
  always_latch if (CLK) Q = D; \
endmodule

`NSE_SCAN_ICG(ICGx1_ASAP7_75t_L)
`NSE_SCAN_ICG(ICGx2_ASAP7_75t_L)
`NSE_SCAN_ICG(ICGx3_ASAP7_75t_L)
`NSE_SCAN_ICG(ICGx4_ASAP7_75t_L)
`NSE_SCAN_ICG(ICGx5_ASAP7_75t_L)
`NSE_SCAN_ICG(ICGx1_ASAP7_75t_SL)
`NSE_SCAN_ICG(ICGx2_ASAP7_75t_SL)
`NSE_SCAN_ICG(ICGx3_ASAP7_75t_SL)
`NSE_SCAN_ICG(ICGx4_ASAP7_75t_SL)
`NSE_SCAN_ICG(ICGx5_ASAP7_75t_SL)

`NSE_SCAN_LOW_LATCH(DLLx1_ASAP7_75t_L)
`NSE_SCAN_LOW_LATCH(DLLx2_ASAP7_75t_L)
`NSE_SCAN_LOW_LATCH(DLLx3_ASAP7_75t_L)
`NSE_SCAN_LOW_LATCH(DLLx1_ASAP7_75t_SL)
`NSE_SCAN_LOW_LATCH(DLLx2_ASAP7_75t_SL)
`NSE_SCAN_LOW_LATCH(DLLx3_ASAP7_75t_SL)

`NSE_SCAN_HIGH_LATCH(DHLx1_ASAP7_75t_L)
`NSE_SCAN_HIGH_LATCH(DHLx2_ASAP7_75t_L)
`NSE_SCAN_HIGH_LATCH(DHLx3_ASAP7_75t_L)
`NSE_SCAN_HIGH_LATCH(DHLx1_ASAP7_75t_SL)
`NSE_SCAN_HIGH_LATCH(DHLx2_ASAP7_75t_SL)
`NSE_SCAN_HIGH_LATCH(DHLx3_ASAP7_75t_SL)
