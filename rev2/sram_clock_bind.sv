// SRAM leaf clock gate checks on the RTL

bind ssc_sram_256x32 ssc_sram_clock_check u_clock_check (
  .core_clk     (finfoot_ssc.core_clk),
  .core_rst_n   (finfoot_ssc.core_rst_n),
  .regional_clk (clk),
  .enable       (u_ram.ce_in),
  .test_enable  (finfoot_ssc.test_mode),
  .macro_clk    (u_ram.clk)
);

bind ssc_sram_256x64 ssc_sram_clock_check u_clock_check (
  .core_clk     (finfoot_ssc.core_clk),
  .core_rst_n   (finfoot_ssc.core_rst_n),
  .regional_clk (clk),
  .enable       (u_ram.ce_in),
  .test_enable  (finfoot_ssc.test_mode),
  .macro_clk    (u_ram.clk)
);
