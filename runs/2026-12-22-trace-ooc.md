# Trace unit timing out of context

The first out-of-context run of `gw_trace` (`tb/unit/trace/ooc.sh 1`, clocks aimed at 133 MHz for sdram_clk and
67 MHz for core_clk) missed the SDRAM clock. The writer decided from the capture FIFO's block RAM output whether to
read the next entry: the end-marker flag went through four logic levels into the read enable, which is the clock
enable of the read pointer. The block RAM alone takes 4.26 ns from its clock to its output.

    Info: Max frequency for clock 'sdram_clk': 98.67 MHz (FAIL at 133.01 MHz)
    Info:   clk-to-q  4.26  4.26 Source u_capture_fifo.memory.0.1.DOB11
    Info:    routing  0.63  4.89 Net fifo_read_data[65] (64,46) -> (62,48)

A hold register for an entry that arrives while its page buffer is busy took the read enable off that path, and the
entry's flags then limited the page state and the final fill (115.35 MHz). The writer now registers every entry as
it leaves the block RAM and reads at most every second cycle, 50 million entries a second against the 6.25 million
of the trace budget. Every unit case passed again unchanged.

    timing: TRELLIS_COMB 1486
    timing: TRELLIS_FF 1190
    timing: DP16KD 4
    timing: PASS, core_clk 119.4 MHz, aim 67 MHz
    timing: PASS, sdram_clk 169.6 MHz, aim 133 MHz
    cdc_paths: every synchronizer input is within the bound

| Version | Logic cells | FF | sdram_clk | core_clk |
|---|---|---|---|---|
| decision at the block RAM output, seed 1 | not read | 1,055 | 98.7 MHz | 110.3 MHz |
| hold register, seed 1 | 1,460 | 1,122 | 115.4 MHz | 120.6 MHz |
| entry register, seed 1 | 1,486 | 1,190 | 169.6 MHz | 119.4 MHz |
| entry register, seed 2 | 1,486 | 1,190 | 166.9 MHz | 116.8 MHz |
| final RTL, seed 1 | 1,500 | 1,190 | 141.4 MHz | 117.8 MHz |
| final RTL, seed 2 | 1,500 | 1,190 | 167.6 MHz | 121.9 MHz |

The final RTL only rewrites two statements in forms that Icarus accepts (an enum chosen by a condition and a
structure reset). Its seed 1 run ends in the writer, from the held entry through the start of a capture into the
clock enables of the page registers (7.07 ns).

The first run's report was not written, so its logic cells were not read; synthesis gave 1,001 LUT4 and 167 CCU2C.
The crossing check found 30 synchronizer inputs in every run, the worst at 1.57 to 1.73 ns of the 10 ns bound. The runs used `--placer static` on one core. The unit was not placed inside the whole design, where the
figures will be lower.
