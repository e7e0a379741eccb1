# Block RAM floorplan, run by nextpnr-ecp5 before placement (--pre-place)
# doc/floorplan.rst gives the layout and the reasons.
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
# Shared CMAC key store on the bottom row, its key words left and its K1 rows right of the router's sites
KEY_STORE_CELLS = (
    ["subsystem.key_store.key_memory.memory.0.0", "subsystem.key_store.key_memory.memory.0.1"],
    ["subsystem.key_store.subkey_memory.memory.0.0", "subsystem.key_store.subkey_memory.memory.0.1"],
)
STRIP_SITES = 12

# Router in the centre columns, between the strips of clusters 1 and 2, and each MAC at the right end of the
# top or bottom row near its RGMII pins; one list of cells for each row, from the top
ROUTER_SITES = 4
ROUTER_ROWS = (
    ["subsystem.router.g_uplink[0].u_packer.u_bulk_ring.memory.0.0",
     "subsystem.router.g_uplink[0].u_packer.u_bulk_ring.memory.0.1",
     "subsystem.router.g_uplink[0].u_packer.u_priority_ring.memory.0.0"],
    [f"subsystem.router.u_router.u_table.g_array[0].u_sram.memory.0.{part}" for part in range(4)],
    [f"subsystem.router.u_router.u_table.g_array[1].u_sram.memory.0.{part}" for part in range(4)],
    ["subsystem.router.g_uplink[1].u_packer.u_bulk_ring.memory.0.0",
     "subsystem.router.g_uplink[1].u_packer.u_bulk_ring.memory.0.1",
     "subsystem.router.g_uplink[1].u_packer.u_priority_ring.memory.0.0"],
)
MAC_CELLS = ["mac_tx.u_bridge.u_storage.memory.0.0", "mac_tx.u_bulk_queue.u_words.memory.0.0",
             "mac_tx.u_priority_queue.u_words.memory.0.0"]

# CAN FIFO banks in the free sites nearest the left edge, beside the CAN pins; one list of cells for each group
CAN_GROUPS = [
    [f"subsystem.can.g_group[{group}].fifo.rx_ram.memory.0.{part}" for part in range(4)]
    + [f"subsystem.can.g_group[{group}].fifo.tx_ram.memory.0.{part}" for part in range(16)]
    for group in range(2)
]

# Leave every block RAM to the placer when asked, to compare a run without the floorplan
if os.environ.get("GW_FLOORPLAN") == "none":
    print("floorplan: none, GW_FLOORPLAN=none")
