Sembabule-BSE specification
===========================

Sembabule-BSE is the bit-edge and sign-hypothesis search engine of an assisted GNSS
receiver. Every millisecond the correlator bank dumps complex sums for 128 code-phase
and Doppler cells. The engine collects 120-ms windows of these sums and, for each cell
and each of up to 32 fine-frequency bins, finds the data-bit edge and the signs of five
navigation bits that give the highest power. It sends one survivor record for each
cell to the navigation processor and keeps the eight strongest cells of each window in
registers.

The block is built in IHP SG13G2 as one top level, `bse_top`, around four instances of
one hardened lane partition, `bse_lane`. Each lane searches 32 cells and holds two
1024x64 single-port SRAMs and two 256x32 two-port SRAMs, 16 SRAMs in all. Ports,
registers and the exact arithmetic are in the Sembabule-BSE interface document.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - `clk`
     - `clk`
     - 9.775 ns (102.3 MHz)
     - 0.29 ns, 0.05 ns
     - everything but the register file
   * - `hclk`
     - `hclk`
     - 20.0 ns (50 MHz)
     - 0.6 ns, 0.05 ns
     - AHB-Lite slave and register file

The clocks are asynchronous. Mode `func` holds `scan_en` and `test_mode` at 0. Mode
`shift` holds both at 1 and runs both clocks at 40 ns. Timing holds at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

Clock trees
~~~~~~~~~~~

Each tree is built from its loads, of buffers up to eight strengths, and no tree is
delayed to a set insertion delay inside the lane. Every clock gate's output has a tree of
its own, and a gate is taken from the level of its parent tree at which the gate and its
own tree end beside the parent's ungated registers. The insertion delay of each level is
what its deepest branch gives.

In the lane, the ungated tree of `clk` holds 17 registers, the window SRAMs' branch
buffers and seven gates, and its root lies 0.86 ns from the `clk` pin at the slow corner,
over four repeaters. The search gate's tree reaches 1,886 registers and the two-port
SRAMs through about 1.5 ns of buffers, fine gates included, so the search gate is taken
from the `clk` pin's own net, and each fine gate, whose tree takes 0.5 to 0.85 ns, from
the level of `search_clk` at which it lands with the direct registers. The mean clock
arrival at the lane's registers is then about 1.9 ns at the slow corner, with the window
SRAMs' clock pins about 0.7 ns ahead of it. The view stage writes that mean for the top.

At the top the clock port drives one root for the lane pins, one for each region and one
for the two sum-bus stations, whose root stands just above them. The result register's
root stands in the free rows of the east column above its region. A top gate whose
registers stand in another region gets a copy there, on the same clock, enable and test
enable, so that each gate's tree stays in one region and on that region's root: the gain
gate's copy clocks the 18 gain registers in the west column, and the input register's tree
stays at the column's foot. The record gate has a copy in the result register's region for
its 7 registers there, and the configuration gate, whose 56 registers all stand in the
`north` region (the core-side configuration registers), moves to that region.
The lane pins' tree runs the length of the row, and the lane pins' mean arrival is about
2.4 ns at the slow corner. Each region's registers must arrive with the lanes'
registers, at the lane pins' mean plus the lane's mean insertion, about 4.2 ns. The
region's own tree gives 1.4 to 3.6 ns, and stages after its root, a delay cell and a
sixteen-strength buffer for a coarse step of about 0.7 ns and the buffer alone for a fine
one, make up the rest. Release 2.0's lane reached 3.4 ns and the regions 5.7 ns.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Place
     - Job
   * - `bse_sum_in` (`u_sum_in`)
     - top
     - west column
     - input register, window timer, normalizer, active bin set, bus register driving lane 0
   * - `bse_lane` (`u_lane0` to `u_lane3`)
     - lane
     - row
     - capture, window buffer, search, result station
   * - `bse_result_out` (`u_result_out`)
     - top
     - east column (result register), north band (list)
     - result register from lane 3 driving `res_*`, eight-strongest list
   * - `bse_ahb_regs` (`u_ahb_regs`)
     - top
     - north band
     - AHB-Lite slave and register file (`hclk`)
   * - `bse_cfg_sync` (`u_cfg_sync`)
     - top
     - north band
     - configuration to `clk`, status and the list's held and published copies to `hclk`
   * - `bse_reset_sync` (`u_reset_sync`)
     - top
     - north band
     - core reset synchronizer and its distribution registers

