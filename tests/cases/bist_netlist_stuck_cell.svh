// =============================================================================
// bist_netlist_stuck_cell.svh  Stuck-at-1 cell in the cache[3] macro
// =============================================================================

// Bit 37 of word 300 is set again half a cycle after every clock edge, so
// a write of 0 to it never reaches the next read. The kit model is left as
// it is. Expected result: bist_fail high, BIST_FAIL_MAP 0x00000100.
always @(negedge clk)
    dut.\cache.bank[3].memory.macro .i_SRAM_1P_behavioral_bm_bist.memory[300][37] = 1'b1;
