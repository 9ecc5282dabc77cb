// Reset synchronizer: both edges of the port reset enter the domain through two flops
module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst
);

  wire rst_n_synced;

  sync_2ff u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_in),
    .q   (rst_n_synced)
  );

  // Test mode takes the port reset directly, so that the tester controls it
  assign rst = test_mode ? ~rst_n_in : ~rst_n_synced;

endmodule
