// Holds lane 3's copy of the core reset one core_clk cycle past the other regions' release.
module fourstate_late_region;

    initial begin
        force fourstate_tb.dut.u_core.g_lane[3].u_lane.region_reset_n = 1'b0;
        wait (fourstate_tb.dut.u_core.core_reset_n === 1'b1);
        repeat (2) @(posedge fourstate_tb.core_clk);
        release fourstate_tb.dut.u_core.g_lane[3].u_lane.region_reset_n;
    end

endmodule