Beats enter the top's input register in `bse_sum_in`. The window timer checks their
order, counts epochs and stamps each beat of an open window with its millisecond
(0 to 119) and window number. The normalizer scales the sums, and the stamped beat is
registered once more (the bus register) and goes to lane 0's sum-bus station. The
timer and the normalizer take most of a cycle, and the bus register leaves every lane,
lane 0 included, a register-driven `sum` input, at the cost of one cycle of the
latency bound (8 cycles in lane 3). Each lane's station register drives the next lane's
station, so the internal sum bus passes through every lane. Lane `k` writes the beats
with `beat[1:0] == k` into its filling window buffer.

When a complete window closes, the timer puts an end marker on the bus with the beat
that closes it. Each lane starts its search when the marker reaches its station, so
lane `k` starts `k` cycles after lane 0 and all lanes follow the same schedule. A lane
searches its 32 cells one after another. For each cell it makes passes over the bins,
and in each pass it reads the cell's 120 sums, rotates them by each bin's phase, forms
the 100 sliding bit sums and combines them under 16 sign patterns for 20 edges. The
best of each cell becomes a survivor record that enters the result chain, which runs
through every lane's result station to `bse_result_out` and `res_*`.

Beats take 16 cycles of every 102,300, and a search at `BIN_COUNT` 32 ends about 1.6 ms
into the next window, so most of the top's registers are clocked only when they have
work (section Top clock gating).

Sum bus
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Description
   * - `valid`
     - 1
     - a taken beat of an open window
   * - `beat`
     - 4
     - beat index
   * - `ms`
     - 7
     - millisecond in the window, 0 to 119
   * - `window`
     - 8
     - window number
   * - `mark`
     - 1
     - end marker of the window that closes in this cycle
   * - `complete`
     - 1
     - with `mark`: that window is complete
   * - `data`
     - 128
     - normalized sums, laid out as `sum_data`

`mark` may come without `valid` (a window closed by disabling the engine) or with the
first beat of the next window (a window closed by an epoch). With `mark` and
`complete` set, `window` is the number of the closing window.

The bus register loads `valid`, `mark` and `complete` in every cycle. It loads `beat`,
`ms`, `window` and `data` only with a beat (`valid` set) and holds them in the cycles
between beats.

Result chain
~~~~~~~~~~~~

The chain carries `valid` and a 64-bit record. Each lane's result station is one
register loaded through a 2:1 select. A record from upstream always wins, and the
lane's own records wait in a two-entry queue. A lane makes at most one record each
160 cycles, so the queue never fills: a record waits at most one cycle behind each
upstream record. Lane 0's chain input is tied idle at the top and lane 3's sum-bus
output is left open.

The station register `rout_data` is clocked only in a cycle in which it takes a record
(`u_station_gate`), and the queue and its count only in a cycle with a record from the
peak or while the queue holds one (`u_queue_gate`, also open in reset). Between records
only `rout_valid` is clocked, and a record leaves the station in the same cycle as with
free-running registers.

The top's result register takes lane 3's `rout_*` in every cycle, because `res_last` and
`res_data` must be 0 in a cycle without a record. The record count behind `res_last` and
the list control are clocked only in a cycle with a record at `rin_valid` or
`res_valid`, and each list entry only when it takes a record or the entry above it.
`res_data` stays on the clock tree, although it changes only with a record or in the cycle
after one, because the record gate stands in the register band and its branch reached the
east column 0.8 to 1.0 ns after the mean clock arrival, against the 0.5 ns that port
registers are held to.

