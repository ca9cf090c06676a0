Top route of the list
=====================

The top's global route overflowed over the lanes (the Top route channels run): the
published eight-strongest list ran 432 bits wide up the east column to the register
file's region in the band. These runs moved the list into the band and found two more
causes on the way. The first runs used a copy of the lane's views from the lane's
previous route, and the last one the lane's final views.

List in the band
----------------

The floorplan now counts every cell of `u_result_out` outside the fan-in of the result
register in the register region, so the list, its held copy and its published copy stand
together. The result register, the logic in front of it and the local reset stay in the
east column, which keeps a floor of 40.32 um for the record that runs up to the list::

   region west        121.92 x 1500.66 um,    7335 cells,     94216 um2, fill 0.515
   region east         40.32 x 1500.66 um,     226 cells,      5752 um2, fill 0.095
   region registers  1290.72 x  204.12 um,    5532 cells,    135773 um2, fill 0.515
   region north      3912.48 x  204.12 um,      87 cells,      4375 um2, fill 0.005
   die 5223.36 x 1727.46 um, lane 1240.00 x 1488.00 um

A short global route (two rounds, `-allow_congestion`) after the tree then gave 7,048
of overflow against 115,868 before. Of the 5,405 gcells in its report, 4,047 still lay
over lane 3, on port nets of `res_data` and the east clock leaves, which ran the whole
height of the column::

   net251: u_result_out/res_data\[36\]$_DFF_PN0_/Q@(5174,1381) output251/A@(5184,13)
           u_result_out/g_entry\[0\].power\[4\]$_DFF_P_/D@(4759,1514)

Port buffers
------------

`res_data[37]` stands at y = 747.92 um, but its output buffer stood at y = 11.34 um, at
the foot of the column. `buffer_ports` left the buffers far from their ports, and after
the tree the legalizer, making room for 654 clock buffers of which 92 came from over the
lanes, moved other cells by up to 747 um. Two fixes followed:

- each port buffer is put at its port right after `buffer_ports`, before it joins a
  region;
- after the tree, the delay chains and the repair, only the cells that the step added,
  resized or moved are legalized, and every other cell is locked where the last
  legalization left it.

The short global route then gave 1,360, all of it in the west column, on the
normalizers and the bus register's nets.

West column
-----------

With 30 rounds the overflow fell to 550 at a placement density of 0.8 and rose to 659
at 0.65, with 2.36 mm of wire against 1.87 mm, so the placement density was not the
cause. The lane's layer adjustments (0.65 on Metal2, 0.5 on Metal3) leave the foot of
the west column, where 150 bus bits enter from the ports and leave for lane 0 at the
same heights, too few tracks. The top has 18,800 nets, so detailed routing time is no
reason to derate so much there:

.. list-table::
   :header-rows: 1

   * - Adjustments Metal2, Metal3, Metal4 and Metal5
     - Density
     - Overflow after 30 rounds
     - Wire (um)
   * - 0.65, 0.5, 0.15
     - 0.80
     - 550
     - 2,355,638
   * - 0.65, 0.5, 0.15
     - 0.65
     - 659
     - 2,394,576
   * - 0.4, 0.3, 0.15
     - 0.65
     - 0
     - 1,873,051
   * - 0.3, 0.2, 0.1
     - 0.65
     - 0
     - 1,851,357

The flow takes 0.4, 0.3 and 0.15, and a density of 0.65, which left 0.52 ns of setup
after the tree against 0.15 ns at 0.8.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS placed (ns)
     - WNS after the tree (ns)
     - Hold after the tree (ns)
     - Overflow, two rounds
   * - list in the east column (Top route channels run)
     - +0.742
     - -2.384
     - -1.871
     - 115,868
   * - list in the band
     - +0.234
     - +0.130
     - +0.072
     - 7,048
   * - port buffers at their ports, locked legalization
     - +0.234
     - +0.151
     - +0.082
     - 1,360

First routed top
----------------

With the layer adjustments the top routed with no router or antenna violation, and the
ECO round then read setup +0.187 ns and hold -0.049 ns on the extracted wires. A
sign-off run of the timing checks alone on that database read setup +0.083 ns and
hold +0.002 ns, and failed twice:

- the scan enable nets `scan_en_west`, `scan_en_east` and `scan_en_north` had no
  parasitics, because their buffers carried the same names, and the SPEF reader took
  the nets' nodes for the buffers' pins; the buffers are now named `scan_en_*_buffer`;
- the register file's port registers on `hclk` spread 1.061 ns around their mean
  (limit 0.6 ns): the 432 registers of the published list sit behind a clock gate
  whose tree is deeper than the ungated branches. The ungated `hclk` registers now have
  a root of their own with a delay chain to the gated ones' mean latency (1.101 ns and
  1.545 ns before, 1.700 ns and 1.545 ns after one stage).

The delay chains of the tree had their nets named like their cells, which Icarus
refuses in the written netlist (`'north_clk_delay3048' has already been declared`),
so the nets now take a suffix of their own.
