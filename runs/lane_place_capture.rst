Lane placement: read capture registers
======================================

The placed lane met timing (WNS +1.08 ns), but the window SRAMs' capture registers had
drifted towards the rotator's word select. Half of them stood within 32 um of their
`A_DOUT` pins, and the farthest 506 um away, behind a repair buffer:

::

   0.034    0.090    7.715    7.715 ^ u_buffer.u_sram0.u_macro/A_DOUT[5]
   0.060    0.117    0.246    7.962 ^ wire4025/X (sg13g2_buf_4)
            0.123    0.022    7.984 ^ u_buffer.capture0[5]$_DFF_P_/D
                              1.143   slack (MET)

A 1024-word read leaves little of the period, and the clock tree has yet to take its
share, so each capture register is now placed before global placement, in the first
channel right at its pin. Even bits go in the row next to the SRAM and odd bits in the
row beyond it, because a scan flop (16.8 um) is wider than the pin pitch (12 um). The
registers are fixed, and the placer spreads the rest of the logic around them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lane WNS (ns)
     - +1.08
     - +1.37
   * - SRAM read to capture register, worst slack (ns)
     - +1.14
     - +1.50
   * - rotator, worst slack (ns)
     - +3.47
     - +2.59
   * - capture register to its pin, median / farthest (um)
     - 32 / 506
     - 20 / 24
   * - design area (um2)
     - 996,572
     - 996,203

The rotator lost 0.9 ns, because the words now travel from the channel to its select,
and stays the second-worst block after the result station. The worst path of the
lane runs from `rin_valid` through the result station's queue control to
`u_result_station.queue_tail` (+1.37 ns).

Not yet checked: the clock tree, hold (-0.62 ns with ideal clocks, mainly the SRAM
inputs), routing congestion and DRC. Figures are at the slow corner with 5% OCV, ideal
clocks and placement parasitics. On the placement before this change, OpenROAD estimated
60.6 mW (input activity 0.2, no clock tree) and a static drop of 1.26% on `VDD` and 0.59%
on `VSS`, against the lane's share of 1.5%. That is an estimate, and sign-off has not
judged it.
