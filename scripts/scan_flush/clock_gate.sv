// Integrated clock gates of the kit, whose Liberty gives only a state table

`define CLOCK_GATE(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    logic enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
