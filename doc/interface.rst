Interface
=========

This is what the block shows at its ports and registers. A model or a testbench
can be built from it alone. Internal behaviour, timing derivations and the floorplan
are in the Sembabule-BSE specification.

Ports of bse_top
----------------

All `clk` ports are sampled on the rising edge of `clk`, all AHB-Lite ports on the
rising edge of `hclk`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - `clk`
     - in
     - 1
     - 
     - north
     - core clock, 102.3 MHz
   * - `rst_n`
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - `sum_valid`
     - in
     - 1
     - `clk`
     - west
     - a beat is present
   * - `sum_epoch`
     - in
     - 1
     - `clk`
     - west
     - first beat of a millisecond
   * - `sum_beat`
     - in
     - 4
     - `clk`
     - west
     - beat index, 0 to 15
   * - `sum_data`
     - in
     - 128
     - `clk`
     - west
     - eight complex sums of the beat
   * - `res_valid`
     - out
     - 1
     - `clk`
     - east
     - a survivor record is present
   * - `res_last`
     - out
     - 1
     - `clk`
     - east
     - the 128th record of a window
   * - `res_data`
     - out
     - 64
     - `clk`
     - east
     - survivor record
   * - `hclk`
     - in
     - 1
     - 
     - north
     - AHB-Lite clock, at most 50 MHz and at least 11 MHz, at any phase to `clk`
   * - `hresetn`
     - in
     - 1
     - `hclk`
     - north
     - AHB-Lite reset, active low, released synchronously to `hclk`
   * - `hsel`, `haddr[11:0]`, `htrans[1:0]`, `hwrite`, `hsize[2:0]`, `hwdata[31:0]`, `hready`
     - in
     - 
     - `hclk`
     - north
     - AHB-Lite slave inputs
   * - `hreadyout`, `hresp`, `hrdata[31:0]`
     - out
     - 
     - `hclk`
     - north
     - AHB-Lite slave outputs
   * - `test_mode`
     - in
     - 1
     - static
     - north
     - 1 in test; resets then bypass their synchronizer
   * - `scan_en`
     - in
     - 1
     - static
     - north
     - 1 shifts the scan chains
   * - `scan_in[19:0]`
     - in
     - 20
     - 
     - north
     - chain inputs: 0 to 3 the top's own, `4+4k` to `7+4k` lane `k`
   * - `scan_out[19:0]`
     - out
     - 20
     - 
     - north
     - chain outputs, numbered as `scan_in`

Sum stream
----------

The stream is valid-only with no backpressure. A beat is present in a cycle where
`sum_valid` is 1. `sum_data` holds eight cells of one millisecond: cell `8*beat + i`
(0 to 127) is in bits `16*i +: 16`, with I in the upper byte and Q in the lower, both
signed. A millisecond is 16 beats in ascending order, beat 0 first with `sum_epoch`
set, at most one beat a cycle. Gaps between beats are allowed.

A beat with `sum_epoch` set and `sum_beat` 0 is always taken and opens a new
millisecond. A beat without `sum_epoch` is taken when a millisecond is open and its
index is higher than the last taken beat of that millisecond. Every other beat is
dropped and counted as a beat error: a repeated or lower index, `sum_epoch` with a
non-zero index, and a beat before the first epoch after reset. A taken beat that skips
an index, a millisecond that ends without beat 15, or a beat dropped while a window is
open makes that window incomplete. A millisecond that is missing entirely
cannot be seen, because milliseconds are counted by epochs.

Epochs
~~~~~~

Each taken epoch beat increments the epoch count, which is held modulo 120. The first
taken epoch after the core reset has count 0.

Windows
~~~~~~~

A window is 120 consecutive milliseconds. It opens on a taken epoch whose count equals
`WINDOW`, while `CTRL.ENABLE` is 1 and no window is open, and it gets the next window
number (8 bits, wrapping; the first window after the core reset is number 0). Its
milliseconds are numbered 0 to 119 by epoch. It closes with the taken beat 15 of
millisecond 119, or with the next taken epoch if millisecond 119 ends without beat 15.
It is complete when all 1,920 of its beats were taken in order, without a skip, and
no beat was dropped while it was open. An epoch that closes a window also opens the
next one in the same cycle when its count equals `WINDOW`.

