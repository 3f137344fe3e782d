// Bit 9 of the loop-filter RAM's read data stuck at 1. Every word reads back with bit 9 set, so
// each read that expects 0x55 bytes misses, and the BIST must fail that macro alone.
initial force dut.\u_core/u_loop/u_filter_ram/u_macro .A_DOUT[9] = 1'b1;