Top clock gating
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Registers
   * - `u_sum_in.u_timer_gate`
     - `clk`
     - `in_valid`, a disable that closes the open window, or reset
     - window timer, epoch count and active gain (47)
   * - `u_sum_in.u_gain_gate`
     - `clk`
     - `sum_valid` at the port, or reset
     - gain register that the normalizer starts from (18), input register's `beat` and
       `data` (132)
   * - `u_sum_in.u_bus_data_gate`
     - `clk`
     - a beat of an open window
     - bus register's `beat`, `ms`, `window` and `data` (147)
   * - `u_result_out.u_record_gate`
     - `clk`
     - `rin_valid` or `res_valid`, or reset
     - record count and list control (25)
   * - `u_result_out.g_entry[n].u_gate`
     - `clk`
     - entry `n` takes a record or moves down
     - list entry `n` (53 each)
   * - `u_cfg_sync.u_timer_event_gate`
     - `clk`
     - a beat error or an incomplete window, or reset
     - counts of those two events (8)
   * - `u_cfg_sync.u_config_gate`
     - `clk`
     - a synchronized configuration request
     - core-side configuration (56)
   * - `u_cfg_sync.u_status_held_gate`
     - `clk`
     - a status transfer starts
     - held status words (13)
   * - `u_cfg_sync.u_list_held_gate`
     - `clk`
     - the first status transfer that starts while the list is complete
     - held list (432)
   * - `u_cfg_sync.u_config_held_gate`
     - `hclk`
     - a configuration transfer starts
     - held configuration (56)
   * - `u_cfg_sync.u_list_gate`
     - `hclk`
     - a status load that carries a list
     - published list and `LAST_WINDOW` (432)
   * - `u_ahb_regs.u_register_gate`
     - `hclk`
     - the data phase of a write, or reset
     - writable registers and the committed bin set (94)

Every gate is a `bse_clock_gate` (`sg13g2_slgcp_1`) with its test enable on `scan_en`,
so every gate is transparent in scan shift. The gate's latch samples the enable while
the clock is low, so an enable formed in a cycle passes the edge that ends it. Each
enable covers every cycle in which its registers can change, and the registers hold the
same values as ungated ones whenever they are read. The gain is read only with a beat in
the input register, so its gate takes `sum_valid` straight from the port and loads the
gain as the beat enters. A complete list does not change until the next window's first
record, so the held list is copied by the first status transfer that starts while it is
complete and later transfers keep that copy.

The timer, gain, record, event and register-file gates are also open in reset, as is the
lane's search gate. A reset that is low from the start of a simulation has no falling edge,
and the gated registers would keep their start values: `window_number` (0xff) and the
register file's non-zero reset values would never be set, and runs from a random start
failed on the list control and the event counts.

The input register's `beat` and `data` are read only while its `valid` is set, so they
sit behind the gain gate. The other port registers stay on the clock tree: the input
register's `valid` and `epoch`, the result register, the AHB-Lite slave's address-phase
and response registers, and the registers that drive the lanes' `sin_*` and `cfg_*` or
count `stat_overrun`. So do the synchronizers, the reset
registers and the handshake registers. In synthesis 185 of the top's 2,069 registers are
clocked in every cycle (133 on `clk` and 52 on `hclk`), against 317 with the input
register on the clock tree and 508 without any of the top's gates.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - `u_capture`
     - `bse_lane_capture`
     - sum-bus station, beat selection, write select into the filling buffer
   * - `u_buffer`
     - `bse_window_buffer`
     - ping-pong control of `u_sram0` and `u_sram1` (`bse_sram_1p1024x64`), read capture registers
   * - `u_addr_gen`
     - `bse_addr_gen`
     - search sequencer: cell, pass, millisecond, buffer and phase
   * - `u_rotator`
     - `bse_rotator`, `bse_sine_table`
     - quarter-wave sine and cosine, complex rotation, one rotator for each bin of a pass
   * - `u_bit_sum`
     - `bse_bit_sum`
     - sliding 20-ms sums, written into `u_sram_even` and `u_sram_odd` (`bse_sram_2p256x32`)
   * - `u_combiner`
     - `bse_combiner`
     - bit-sum fetch, sign patterns by add and subtract, squares to power
   * - `u_peak`
     - `bse_peak`
     - best power, bin, edge and pattern of the cell; makes its record
   * - `u_result_station`
     - `bse_result_station`
     - result-chain register and own-record queue
   * - `u_search_gate`
     - `bse_clock_gate`
     - clock gate of the search pipeline (`search_clk`)

Capture
~~~~~~~

The station is the lane's one register on the sum bus. Its outputs drive the next
lane and, for a beat with `beat[1:0]` equal to `lane_id`, the filling SRAM's inputs
through the write select, with no further register. Local cell `l = 8*j + i` of lane
`k` comes from beat `4*j + k` and is global cell `32*j + 8*k + i`. Word
`8*ms + 2*j + h` holds local cells `8*j + 4*h` to `8*j + 4*h + 3`, each in bits
`16*c +: 16` in ascending order. The beat's lower half (`h` = 0) is written in the
cycle after the station takes it, and the upper half, held in a register, in the cycle
after that. A window uses 960 of the 1024 words.