Beats outside an open window are taken and checked, but do not enter the search.

A complete window is searched if the engine has finished the previous search when the
window closes, that is, if its closing beat comes at least `160 * (32 * passes + 1) + 10`
`clk` cycles after that of the window being searched, where `passes` is that search's
`BIN_COUNT` (5,290 cycles at `BIN_COUNT` 1). Otherwise it is an overrun and is not searched. An incomplete window is
never searched. Clearing `CTRL.ENABLE` while a window is open closes it as incomplete.
A search that has started always finishes. A write of `WINDOW` does not affect a
window that is already open, which runs its 120 milliseconds.

Result stream
-------------

Each searched window produces exactly 128 records on `res_*`, one for each cell. The
record with `res_last` set is the 128th record of its window. The order of records
within a window is free, and records of two windows never interleave. `res_last`
and `res_data` are 0 in every cycle in which `res_valid` is 0. Records are
sent no later than 2 ms (204,600 `clk` cycles) after the window's last beat, at
`BIN_COUNT` 32.

.. list-table:: Survivor record (`res_data`)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:32
     - `power`
     - best power of the cell, unsigned
   * - 31:24
     - `window`
     - window number
   * - 23:17
     - `cell`
     - global cell index, 0 to 127
   * - 16:12
     - `bin`
     - fine-frequency bin of the best power, 0 to `BIN_COUNT` - 1
   * - 11:7
     - `edge`
     - bit-edge offset in milliseconds, 0 to 19
   * - 6:3
     - `pattern`
     - sign pattern, 0 to 15
   * - 2:0
     - 
     - 0

Search function
---------------

Every step below is exact integer arithmetic, and a model that follows it gives
bit-equal records.

Normalization
~~~~~~~~~~~~~

Each 8-bit input `x` (I and Q alike) is scaled by the two terms of `NORM`. A term
with enable set contributes `x * 2**SHIFT`, negated if `NEG` is set, and a disabled
term contributes 0. The normalized value is

``y = clamp(floor((termA + termB + 8) / 16), -127, 127)``

The `NORM` value in force for a window is the one present when the window opens. The
beat that opens the window is already normalized with it.

Rotation
~~~~~~~~

For bin `b` the phase step per millisecond is
``f = (BIN_START + b * BIN_STEP) mod 65536``, and the phase of millisecond `m` is
``(m * f) mod 65536``. Its upper byte `p` indexes the quarter-wave table
`T[0..63]`::

   2   5   8  11  14  17  20  23  26  29  32  35  38  41  44  47
  50  53  56  58  61  64  67  69  72  74  77  79  82  84  86  89
  91  93  95  97  99 101 103 105 106 108 110 111 113 114 115 117
 118 119 120 121 122 123 124 124 125 125 126 126 127 127 127 127

`T[k]` is `127 * sin(2 * pi * (k + 0.5) / 256)`, rounded. With `q = p[7:6]` and
`i = p[5:0]`, `sin(p)` is `T[i]`, `T[63-i]`, `-T[i]`, `-T[63-i]` for `q` = 0 to 3,
and `cos(p) = sin((p + 64) mod 256)`. The rotated sums are

``RI = floor((I*cos + Q*sin + 32) / 64)`` and ``RQ = floor((Q*cos - I*sin + 32) / 64)``

which lie within -357 to 357.

Bit sums, combination and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For `t` = 0 to 99 the bit sum is ``B[t] = R[t] + ... + R[t+19]``, for I and Q
separately (within -7,140 to 7,140). For edge `e` (0 to 19) and pattern `p` (0 to 15),

``S = B[e] + sum over k = 1..4 of (-1)**p[k-1] * B[e + 20*k]``

so that bit `k-1` of the pattern set means a minus sign on bit `k`, and the first bit
always has a plus sign. The power is ``SI**2 + SQ**2``, below 2**32. Millisecond 119
of a window is not used by any hypothesis.

