Top placement: regions and repeaters over the lanes
===================================================

These runs took `bse_top` from synthesis to detailed placement on a provisional lane
abstract (1280.16 x 1538.46 um, pins at the planned heights), made in the build folder
before the lane's own views existed. Figures are at the slow corner with 5% OCV and
ideal clocks.

First run
---------

The first floorplan followed the plan literally: a west and an east column, and one
band over the whole width of the die for `u_ahb_regs`, `u_cfg_sync` and
`u_reset_sync`, 30.24 um tall at 52% fill. Timing-driven global placement stopped
inside its own repair::

   [CRITICAL RSZ-2008] buffering pin u_sum_in/_633_/X: wire step options empty

Without timing-driven placement, `repair_design` inserted 1,135 buffers, and the
legalizer then failed::

   adopted 1749 new cells into regions, 963 of them from over the lanes
   [ERROR DPL-0017] cannot place instance u_result_out/g_entry\[3\].power\[16\]$_DFF_P_.

Repair places a repeater on the Steiner tree of its net, and the tree of a net between
two regions often turns its corner over a lane, where there are no rows. Tracing the
repeaters back to their drivers gave three groups: the eight-strongest list (432 bits
from `u_result_out` in the east column to `u_cfg_sync`), the configuration words from
`u_cfg_sync` to `u_sum_in`, and the scan enable, whose one net reached every region.
The full-width band also spread `u_cfg_sync` and `u_ahb_regs` over 5.4 mm, so that
the 432-bit list had to run the length of the band.

Fix
---

* The register file and the crossings got a region of their own at the east end of
  the band, above lanes 2 and 3 and the east column, next to the list that they read.
  Sized at 52%, it made the band 64.26 um tall. The rest of the band holds the reset
  synchronizer and is left for the clock root and the configuration repeaters.
* The AHB-Lite ports moved over the register region. The core clock, the reset and
  the test ports stayed at the middle of the north edge.
* Scan replacement splits `scan_en` with one fixed buffer at the top of each region.
* Each cell that repair adds joins the region nearest to it and is moved to that
  region's edge before legalization, and a second round of `repair_design` mends the
  nets that these moves stretch.

Result
------

The second run placed legally. The worst path was inside `u_result_out`, in the
eight-strongest insertion::

   Startpoint: u_result_out/res_data[35]$_DFF_PN0_
   Endpoint: u_result_out/g_entry[3].power[7]$_DFF_P_
      1    0.079    1.103    0.922    9.136 v u_result_out/_4852_/Y (sg13g2_nand3_1)
                                     -0.556   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Repeaters over lanes
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - first
     - 5371.68 x 30.24 um, one region
     - 963
     - not placed
     - not placed
     - not placed
   * - second
     - 5372.16 x 64.26 um, register region at the east end
     - 724
     - -0.556
     - -19.153
     - 106

A second round of `repair_timing` after legalization gave -0.797 ns, because the
legalizer undid part of the first round, and was dropped. The 724 repeaters still
placed over lanes come from nets that repair buffers before legalization, and a route
that avoids the lanes is left for the clock tree and routing stages.
