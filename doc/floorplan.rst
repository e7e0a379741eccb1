=========
Floorplan
=========

The prototype is floorplanned by its block RAMs alone. ``fpga/floorplan.py`` runs in nextpnr-ecp5 before placement
(``--pre-place``, added by ``scripts/pnr.sh``) and fixes 176 DP16KD to chosen sites. Every other cell is left to the
placer, which draws each unit's logic towards the block RAMs that it uses. You can place without the floorplan by
setting ``GW_FLOORPLAN=none``, which is only useful for a comparison.

Layout
------

The LFE5U-85F has its 208 DP16KD sites in four rows of 52, at tile rows 22, 46, 70 and 82. The floorplan splits
every row into the same columns: a strip of 12 sites for each FlexRay cluster, with the four sites of the router
between the strips of clusters 1 and 2.

==========================  =================  =================  ========  =================  =================
Row (tile y)                Cluster 0          Cluster 1          Router    Cluster 2          Cluster 3
==========================  =================  =================  ========  =================  =================
Sites                       0 to 11            12 to 23           24 to 27  28 to 39           40 to 51
22                          engine             engine             uplink 0  engine             engine, MAC 0
                                                                  packer                       (sites 49 to 51)
46                          message RAM,       message RAM,       table     message RAM,       message RAM,
                            bits 35:0          bits 35:0          array 0   bits 35:0          bits 35:0
70                          message RAM,       message RAM,       table     message RAM,       message RAM,
                            bits 71:36         bits 71:36         array 1   bits 71:36         bits 71:36
82                          free               key store words    uplink 1  key store K1       MAC 1 (49 to 51)
                                               (sites 22, 23)     packer    (sites 28, 29)
==========================  =================  =================  ========  =================  =================

In each strip the two centre rows hold, in column order, the receive ring FIFO of channel A, the eight banks of the
message RAM, the ring FIFO of channel B and the snapshot copy. The low half of each of these (bits 35:0 of the
72-bit word) is on row 46 and the high half on row 70 in the same column. The top row holds the engine's receive
staging RAM, receive filter table and transmit staging RAM. The bottom row holds the shared CMAC key store on
both sides of the router's sites, its two key word blocks on the left and its two K1 blocks on the right, so that
every CMAC engine reaches it over half the die at most. Each MAC keeps its bridge and its two queues at the right
end of an outer row.

The 40 block RAMs of the two CAN FIFO banks take the sites that are left, column by column from the left edge,
where the CAN pins of bank 6 are. Within a column the rows are filled from the top. The first group's receive RAM
and transmit RAM come first and the second group's follow, so the first group fills the free sites of cluster 0's
strip and the start of cluster 1's, and the second group the rest of cluster 1's strip, the free site of the router
column in each outer row and the first column of cluster 2's strip (sites 0 to 28). Every CAN RAM has one port in
proto_clk, beside the frame processors at the left edge, and one in core_clk towards the router.

The placed result is a vertical strip per cluster: the protocol engine in the upper band, near the FlexRay pins on
the left and top, the buffer manager between the two centre rows, and the CMAC engines in the lower band. The router
and packers fill the centre columns between the strips of clusters 1 and 2.

.. figure:: ../runs/img/2026-12-21-pnr-floorplan-seed1-units.png

   Main unit of each tile after placement, seed 1: clusters 0 to 3 in red, blue, green and orange, the engine in a
   medium shade, the buffer manager in full colour and the CMAC engines pale, the router purple and the MACs black.
   ``scripts/placement_units_png.py`` draws it from the routed netlist.

Reasons
-------

Without a floorplan the placer put each message RAM's sixteen blocks where it liked, often fifteen in a row in one
run of columns, and the buffer manager around them became the densest routing of the die. Router2 never brought its
overuse to zero (best 3,151 overused wires). Splitting every 72-bit word across two rows halves the write fanout and
the read gather that each row carries, and the logic between the rows serves both. Fixing the engine's blocks in the
top row keeps that unit out of the band that the buffer manager needs.

With the strips alone one seed in three routed, and the rest stalled at a few hundred overused wires in the strip
that the router's inputs from the other clusters crossed. Fixing the router's blocks in the centre columns gives
those inputs a short, even path from every strip, and every seed tried since has routed. The run records in
``runs/`` give the figures.

Constraints
-----------

The floorplan names cells by their hierarchical names after synthesis (for example
``subsystem.g_cluster[0].fr_cluster.buffer_manager.mram.banks.g_bank[3].sram.memory.0.1``), so a change to the
hierarchy or to the memory mapping of a wrapper must be followed here. The script fails when a named cell is
missing or is not a DP16KD, when the device does not have the four rows that it expects, when a block RAM under
``subsystem.can.`` is not in its list (a seventeenth channel changes the RAMs of the second group) and when fewer
sites are free than the CAN banks need.