Best of a cell
~~~~~~~~~~~~~~

The record of a cell holds the highest power over every bin, edge and pattern. On a
tie the first in the order bin, then edge, then pattern (each ascending) is kept.

Eight strongest
~~~~~~~~~~~~~~~

Over the 128 records of a searched window, the eight highest powers are kept in
descending order. Equal powers are ordered by ascending cell index. When the 128th record has been sent, the list is copied into a published list, which
is what `TOP_POWER` and `TOP_INFO` show. The published list changes only then.

Registers
---------

The register file is an AHB-Lite slave of 32-bit words at byte offsets within a 4 KB
region (`haddr[11:0]`). Only word transfers (`hsize` = 2) at word-aligned addresses
are supported. Any other size, or an address with `haddr[1:0]` not 0, gets a two-cycle
ERROR response and has no effect. Offsets with no register read 0 and ignore writes,
with an OKAY response. Writes to read-only registers are ignored, and bits that no field
names read 0 and ignore writes. Every OKAY transfer
has no wait state. Read data of a register written by the transfer just before is the
new value. `hrdata` is 0 outside the data phase of an OKAY read, and `hreadyout` is 1
and `hresp` OKAY except during an ERROR response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - `ID`
     - RO
     - 0x4253_4501
     - block identifier
   * - 0x004
     - `CTRL`
     - RW
     - 0x0000_0000
     - [0] `ENABLE`, [1] `BIN_COMMIT` (write 1, reads 0)
   * - 0x008
     - `STATUS`
     - RO, W1C
     - 0x0000_0000
     - see below
   * - 0x00C
     - `NORM`
     - RW
     - 0x0000_0014
     - [2:0] `A_SHIFT`, [3] `A_NEG`, [4] `A_EN`, [10:8] `B_SHIFT`, [11] `B_NEG`, [12] `B_EN`
   * - 0x010
     - `BIN_COUNT`
     - RW
     - 0x0000_0020
     - [5:0] number of bins, 1 to 32
   * - 0x014
     - `BIN_START`
     - RW
     - 0x0000_0000
     - [15:0] phase step of bin 0, in units of 2**-16 cycle per millisecond
   * - 0x018
     - `BIN_STEP`
     - RW
     - 0x0000_0000
     - [15:0] phase-step increment between bins, same unit
   * - 0x01C
     - `WINDOW`
     - RW
     - 0x0000_0000
     - [6:0] epoch count at which windows open, 0 to 119
   * - 0x040 to 0x05C
     - `TOP_POWER[0..7]`
     - RO
     - 0
     - power of the `n`-th strongest cell of the last searched window
   * - 0x060 to 0x07C
     - `TOP_INFO[0..7]`
     - RO
     - 0
     - bits 31:0 of that cell's record (window, cell, bin, edge, pattern)

Unused bits read 0. Register values are not range-checked when written, and read back
as written. The engine clamps them when they arrive: `BIN_COUNT` 0 is taken as 1 and
values above 32 as 32, and `WINDOW` values above 119 as 119.

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 7:0
     - `LAST_WINDOW`
     - window number of the last window whose 128th record was sent
   * - 8
     - `OVERRUN`
     - a complete window was not searched because a search was running (W1C)
   * - 9
     - `INCOMPLETE`
     - a window closed incomplete (W1C)
   * - 10
     - `BEAT_ERROR`
     - a beat was dropped (W1C)
   * - 11
     - `CORE_RESET`
     - the core domain has been reset (W1C)
   * - 12
     - `LIST_VALID`
     - `TOP_POWER`, `TOP_INFO` and `LAST_WINDOW` hold a searched window
   * - 13
     - `ENABLED`
     - the engine runs with `CTRL.ENABLE` set
   * - 31:14
     - 
     - 0

`TOP_POWER`, `TOP_INFO` and `LAST_WINDOW` read 0 whenever `LIST_VALID` is 0, and the
three change on the same `hclk` edge as `LIST_VALID`.

