# Carry chains of the whole design

Commit: daa1056 (RTL unchanged since `runs/2026-12-21-pack-fits.md`). Command: `scripts/synth.sh` with the mapping
settings below, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only`.

The first full place and route filled 96.6 % of the logic cells. The packed count was about 5,600 cells above
LUT4 + 2 CCU2C + 4 DPR16X4 of the netlist. A test module of sixteen 8-bit accumulators with compares showed the
cause: nextpnr adds about two CCU2C to every carry chain (480 logic cells packed for 94 LUT4 and 128 CCU2C, and 418
when the same logic was mapped to LUT4 only). The design has many short counters and compares, so each pays that
overhead.

Two changes were made to `scripts/synth.sh`. Yosys's `-cmp2softlogic` builds compares against constants from LUTs,
and a `techmap` of `+/techmap.v` on every `$alu` cell of up to 8 bits, run between the `map_gates` label of
`synth_ecp5` and the rest of the script, builds the short adders and counters from gates before the carry mapping
sees them.

| Mapping | LUT4 | CCU2C | Logic cells packed | Of 83,640 |
|---|---|---|---|---|
| as before | 61,857 | 5,523 | 80,759 | 96.6 % |
| `-cmp2softlogic` | 61,853 | 5,442 | 80,485 | 96.2 % |
| and `$alu` up to 6 bits in LUTs | 63,173 | 4,392 | 78,301 | 93.6 % |
| and `$alu` up to 8 bits in LUTs | 64,743 | 3,630 | 77,553 | 92.7 % |

The limit of 8 bits was kept. The protocol engine, placed out of context on seeds 1 and 2 with both mappings, showed
no loss of speed (proto_clk 106.7 and 116.2 MHz before, 108.7 and 102.0 MHz after, core_clk 110.6 and 99.1 MHz
before, 111.5 and 114.3 MHz after). Its adders are mostly wider than 8 bits, so it saved only 48 cells. Wider limits
were not tried, because the LUT form of a chain grows about twice as fast with its width as the carry form.

This alone does not bring the design to the 85 % that routing needs. The rest has to come from the units.
