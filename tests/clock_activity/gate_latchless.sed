s/^  assign GCLK = CLK & enable_latched;$/  assign GCLK = CLK \& (ENA | SE);/