Every `STATUS` field, the published list and the events behind the W1C bits reach the
register file through the status transfer, so they follow the core within two
transfers (at most 16 `hclk` cycles plus 16 `clk` cycles). Writing 1 to a W1C bit clears
it. An event whose transfer arrives in the same cycle as the clear leaves the bit set.
A read in the cycle in which a status transfer arrives returns either the old or the
new value, and the order is free.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

`CTRL.ENABLE`, `NORM` and `WINDOW` reach the engine as written. `BIN_COUNT`,
`BIN_START` and `BIN_STEP` are held in the register file and sent to the engine only
together, by a write of `CTRL` with `BIN_COMMIT` set; the write's other bits take
effect as usual. A window is searched with the set that was committed before the window closed, so
it always uses one whole set. A commit less than two transfers before the close
(16 `hclk` cycles plus 16 `clk` cycles) may apply to that window or to the next one
searched.

The register file sends its full configuration to the engine again and again, one
transfer at a time. A change therefore reaches the engine within two transfers (at
most 16 `hclk` cycles plus 16 `clk` cycles), and after a reset of either domain the
two sides agree again within the same time. A value must be held for two transfers to
be sure to reach the engine, so a shorter `ENABLE` clear may be missed. When an
`ENABLE` clear reaches the engine in the cycle of a window's closing beat, the window
is either searched or closed as incomplete, and the outcome is free.

Resets
------

Both resets are asynchronous in assertion. `rst_n` is synchronized in the block, and
the whole core domain leaves reset on one `clk` edge, the fourth rising edge after
`rst_n` rises, which takes no beat (the next edge takes one); in test mode the core
domain leaves reset as `rst_n` rises. The engine then stays disabled until
the first configuration transfer after release has arrived, so a beat in the first
cycles after release is taken and counted as an epoch but opens no window. `hresetn` is taken as AHB-Lite defines it, released synchronously to
`hclk`, and the register file leaves reset on that edge. In functional mode
(`test_mode` 0) each reset must be held low for at least 5 `hclk` periods (100 ns at 50 MHz), with
both clocks running. That is long enough for the other domain's synchronizers to see the
configuration and status transfers drop. In test mode a reset is applied with both clocks
held, as a tester applies it (section Test).

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - `rst_n` alone
     - The engine stops at once: the open window, the search and records still in the
       block are lost, and a window cut by the reset has no `res_last`. `res_valid`
       is 0 during the reset. The register file keeps its own registers (`CTRL`,
       `NORM`, `BIN_*`, `WINDOW`) and the W1C bits already set. The engine is disabled until the next configuration
       transfer arrives with those values. Within two status transfers `STATUS.CORE_RESET`
       is set, and `LAST_WINDOW`, `LIST_VALID`, `ENABLED`, `TOP_POWER` and `TOP_INFO`
       show the core's reset values (0) until the engine sets them again. The epoch count
       restarts from the first epoch after release. Events that the core had counted but
       not yet sent are lost, and a window cut by the reset does not set
       `STATUS.INCOMPLETE`.
   * - `hresetn` alone
     - The register file returns to its reset values and `hreadyout` is 1 with OKAY.
       `STATUS` and the list read 0 until the next status transfer brings the core's
       values back, and the W1C bits restart at 0. Events counted before `hresetn` fell may be
       reported after the release or lost, and every later event is reported. The next configuration transfer
       carries the reset values, so the engine is disabled (an open window closes as
       incomplete) and the committed bin set returns to its reset value. A running
       search finishes and its records are sent.
   * - Both
     - Both sides return to their reset values. `STATUS.CORE_RESET` stays 0, because it
       reports a reset of the core domain alone.

The register file learns of a core reset from the first status transfer after it, which
is marked as coming from a core in its reset state. In functional mode it sets
`STATUS.CORE_RESET` for such a transfer only if it has taken a status transfer since
`hresetn` last rose. A reset of `rst_n` that falls before that is reported as part of a
reset of both. In test mode either reset clears both sides of the configuration and status
transfers, and `STATUS.CORE_RESET` is set on the first rising edge of `hclk` after a reset
of `rst_n` alone, once `hresetn` has been high for at least one rising edge of `hclk`. The
fresh status transfer then counts the core's events from zero without setting it again. The core starts its first status transfer on the second rising edge of `clk`
after it leaves reset, in either mode.