A beat for the same lane can arrive in the cycle right after another only when beats
between them are missing, so its window is incomplete and never searched. The held
upper half is then dropped and the new beat's lower half is written.

Window buffer
~~~~~~~~~~~~~

One SRAM fills while the other can be searched. A search takes the filling buffer in
the cycle in which the marker is in the station (`search_start`), and the other buffer
fills from the next beat on. The closing window's last writes can still follow in the
next cycle (the upper half of the beat that carries the marker, or of a beat that
reached the lane one cycle before it), and they go to the buffer of their own window.
The search's first read comes two cycles after `search_start`, after those writes, so
no SRAM is ever read and written in the same cycle. An assertion in the lane checks
this. A window that is not
searched (incomplete or overrun) leaves the filling buffer as it is, so the next window
overwrites it. The buffer being searched is never written. The read data of the
searched SRAM is taken by capture registers with no logic before them.

Search schedule
~~~~~~~~~~~~~~~

`PATTERNS_PER_CYCLE` (2 or 4) is a parameter of `bse_lane`. A pass covers
`PATTERNS_PER_CYCLE/2` bins and takes 160 cycles whatever the parameter is:
20 edges of 8 cycles each, with 16 patterns of each bin combined in each edge. A cell
takes `ceil(BIN_COUNT / (PATTERNS_PER_CYCLE/2))` passes. With two bins a pass and an odd
`BIN_COUNT`, the second bin of the last pass is masked and never reaches the peak. A
cell, and the lane makes
`32 * passes` passes for a window, in order of cell and then pass, in lockstep. During
slot `n` the front end reads, rotates and sums pass `n` into one half of each
two-port SRAM, while the back end reads pass `n-1` from the other half and combines it.

The front end reads one word a cycle for 120 cycles. The phase of each bin is kept by
a 16-bit accumulator that adds the bin's step once per millisecond, so no multiplier
is needed. The sliding sums keep the last 20 rotated values in a delay line:
``B[t] = B[t-1] + R[t+19] - R[t-1]``. `B[t]` goes to the SRAM of `t`'s parity at
address `{half, bin_slot, t/2}`. With two bins a pass the second bin runs one cycle
behind the first, so the two bins write opposite SRAMs in every cycle.

The back end works edge by edge. Edge `e` needs `B[e + 20*k]`, `k` = 0 to 4, all of
`e`'s parity. While it combines edge `e` (8 cycles) it fetches edge `e + 1` from the
other SRAM, so each SRAM has 16 cycles for the 5 (or 10) reads of an edge. Pattern
pairs that differ only in the sign of `B[e+20]` share one partial sum, so each cycle
needs one add and one subtract per pattern pair and per component, then one squarer
per component and pattern.

Ties keep the first in order of bin, edge and pattern. With two bins a pass, the peak
keeps the best of each bin of the pass and merges them in bin order when the pass
ends.

The sequencer, the rotator, the bit sums, the combiner and the peak run on
`search_clk`, which has edges only from `search_start` to the search's last record and
while the lane is in reset (section Lane clock gating).

Cycles
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - `PATTERNS_PER_CYCLE` = 2
     - 4
   * - cycles per pass
     - 160
     - 160
   * - bins per pass
     - 1
     - 2
   * - cycles per cell-bin
     - 160
     - 80
   * - search of a window at `BIN_COUNT` 32
     - 163,840, plus one slot of fill and the pipeline
     - 81,920, plus one slot of fill and the pipeline

