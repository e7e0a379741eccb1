# Floorplan of the prototype, run by nextpnr-ecp5 before placement (--pre-place)
#
# Each cluster gets a vertical strip of the die, a quarter of the block RAM columns wide, fixed by the block RAMs
# that it uses. The DP16KD sites lie in four rows. The message RAM puts the low half of every bank (bits 0 to 35 of
# the 72-bit word) on the second row and the high half on the third row at the same columns, so each half of the
# write word, the read gather and the decoder input stays on one row, and the buffer manager fills the band
# between them. The receive ring FIFOs and the snapshot copy are split across the same two rows. The protocol
# engine's block RAMs take the top row and the CMAC key tables the bottom row of the strip, so the engine is drawn
# towards the FlexRay pins and the CMAC engines below the buffer manager, each leaving the centre band to it.
# Every other block RAM and all logic are left to the placer.
import os

# Block RAMs of one cluster on each row, in column order, relative to the cluster prefix
MRAM_ROWS = (
    [f"buffer_manager.g_channel[0].ring.fifo.memory.0.{half}" for half in (0, 1)],
    *[[f"buffer_manager.mram.banks.g_bank[{bank}].sram.memory.0.{half}" for half in (0, 1)] for bank in range(8)],
    [f"buffer_manager.g_channel[1].ring.fifo.memory.0.{half}" for half in (0, 1)],
    [f"buffer_manager.snapshot.copy.memory.0.{half}" for half in (0, 1)],
)
ENGINE_ROW = [
    "engine.staging.ram.memory.0.0", "engine.staging.ram.memory.0.1",
    "engine.filter.table_cdc_src.memory.0.0", "engine.filter.table_cdc_src.memory.0.1",
    "engine.tx_staging.ram.memory.0.0", "engine.tx_staging.ram.memory.0.1",
]
CMAC_ROW = ["g_cmac[0].cmac.u_subkey_table.memory.0.0", "g_cmac[1].cmac.u_subkey_table.memory.0.0"]
STRIP_SITES = 12

# Leave every block RAM to the placer when asked, to compare a run without the floorplan
if os.environ.get("GW_FLOORPLAN") == "none":
    print("floorplan: none, GW_FLOORPLAN=none")
else:
    # Block RAM sites by row, in column order
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "DP16KD":
            location = ctx.getBelLocation(bel)
            rows.setdefault(location.y, []).append((location.x, location.z, bel))
    if len(rows) != 4:
        raise RuntimeError(f"floorplan: expected four block RAM rows, found {sorted(rows)}")
    row_ys = sorted(rows)
    for y in row_ys:
        rows[y].sort()
        if len(rows[y]) < 4 * STRIP_SITES:
            raise RuntimeError(f"floorplan: row {y} has {len(rows[y])} block RAM sites, fewer than four strips")

    # A plain loop, because the cell map's iterator cannot be iterated again inside a comprehension
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # Fix one cell to a site
    def fix(name, row_y, index):
        if name not in cells:
            raise RuntimeError(f"floorplan: no cell {name}")
        if cells[name].type != "DP16KD":
            raise RuntimeError(f"floorplan: {name} is {cells[name].type}, not DP16KD")
        cells[name].setAttr("BEL", rows[row_y][index][2])

    fixed = 0
    for cluster in range(4):
        prefix = f"subsystem.g_cluster[{cluster}].fr_cluster."
        first = cluster * STRIP_SITES

        # Place the message RAM halves on the two centre rows
        for index, pair in enumerate(MRAM_ROWS):
            for row_y, name in zip(row_ys[1:3], pair):
                fix(prefix + name, row_y, first + index)
                fixed += 1

        # Place the engine on the top row and the CMAC key tables on the bottom row, centred in the strip
        for row_y, names in ((row_ys[0], ENGINE_ROW), (row_ys[3], CMAC_ROW)):
            start = first + (STRIP_SITES - len(names)) // 2
            for index, name in enumerate(names):
                fix(prefix + name, row_y, start + index)
                fixed += 1

        columns = (rows[row_ys[1]][first][0], rows[row_ys[1]][first + STRIP_SITES - 1][0])
        print(f"floorplan: cluster {cluster} in columns {columns[0]} to {columns[1]}")
    print(f"floorplan: {fixed} block RAMs fixed")