No port takes a transfer while the logic behind it is in reset: beats arriving during
`rst_n` or before the core leaves reset are ignored and not counted, and no AHB-Lite
address phase is taken while `hresetn` is low. The first cycle after each reset ends
takes a transfer normally.

Test
----

With `test_mode` 1, `rst_n` drives the clear of every core register directly, in the
top and in each lane, and `hresetn` that of every register-file register. Mode `shift` has
`scan_en` and `test_mode` 1 and both clocks at 25 MHz. Each of the 20 chains lies in
one clock domain: chains 0 to 2 of the top are in `clk` and chain 3 in `hclk`, and
every lane chain is in `clk`. The SRAMs are disabled while `scan_en` is 1. `scan_out` is
defined only while `scan_en` is 1; at other times it shows the ends of the chains and is
not part of the function.

`test_mode` may change only while both resets are high, once `rst_n` has been high for
at least four rising edges of `clk` and `hresetn` for at least one rising edge of `hclk`
(the reset registers then all hold 1, so the multiplexers pass 1 on both inputs). A
reset therefore begins and ends in the same mode.

Reset with the clocks held
~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode (`test_mode` 1, `scan_en` 0) the resets are applied as a tester's reset
pattern does: clocks held, reset pulsed, clocks started again. The rule of both clocks
running (section Resets) applies to functional mode only. A reset pulsed in test mode with
the clocks running is outside this interface, because it can change a transfer's registers
at a clock edge.

1. Both clocks stop low. The reset (`rst_n`, `hresetn` or both) falls at least 10 ns
   after the last rising edge of either clock.
2. The reset is held low for at least 100 ns. No clock edge is needed.
3. Both clocks stay low until at least 40 ns (one `shift` period) after the last reset
   rises, and then start in either order, at any phase to each other.

During the pulse, with no clock edge:

- With `rst_n` low, every core register that has a clear (in the top and in each lane)
  is cleared from the port through the reset multiplexers, within 10 ns of the fall.
  `res_valid`, `res_last` and `res_data` are 0 from then until a record is sent after the
  clocks start.
- With `hresetn` low, every register-file register and the `hclk` side of the
  configuration and status transfers are cleared. Either reset clears both sides of both
  transfers, so a transfer in flight is dropped and each transfer starts again from idle. `hreadyout` is 1, `hresp` is 0 (OKAY)
  and `hrdata` is 0, and stay so until the first transfer after the clocks start.
- A domain that is not reset keeps its outputs as they were when its clock stopped.
  With `rst_n` alone this holds for the AHB-Lite outputs, and with `hresetn` alone for
  the result outputs.

Registers without a clear (the held words of the two transfers and the SRAM contents)
keep their values, and no output shows them before they are loaded again.

After the pulse, the core leaves reset as `rst_n` rises and the register file as
`hresetn` rises, so the first rising edge of each clock is its domain's first edge out
of reset, and no synchronizer edge is needed:

- The first rising edge of `clk` takes a beat as in the first cycle after any reset: it
  is counted as an epoch, and the engine stays disabled until the first configuration
  transfer after the release has arrived, so that beat opens no window. The epoch count
  restarts from that epoch.
- The first rising edge of `hclk` after `hresetn` rose takes an AHB-Lite address phase.
- After a pulse of `rst_n`, no record of a window that was open, being searched or being
  sent when it fell is sent, and no record at all is sent until a window opened after the
  release closes and is searched. The effects of each reset on the registers, `STATUS` and the list are
  those of the table in section Resets, with the transfers counted from the clocks'
  start: within two configuration and two status transfers the two sides agree again.
- A window opened after the release is searched and reported exactly as in functional
  mode, in test mode and after `test_mode` returns to 0.