The search starts on the marker of the window's last beat, not on the next epoch. At
`BIN_COUNT` 32 a lane has 1,024 cell-bins and 204,600 cycles until the 2-ms deadline.
At 190 cycles per cell-bin the search takes 194,560 cycles and leaves 10,040 for the
marker's travel, fill and drain, and the 128 records, so `cycles_per_cell_bin` is
bounded by 190. The bench measures it from the window's last beat at `sum_*` to its
128th record at `res_*`, divided by `32 * BIN_COUNT`.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Range
     - Bits
   * - normalized sum
     - -127 to 127
     - 8 signed
   * - `I*cos + Q*sin`
     - -22,860 to 22,860 (the table's largest `|sin| + |cos|` is 180)
     - 16 signed
   * - rotated sum `R`
     - -357 to 357
     - 10 signed
   * - bit sum `B`
     - -7,140 to 7,140
     - 14 signed, stored in 16 (I in bits 31:16, Q in 15:0)
   * - combined sum `S`
     - -35,700 to 35,700
     - 17 signed
   * - power
     - 0 to 2,548,980,000
     - 32 unsigned

Lane clock gating
~~~~~~~~~~~~~~~~~

The search pipeline of each lane runs on `search_clk`, which the coarse gate
`u_search_gate` derives from `clk`. A search takes about 1.6 ms of each 120-ms window,
and for the rest of the window the gate stops the pipeline's registers and the clock
tree below them.

.. list-table::
   :header-rows: 1

   * - Unit
     - On `search_clk`
     - On `clk`
   * - `bse_lane`
     - `search_window`
     - local reset register
   * - `u_capture`
     -
     - every register
   * - `u_buffer`
     - `capture_enable`, `capture_select`
     - `fill_select`, `u_sram0`, `u_sram1`, read capture registers behind their own gates
   * - `u_addr_gen`
     - every register but the status
     - `stat_busy`, `stat_overrun`
   * - `u_rotator`, `u_combiner`, `u_peak`
     - every register
     -
   * - `u_bit_sum`
     - every register, `u_sram_even`, `u_sram_odd`
     -
   * - `u_result_station`
     -
     - `rout_valid`, `rout_data` behind the station gate, the queue behind the queue gate

In the synthesized lane 1,886 of the 2,432 registers are on `search_clk`, 680 of them
also behind a fine gate, and 529 more are behind a fine gate on `clk`. The registers
that take every edge of `clk` while the lane is idle are 17 (1,347 without gates, and
141 before the result station's queue had its own gate).

The enable of `u_search_gate` is `search_start || stat_busy || !local_rst_n`. The cell's latch takes
the enable while `clk` is low, so the value formed in a cycle decides the edge that ends
that cycle. `search_start` is 1 in the cycle in which the marker is in the station, and
the edge that ends it loads the bin set, the sequencer's start state and
`search_window`. The same edge sets `stat_busy`, which holds the gate open from the
next cycle on, and the first SRAM read follows one cycle later.

`u_peak` sets `search_done` together with the record of cell 31's last pass, and
`stat_busy` falls on the edge that ends that cycle. That edge still reaches the gated
registers and returns `record_valid` and `search_done` to 0, and the gate is closed
from the next cycle. The back end's last slot ended 9 cycles earlier, so by then no
valid tag and no SRAM enable of the pipeline is 1, and every data register holds the
value that a free-running clock would leave in it. The ports show the same values in
every cycle as without the gate. A search keeps the gate open for
``160 * (32 * passes + 1) + 10`` cycles, where `passes` is the number of passes of a
cell (164,010 at `BIN_COUNT` 32 and two patterns a cycle). The gate is also open
while the lane's reset is asserted. The gated registers are cleared asynchronously, but a
reset that is already low when a simulation starts has no falling edge, and a gated
register would then keep its start value (a record valid at 1 sent records with no
window due, in runs from a random start). After a reset the gate stays closed until the
next `search_start`.

The fine gates of the delay lines and of the combiner's fetch and term registers take
`search_clk` as their clock. The read capture gates stay on `clk`, because each window
SRAM is clocked from the branch of its capture gate, and the registers that enable them
are on `search_clk` and hold 0 while it is stopped. No flop is more than two gates below
`clk`, and `scan_en`, the test enable of every gate, opens both levels in scan shift.

The window SRAMs stay on `clk`, because the filling buffer is written while the lane
is idle. Their chip select (`A_MEN`) is 1 only in a cycle with a write or a search read.
The two-port SRAMs are used only in a search, so they take `search_clk`, and their chip
selects are 1 only for a bit-sum write or a combiner fetch. Every chip select is held at
0 while `scan_en` is 1. The wrappers tie the two-port SRAMs' port A write enable and
port B read enable to 1 and drive a window SRAM's `A_REN` as the inverse of its write,
so a deselected macro still has one enable at 1. The kit's Liberty charges a clock edge
of such a macro 0.61 pJ (window SRAM), 0.50 pJ (two-port, port A) and 0.32 pJ (port B) at
the slow corner, and nothing with both enables at 0.

Latency
-------

Latencies are counted in cycles, inclusive. A beat at the west port in cycle 0 whose
upper half the SRAM takes at the end of cycle 7 takes 8 cycles.

.. list-table::
   :header-rows: 1

   * - Path
     - Stations
     - Cycles
     - Bound
   * - west port to SRAM write, lane 3
     - top input register, top bus register, lane 0 to 3 stations, lower half, upper half
     - 8
     - 8
   * - west port to SRAM write, lane `k`
     - top input register, top bus register, lane 0 to `k` stations, two halves
     - 5 + `k`
     - 8
   * - survivor to east port, lane 0
     - lane 0 to 3 result stations, top result register
     - 5 plus waiting
     - 8 plus waiting
   * - survivor to east port, lane `k`
     - lane `k` to 3 stations, top result register
     - 5 - `k` plus waiting
     - 8 plus waiting

A survivor's latency counts from the cycle in which `u_peak` presents it to the
station to the cycle at whose end the top's result register takes it, inclusive, as
the west path counts to the SRAM's capture. Its first cycle is the cycle in which
`u_peak` presents it
(`record_valid` of `u_peak`). The search starts in the cycle in which the lane's
`search_start` is 1. The
top's result register drives `res_*` directly, and the eight-strongest list takes its
records from that register.

Configuration
-------------

`bse_cfg_sync` moves the configuration from `hclk` to `clk` by a four-phase request
and acknowledge with the data held stable. The register file starts a new transfer as
soon as the previous one has finished, with the values present then. The sending side's held-data registers have no reset, so a transfer whose request was caught
before the sender's domain was reset still carries whole data. Their load enable comes
from the sender's handshake state register, which is cleared by the reset, so they
cannot load while the sender is in reset, and their first load is one cycle after
release at the earliest. These held-data registers are the only registers of either
domain that no reset clears. The receiving side
loads only on a synchronized request and clamps each field (`BIN_COUNT` to 1 to 32,
`WINDOW` to 0 to 119). Status and the eight-strongest list cross back the same way.

The list's held copy on the `clk` side is loaded only while the list is complete, from
the cycle after the window's 128th record until the next window's first record enters
the list. A transfer that starts while records are arriving carries the held copy of
the last complete window, so `TOP_POWER` and `TOP_INFO` never show a partial list.

`bse_sum_in` keeps the received set as pending. It copies the pending bin set into its
active registers when it puts an end marker with `complete` set on the bus, and `NORM`
when a window opens. Two complete markers are at least 1,920 cycles apart, so the
active registers hold still while the marker travels through the lanes. A lane takes
the active bin set only when it starts a search on that marker, at least one cycle
after the copy, and keeps it for the whole search. A marker that the lane does not
search (overrun, incomplete) changes nothing in the lane, so all lanes search with the
same values and a running search never changes its set.

The register file holds `BIN_*` writes until `CTRL.BIN_COMMIT`, so the pending set
changes only as a whole.

Resets
------

`rst_n` passes one two-flop synchronizer with asynchronous assertion. Its output clears
one distribution register for each consumer in the north band: `bse_sum_in`,
`bse_result_out`, the core side of `bse_cfg_sync` and each lane. Each consumer then has
one local reset register. Every core register is cleared by its local reset register,
so the whole core domain leaves reset on the same edge. The reset registers take a
constant 1 and are left out of the scan chains. In `test_mode` a multiplexer after each
reset register (the synchronizer, each distribution register and each local reset
register, the lanes' included) passes the `rst_n` port instead, so every asynchronous
clear is driven from the port in test. The lanes get `test_mode` for this.

`hresetn` clears the register file and the `hclk` side of `bse_cfg_sync` directly,
because AHB-Lite releases it synchronously to `hclk`. An access in the first cycle
after its release is taken.

In `test_mode` either reset clears both sides of the configuration and status transfers
(each side's request or acknowledge register and its synchronizer), through two more reset
multiplexers in `bse_cfg_sync` (`u_hclk_handshake_reset_mux`, `u_clk_handshake_reset_mux`)
whose test input is `hresetn & rst_n`. A tester holds both clocks while it pulses a reset,
so no edge lets the other side see a request or an acknowledge fall, and the side that was
not reset would still hold a transfer that the reset cut. It would then answer the other
side's first request with an old acknowledge, which lost the core's reset flag, or load
words that the restarted side is changing. A core-reset marker (`core_reset_marker`) takes
a constant 1 on every `hclk` edge and is cleared with the `hclk` side, so a 0 on an edge
after the register file's first edge out of reset means a reset of `rst_n` alone. It sets
`STATUS.CORE_RESET` even before the register file has taken a status transfer, and the
register file's baseline is dropped with it, so the fresh transfer does not set it again.
In functional mode each multiplexer passes its own domain's reset. Release 1.4 made this
change as an ECO on the routed top, and the RTL now holds it (design review, section
Status handshake ECO).

Each reset alone is described in the interface document. The minimum length of 100 ns
(5 `hclk` periods, over 10 `clk` periods) covers the slower domain's two synchronizer
stages and the sender's reaction, so that neither side of a transfer is left waiting
for an edge that it missed.

Floorplan
---------

Utilization is standard-cell and macro area over core area, as `report_design_area`
gives it.

Lane
~~~~

The lane's SRAMs take 720,430 um2 (two of 784.48 x 336.46 um and two of
702.83 x 136.97 um). The core is sized from the first synthesis at the chosen
`PATTERNS_PER_CYCLE`. The plan's estimate of 300,000 um2 of cells gave about
1,280 x 1,536 um. The first synthesis at 2 gave 226,635 um2, so 52% utilization gives
a core of about 1,821,000 um2, and the lane is 1,240 um wide and 1,488 um tall at an
aspect of 1.2 (the Lane synthesis count run).

The SRAMs stand in a column near the west edge, behind a 20 um strip of rows for port
buffers and antenna diodes. From the south: window SRAM 0 flipped so that its pins face
up, a logic channel, window SRAM 1 with its pins facing down onto the same channel,
the even two-port SRAM flipped, a second channel, and the odd two-port SRAM facing it.
The first channel holds the write select, the read capture registers, the address
generator and the rotator. The 1024-word read leaves about 1.3 ns after the SRAM's
derated clock-to-output, the uncertainty and setup, so the capture registers sit
within about 30 um of the `A_DOUT` pins, and the SRAM clock pins hang on the same tree
branch as those registers. The second channel holds the combiner's fetch registers and
the bit-sum write registers. The SRAM inputs need about 0.85 ns of hold at the slow
corner, so the channels keep rows free for hold buffers. East of the column are the
stations, the sliding sums, the combiner, the peak and the result station.

Clock, reset, scan, configuration, status and `lane_id` pins are on the north edge, bus
pins on the west and east edges. A bus pin stands at the same height on both edges, so
the wire between neighbours runs straight across the 20 um channel.

Top
~~~

The lanes stand in a row, west to east, 20 um apart. The top has a west column for
`bse_sum_in`, an east column for the result register of `bse_result_out` and a north
band for the synchronizers, the clock root and the configuration fan-out. The
core-side configuration registers of `bse_cfg_sync` feed only `bse_sum_in` and stand
at the west end of the band. The register file, the rest of `bse_cfg_sync` and the
eight-strongest list of `bse_result_out` stand in a region of their own at the east
end of the band, over lane 3 and the east column. The list's 432 bits and their two
copies then stay inside that region, and only the 64-bit record runs up the east column
from the result register (the Top route channels and Top route of the list runs). The
east column is at least 40 um wide for the record and the port buffers beside it. Each region is otherwise
sized so that the top's own cells fill 52% of it. The stations of the buses have regions
of their own beside their pins, sized for 45% fill: the input register beside the `sum_*`
ports and the bus register beside lane 0's `sin_*` pins, side by side at the foot of the
west column, and the result register between lane 3's `rout_*` pins and the `res_*` ports
(Bus plan, section Top floorplan). The configuration word crosses the
band from `hclk` to `clk` under the crossing bound of one `clk` period, like every
other word of the handshakes. Top-level nets cross a lane only through its
feedthroughs, so clock, resets, scan and configuration reach the lanes from the north
band.

Buses
~~~~~

The sum bus (150 bits) and the result chain (65 bits) run on Metal5 in bands kept free
of Metal5 straps over the window SRAMs, away from the SRAMs' supply pins near their pin
edge. Every
partition output is driven straight from a register, and every input
reaches its first register through at most the result station's 2:1 select and the
queue control that decides in the same cycle whether the lane's own record waits. Every lane's `sin_*` come from a register (the top's bus register for lane 0, the
previous station for the others), so the same port budget holds in all four
positions. The bus plan lists every station,
repeater chain, layer and feedthrough pin, and a script holds the routed top to it.

Power
-----

Each lane has Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps and its
supply pins on TopMetal1. Metal5 straps cross the SRAMs' Metal4 supply pins (`VDD!`
and `VDDARRAY!` to `VDD`, `VSS!` to `VSS`). The top adds horizontal TopMetal2 straps
joined to the lanes' TopMetal1, and its own grid in its regions. TopMetal2 lines wider
than 5 um that run side by side for over 50 um are kept 5 um apart. The 3% static drop
is shared out as 1.5% in the lane and 1.5% in the top, since the drops add.

The TopMetal2 straps are the block's supply pins, and each runs from the west die edge
to the east die edge. The chip can route nothing over the block, so it feeds every strap
at its two ends, where a chip strap of the same width and height continues it outward.
The top's drop is therefore judged twice: by sign-off with the pins as ideal sources over
their length, within 1.5%, and with sources at the strap ends alone, where the top's drop
and the lane's own must stay within 3% per rail.

Both levels are judged at the slow corner (1.08 V, 125 C), where the targets hold, with
the power of the sustained workload at that corner. The typical corner's power and drop
are measured too, by runs of their own, and are reported beside them.

The engine is idle for most of each window, so the receiver's battery sees the window
average. Idle power is measured with the bench run `idle` as the workload, over two
milliseconds in which the next window fills, `STATUS` is polled and no search runs. The
average over a 120-ms window at `BIN_COUNT` 32 is

.. math::

   P_{window} = \frac{4096 \, E_{cb} + P_{idle} \, (T_{window} - T_{search})}{T_{window}}

where 4,096 is the window's cell-bins (128 cells by 32 bins), `E_cb` is the energy of the
sustained workload run divided by its 1,152 cell-bins, `T_window` is 120 ms and `T_search`
is 164,020 cycles (1.603 ms), the bench's time from a window's last beat to its 128th
record at `BIN_COUNT` 32.

Test
----

Full scan with four chains in each lane and four at the top, each within one clock
domain. The lane declares `scan_in[3:0]` and `scan_out[3:0]` in its RTL. Clock gates
are `sg13g2_slgcp_1`, with the test enable on `scan_en`. In the lane they are at
most two deep (`u_search_gate` and a fine gate below it), and `scan_en` opens both.
SRAM enables are held off while `scan_en` is 1. No chain ends on a synchronizer's
first stage.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - `clk`
     - in
     - 1
     - north
     - core clock
   * - `rst_n`
     - in
     - 1
     - north
     - timed core reset from the top's distribution register
   * - `scan_en`
     - in
     - 1
     - north
     - scan shift enable
   * - `test_mode`
     - in
     - 1
     - north
     - test mode, passes `rst_n` to every clear
   * - `scan_in`, `scan_out`
     - in, out
     - 4, 4
     - north
     - the lane's chains
   * - `lane_id`
     - in
     - 2
     - north
     - lane position, tied at the top
   * - `cfg_bin_count`, `cfg_bin_start`, `cfg_bin_step`
     - in
     - 6, 16, 16
     - north
     - active bin set from `bse_sum_in`
   * - `stat_busy`, `stat_overrun`
     - out
     - 1, 1
     - north
     - a search is running; `stat_overrun`: a one-cycle pulse when a complete marker is in the station while `stat_busy` is 1
   * - `sin_valid`, `sin_beat`, `sin_ms`, `sin_window`, `sin_mark`, `sin_complete`, `sin_data`
     - in
     - 1, 4, 7, 8, 1, 1, 128
     - west
     - sum bus from the previous station
   * - `sout_*`
     - out
     - as `sin_*`
     - east
     - sum bus to the next lane, straight from the station register
   * - `rin_valid`, `rin_data`
     - in
     - 1, 64
     - west
     - result chain from the previous lane
   * - `rout_valid`, `rout_data`
     - out
     - 1, 64
     - east
     - result chain to the next lane, straight from the station register

RTL freeze
----------

The RTL of Release 2.0 is frozen at commit `1c92df2`, after the clock gating and its review
(Clock gating run). Releases 1.0 to 1.4 were frozen at `daae875`. A later change of the RTL
needs a reason from a report, a review or a failing test, and is listed with that reason in
the design review or the run that called for it.

The outlines were derived from the RTL frozen at `daae875`, go with the specification's
limits, and are kept for every later RTL, so that the chip's integration does not change:

.. list-table::
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Derived from
   * - `bse_lane`
     - 1240.00
     - 1488.00
     - 52% utilization of the synthesized cells and the SRAMs, aspect 1.2
   * - `bse_top`
     - 5223.36
     - 1727.46
     - four lanes 20.16 um apart, and the columns and the band sized so that the top's
       own cells fill 52% of each region