else:
    # Block RAM sites by row, in column order
    rows = {}
    grid_y = 0
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        grid_y = max(grid_y, location.y)
        if ctx.getBelType(bel) == "DP16KD":
            rows.setdefault(location.y, []).append((location.x, location.z, bel))
    if len(rows) != 4:
        raise RuntimeError(f"floorplan: expected four block RAM rows, found {sorted(rows)}")
    row_ys = sorted(rows)
    for y in row_ys:
        rows[y].sort()
        if len(rows[y]) < 4 * STRIP_SITES + ROUTER_SITES:
            raise RuntimeError(f"floorplan: row {y} has {len(rows[y])} block RAM sites, fewer than four strips and the router")

    # A plain loop, because the cell map's iterator cannot be iterated again inside a comprehension
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # Fix one cell to a site
    used = set()

    def fix(name, row_y, index):
        if name not in cells:
            raise RuntimeError(f"floorplan: no cell {name}")
        if cells[name].type != "DP16KD":
            raise RuntimeError(f"floorplan: {name} is {cells[name].type}, not DP16KD")
        if (row_y, index) in used:
            raise RuntimeError(f"floorplan: site {index} of row {row_y} is taken twice")
        cells[name].setAttr("BEL", rows[row_y][index][2])
        used.add((row_y, index))

    fixed = 0
    for cluster in range(4):
        prefix = f"subsystem.g_cluster[{cluster}].fr_cluster."
        first = cluster * STRIP_SITES + (ROUTER_SITES if cluster >= 2 else 0)

        # Place the message RAM halves on the two centre rows
        for index, pair in enumerate(MRAM_ROWS):
            for row_y, name in zip(row_ys[1:3], pair):
                fix(prefix + name, row_y, first + index)
                fixed += 1

        # Place the engine on the top row, centred in the strip
        start = first + (0 if cluster == 3 else (STRIP_SITES - len(ENGINE_ROW)) // 2)
        for index, name in enumerate(ENGINE_ROW):
            fix(prefix + name, row_ys[0], start + index)
            fixed += 1

        columns = (rows[row_ys[1]][first][0], rows[row_ys[1]][first + STRIP_SITES - 1][0])
        print(f"floorplan: cluster {cluster} in columns {columns[0]} to {columns[1]}")

        # Keep the cluster's CMAC engines in its columns when asked, since no block RAM holds them there
        margin = os.environ.get("GW_CMAC_REGION")
        if margin is not None:
            region = f"cmac_cluster{cluster}"
            ctx.createRectangularRegion(region, columns[0] - int(margin), 0, columns[1] + int(margin),
                                        grid_y)
            held = 0
            for name, cell in cells.items():
                if name.startswith(prefix + "g_cmac[") and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
                    ctx.constrainCellToRegion(name, region)
                    held += 1
            print(f"floorplan: {held} CMAC cells of cluster {cluster} held in columns {columns[0] - int(margin)} to "
                  f"{columns[1] + int(margin)}")

    # Place the router in the centre columns and the MACs at the right ends of the outer rows
    for row_y, names in zip(row_ys, ROUTER_ROWS):
        for index, name in enumerate(names):
            fix(name, row_y, 2 * STRIP_SITES + index)
            fixed += 1
    for mac, row_y in ((0, row_ys[0]), (1, row_ys[3])):
        for index, name in enumerate(MAC_CELLS):
            fix(f"subsystem.g_mac[{mac}].{name}", row_y, len(rows[row_y]) - len(MAC_CELLS) + index)
            fixed += 1
    print("floorplan: router in the centre columns, MACs at the right ends of the outer rows")

    # Place the key store beside the router on the bottom row, two sites on each side
    for first, names in zip((2 * STRIP_SITES - 2, 2 * STRIP_SITES + ROUTER_SITES), KEY_STORE_CELLS):
        for index, name in enumerate(names):
            fix(name, row_ys[3], first + index)
            fixed += 1
    print(f"floorplan: key store on row {row_ys[3]}, sites {2 * STRIP_SITES - 2} to {2 * STRIP_SITES - 1} and "
          f"{2 * STRIP_SITES + ROUTER_SITES} to {2 * STRIP_SITES + ROUTER_SITES + 1}")

    # Place the CAN FIFO banks column by column from the left edge in the sites left free
    can_names = [name for group in CAN_GROUPS for name in group]
    stray = [name for name, cell in cells.items()
             if name.startswith("subsystem.can.") and cell.type == "DP16KD" and name not in can_names]
    if stray:
        raise RuntimeError(f"floorplan: CAN block RAM {stray[0]} is not in the floorplan")
    free = sorted((index, row_y) for row_y in row_ys for index in range(len(rows[row_y])) if (row_y, index) not in used)
    if len(free) < len(can_names):
        raise RuntimeError(f"floorplan: {len(free)} free block RAM sites for {len(can_names)} CAN block RAMs")
    for name, (index, row_y) in zip(can_names, free):
        fix(name, row_y, index)
        fixed += 1
    last = free[len(can_names) - 1][0]
    print(f"floorplan: CAN FIFO banks in sites 0 to {last} of the rows, columns {rows[row_ys[0]][0][0]} to "
          f"{rows[row_ys[0]][last][0]}")
    print(f"floorplan: {fixed} block RAMs fixed")
