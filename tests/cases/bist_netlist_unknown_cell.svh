// =============================================================================
// bist_netlist_unknown_cell.svh  Unknown cell in the coefficient macro
// =============================================================================

// Bit 5 of word 100 is made unknown again half a cycle after every clock
// edge, as an uninitialised cell would read. The comparator then carries
// the unknown to bist_fail, which the check must reject.
always @(negedge clk)
    dut.\filter_bank.coefficient[0].memory.macro .i_SRAM_1P_behavioral_bm_bist.memory[100][5] = 1'bx;
