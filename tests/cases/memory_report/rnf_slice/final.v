module rnf_slice (clk);
 input clk;

 fakeregfile_32x46 \u_tracker.u_trk_b0_lo.u_macro  (.rclk(clk),
    .wclk(clk));
 fakeregfile_64x64 \u_tracker.u_trk.u_macro  (.rclk(clk),
    .wclk(clk));
endmodule
