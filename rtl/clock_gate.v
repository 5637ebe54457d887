// Integrated clock gate with scan test enable
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    // Drive 4, since each gate clocks its own group of about 32 flops with
    // no buffer below it; the drive-1 cell took 1.15 ns to do that at ss.
    sky130_fd_sc_hd__sdlclkp_4 gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
