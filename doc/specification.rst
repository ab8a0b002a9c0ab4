Sample queue specification
==========================

The sample queue sits in each of the eight shader engines between visibility
resolve and the texture unit. It takes four pixel records a cycle, sorts them
into buckets by texture, sends batches of one texture to the texture unit at
four samples a cycle, and writes the returned colours into 8x8-pixel tiles
that leave toward the render back end. Sorting by texture lets the texture
unit work on one texture at a time, which is the point of deferred texturing.

The block is one flat level, ``sample_queue``, in ASAP7 at 1.0 GHz. It holds
20 two-port register files and one thermal and droop sensor from the analog
team. What is seen at its ports and registers is specified in the sample
queue interface document, which is the reference for verification. This
document gives the plan behind it: units, pipelines, memories, clocking,
floorplan, power grid and budgets.

Sizing
------

The core clock is set by throughput. Resolve delivers 4 Gpixel/s to each
engine, so at four records a cycle the core runs at 1.0 GHz. The texture
unit takes four samples a cycle, and the tile port sends one quad (four
pixels) a cycle, so every stage is sized for four a cycle.

The record store holds every pixel of the tiles in flight. Resolve holds 16
slot credits, and a tile is 64 pixels, so at most 1,024 records are
outstanding. Eight register files of 128 words by 64 bits give exactly that:
lane ``L`` owns banks ``2L`` and ``2L+1``, and page ``p`` of a lane is word
``p`` of both banks, so a page holds two records and a lane has 128 pages.
Partly filled tail pages waste up to one record for each bucket and lane, so
the store can fill before all 16 tiles are complete. Spilling to L1 covers
that case.

Each page has a 7-bit next-page pointer. The 128 pointers of a lane are
packed four to a word of one 32-word by 46-bit register file (page ``p`` is
word ``p[6:2]``, bits ``7*p[1:0]+6 : 7*p[1:0]``) and written by mask, which
is why these four register files have masked writes.

The result store holds the 16 tiles of 16 quads. Lane ``L`` owns result banks
``2L`` (slots 0 to 7) and ``2L+1`` (slots 8 to 15), each 128 words of one
64-bit FP16 RGBA result, addressed by ``{slot[2:0], quad}``.

The number of buckets is the parameter ``NUM_BUCKETS``, planned at 32. Each
bucket costs four list descriptors, a 16-bit key and its share of the match
logic, so it moves the cell count more than anything else. The allowed range
is 24 to 48. It is set after the first synthesis to bring the block nearest
the 48,000-cell estimate; the choice and its cell count are recorded in the
run table.

Units
-----

================== ============================================================
Unit               Function
================== ============================================================
ingest             port registers of ``in_*`` and ``refill_*``, refill priority,
                   backpressure
bucket_match       four lookups a cycle against every open bucket, grouping of
                   lanes that miss on one texture, allocation of up to four
                   buckets a cycle, bucket free in two steps
queue_manager      descriptors, free-page bitmaps, per-lane tail append, head
                   advance, page free, link writes, record banks and link RAMs
drain_scheduler    weighted round robin with aging, batches, record reads,
                   spill episodes, thermal throttle, ``smp_*`` and ``spill_*``
reassembly         result writes, per-tile counts, full-tile queue, tile reads,
                   slot credits, result banks
control_registers  AXI4-Lite slave, configuration, counters, status
sensor_interface   sensor macro, sensor-domain capture and drive, crossings
wrappers           ``sram_128x64``, ``sram_32x46``, ``clock_gate``,
                   ``sync_cell``, ``reset_sync``
================== ============================================================

Ingest pipeline
~~~~~~~~~~~~~~~

The ingest path has four stages. A0 registers the port. A1 compares the four
keys with every open bucket and with the buckets that A2 is allocating in the
same cycle, and compares the lanes' textures with each other. A2 allocates
one bucket for each distinct missing texture and writes its key. A3 appends
each lane's record at the tail of its list and writes the record bank. The
tail read in A3 bypasses the append of the cycle before, so records of one
bucket and lane on consecutive cycles follow each other with no bubble. Each
lane keeps its next free page ready one cycle ahead, so a page that fills
takes a new page at once, and its link is written by mask.

A bucket is freed in two steps because the A1 hit is computed within the
cycle. An empty bucket with no claimed records is first marked closing, which
stops new matches. One cycle later it is freed if no record in A1 to A3
refers to it and it is still empty, and reopened otherwise. A record in A1
that matched the closing key is noted, and A2 then uses that bucket if it was
reopened and allocates a new one only if it was freed, so a texture never has
two open buckets.

Drain pipeline
~~~~~~~~~~~~~~

The drain path has four stages. D0 picks a bucket among those whose visible
records exceed their claimed records and claims up to 8 records a lane. D1
reads the per-lane heads and starts the record-bank reads. D2 registers the
bank data. D3 drives ``smp_*``. A record becomes visible to D0 in the cycle
after its bank write. D0 picks ahead, so the next batch follows with no idle
cycle, and because it claims at pick time it never picks records that D1 is
still reading.

The link of page ``p`` is read only after ``p``'s second record is visible.
Its pointer is then in the link RAM, or still in the write buffer described
below, which returns it. Links are read one page ahead. When D1 moves a list
onto a new head page, it starts the read of that page's own link, which must
be back before the list leaves the page two reads later at the earliest. A
list that moves onto its tail page reads no link. It takes the pointer from
the write that fills that page, and a list that moves onto a page in the cycle
in which that page's link is written takes it from the same write. D1 moves a
list onto a new page only if the list's own link is known or arrives in that
cycle.

Link reads have priority over link writes. Four pointers share a link word, so
a read can meet a masked write of a neighbouring pointer. The write then waits
in a write buffer of one entry a lane in front of the link RAM's write port,
and the read goes out in the same cycle. In each cycle the port writes the
buffered entry if its word is not being read, and otherwise the incoming write
if its word is not being read. An incoming write that is not made is loaded
into the entry, or merges into it if the entry waits with the same word. A
merged entry holds the union of the masks and the newer pointer of each slot.
No register file ever sees a read and a write of one address in the same
cycle, and the register-file model makes such a read return X and stops the
simulation.

One entry is enough. Only one word is read in a cycle, so while the entry
waits, an incoming write of another word can be written and one of the same
word merges. A second entry would never be used with this priority. An RTL
assertion checks that the entry never overflows.

A read whose word waits in the buffer with the read page's slot set would
return the stale pointer from the RAM. The buffer is therefore compared with
the read page at read time, and the registered result selects the buffered
pointer in place of the RAM output in the next cycle, so that only a 2:1 mux
per pointer follows the RAM. Because reads are never held, every link read is
back in the cycle after it starts, and page crossings never leave an idle
cycle at ``smp_*``.

The link RAM's clock gate opens on the write request (a buffered entry or an
incoming write), which is known at the start of the cycle, because the write
enable itself follows the read decision. A request that is not written always
meets a read of its word, so the gate never opens for no access.

The uncontended latency from acceptance at ``in_*`` to acceptance at
``smp_*`` is eight cycles: A0, A1, A2, A3 with the bank write, D0, D1, D2 and
D3. The requirement is ten.

Scheduling, spill and throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain serves buckets in weighted round robin. A bucket's weight is the
number of batches it may send in a round, from 1 to 16, taken at allocation
from a table of 16 weights indexed by the low four bits of its texture. A
weight of 0 would starve a texture class except for aging, so the encoding is
field plus one. A bucket that has waited longer than the age limit is served
next. Aged buckets enter a queue one a cycle, lowest number first, so buckets
that age within a few cycles of each other leave in bucket order rather than
strictly by age. The age limit is never 0.

A spill episode is bounded and fixed at its start, so it can always finish.
It starts when a lane's free pages fall below the low-water mark, takes the
bucket with the most whole pages in that lane (skipping any bucket with a
batch open in D0 to D3), and moves whole pages from the head only, never a
tail page that an append can reach. Spill beats take the record-bank read
ports ahead of the drain. The drain serves other buckets while
``spill_ready`` is low, so a stalled L1 never stops sample traffic. Refill
beats enter through ingest as ordinary records while every lane's free pages
are above the high-water mark, which must exceed the low-water mark.

Above the programmed temperature the drain sets at most two lanes in a beat,
the two lowest that the batch still holds. The throttle is one flop in
``control_registers`` on ``clk_core``, with hysteresis. A valid temperature
code above the limit sets it, and a valid code at or below the release
temperature, or invalid codes, clear it. In between it holds. Limit and
release are 10-bit fields of the 32-bit ``TEMP_LIMIT`` register (bits 9:0
and 25:16), each reset to 0x3FF, so the register resets to 0x03FF_03FF.
They sit in the AXI domain, and the flop reads them across the synchronous
boundary. A release at or above the limit, as after reset, leaves no hold
band and gives the throttle of release 1.0, in which ``TEMP_LIMIT`` holds
the 10-bit limit alone (reset 0x3FF) and the flop is set exactly while a
valid code is above it.

Reassembly
~~~~~~~~~~

Each result is written into its lane's bank at ``{slot[2:0], quad}``, and
the slot's pixel count rises. A tile is full when all 64 of its pixels have
returned. Lanes are independent, so up to four tiles can become full in one
cycle; all are queued in that cycle, in ascending slot order. Full tiles
leave in order, one quad a beat, and the slot credit returns in the cycle
after the last beat.

Clocks, modes and resets
------------------------

============ ======= ============================================================
Clock        Period  Relation
============ ======= ============================================================
clk_core     1.0 ns  main clock
clk_axi      2.0 ns  synchronous 1:2, rising edges aligned with clk_core
clk_sensor   10.0 ns asynchronous to both
============ ======= ============================================================

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous at one
core period. The configuration registers live in the AXI domain and the
counters in the core domain, and each side reads the other directly. The
clock tree builder balances each clock alone, so the clock script balances
the ``clk_axi`` tree to the ``clk_core`` tree at the slow and the fast
corner. The sensor domain meets the others only through two-flop
synchronizers and four-phase handshakes with held data.

The two modes are ``func`` and ``shift``. In ``shift`` every clock port runs
at 5.0 ns, ``scan_en`` and ``test_mode`` are 1, and the scan chains are the
timed paths that matter. Uncertainty is 30 ps (core), 60 ps (AXI) and 300 ps
(sensor) for setup and 8 ps for hold in both modes.

Each domain has its own active-low reset. Each is synchronized to its own
clock on assertion and on release, through two flops and a third for fanout.
Synchronous assertion is a change from an asynchronously asserted
synchronizer: with asynchronous assertion, a reset of the AXI domain alone
could change the D inputs of AXI flops inside their setup window and make
them metastable, and core flops sample those flops one core period later
without synchronizers. Every other flop is reset synchronously from the
synchronizer's output, because ASAP7's scan flops have no asynchronous reset.
The synchronizers' flops are the only flops outside the scan chains. In test
mode the raw reset bypasses each synchronizer through a multiplexer.

Every clock gate's enable is forced on while its domain is in reset, because
a synchronous reset needs clock edges behind closed gates too. Every ready and
valid at a port is gated with the same synchronized reset, so no transfer
enters logic in reset. The minimum reset lengths in the interface document
count the three synchronizer edges, two edges for the gates to open, the
reset edge itself, and the handshakes that the reset must clear.

Scan and clock gating
---------------------

Every flop but the reset synchronizers' is a mux-scan flop, stitched into
eight chains by placement after the first global placement. Once the clock
trees are built, each chain is reordered between its first and last flop so
that neighbours share a leaf clock net, with the leaf groups and the flops
inside them taken in order of place. Chains stay inside one clock domain, so
no lockup latches are needed, and no chain ends on a synchronizer's first
stage. ASAP7's scan flop has only an inverted output, so a chain inverts at
each stage. Clock gates are ICG cells behind the ``clock_gate`` wrapper, with
their test enable on ``scan_en``. They gate the descriptor banks, the
free-page bitmaps, the tile counters, the pipeline stages on their valid and
the register files.

Floorplan
---------

The outline is fixed at RTL freeze, at 56% utilization and an aspect of
1.6:1. Utilization counts standard cells, taps and macros over the core area,
as the sign-off placement check does. It was derived from run 22, the first
routed layout, on a provisional 190 by 120 um core:

=================================== ==============
Item                                Area (um2)
=================================== ==============
Standard cells (no fill or decap)   8,802.8
Taps                                130.9
Register files and sensor           5,286.9
Total                               14,220.6
Core at 56%                         25,394
=================================== ==============

At 1.6:1 that core is 201.57 by 125.98 um. On the 0.054 um site grid and the
0.27 um row height it becomes 3,733 sites by 466 rows:

=============== ======================== ============
Outline         Size (um)                Area (um2)
=============== ======================== ============
Core            201.582 x 125.820        25,363.0
Die             209.682 x 133.920        28,080.6
=============== ======================== ============

The core starts 4.05 um inside the die on every side, which leaves room for
the pins. Its aspect is 1.602, and the die_area_um2 figure is 28,080.6.

56% is the utilization at which the outline was frozen. Layouts on the
frozen outline report their own utilization without a bound, because it
falls whenever repair needs fewer cells. After the scan chains were
reordered on the clock tree and hold repair was given the kit's delay cells,
the routed block needs about 3,600 fewer hold cells and fills 54.8% of the
core (runs 28 to 32), and 55.4% in the release layout with the link write
buffer (run 40). No cell is added to reach the old figure.

The record banks form a row of four back-to-back pairs along the north edge
over the west and centre, under the spill and refill pins, with the link RAMs
below them facing the queue manager. The result banks stand as two rows of
two pairs in the north-east corner, under the tile-out pins and beside the
texture-return pins. The upper row is flush with the north edge and the lower
row abuts it, with its pins on the same channels. Every pin edge of a register
file faces a channel of at least 6 um, also at the ends of each group.
Lanes run from south to north on the east edge and from west to east on the
north edge. The 256-bit buses cross over the banks on M5 to M7, because the
register files block only M1 to M4. The sensor sits on the south edge in the
middle third, with a 4 um placement halo and a routing blockage on M1 to M5
over it.

Power grid
----------

The grid keeps ASAP7's M1 and M2 rails and M5 and M6 straps and adds M7 straps
and an M8 and M9 mesh, which carries power only. The M8 and M9 straps are
0.48 um wide at 0.08 um spacing, one pair every 1.12 um. Below a width of
0.5 um the kit asks only 0.04 um of spacing, where wider straps need 0.5 to
1.0 um, so each rail covers 43% of both layers against at most 33% with wide
straps. Macro grids join the register files' M4 pins and the sensor's M5 pins.

The columns between the outer register-file halos and the east and west core
edges are about 5.4 um wide, one M5 pitch, and the regular M5 pairs leave only
one pair in each, at the core edge. The hold and port cells at the banks' pins
would then draw their current 2 to 4 um along the M1 and M2 rails. Each of
these columns therefore gets a second M5 pair, midway between the halo and
the edge pair (x = 6.8 and 202.1 um), so that no cell in them is more than
about 2 um from an M5 strap.

For IR analysis each rail is fed only at the engine's bumps over the block,
one per rail every 50 um, each modelled as feed points on the M9 straps under
its 16 um pad. The block's place under the array is not known, so the limits
must hold at every offset of the array. Offsets are given in um from the
array centred on the core with a VSS bump at the centre and the VDD bumps
half a pitch away in both directions. A pad that crosses the core edge feeds
the straps of its rail under its part inside the core, and one that covers
no such strap is left out. Between 8 and 15 bumps of a rail fall over the
block.

The drop is largest where a rail has eight bumps in reach and a corner of
the north band lies farthest from them. That happens when an edge column of
bumps stops just short of the last strap of its rail and the next row above
the top one stops just short of the north edge. With the east column gone
(VDD at (33.8, 46), VSS at (8.2, 21)) the port cells between the result banks
and the east edge lie about 50 um from the nearest bump, and with the west
column gone (VDD at (17.2, 46), VSS at (41.7, 21)) the west end of the record
row does. Before the second M5 pairs of the edge columns the east case was
the worse one. With them the drop is 1.63% on VDD and 1.60% on VSS in the east
case, and 1.64% and 1.63% in the west case (estimates), so the sign-off
analysis now feeds each rail at the west offsets, because each rail is
analysed alone. There the worst pins are at a clock buffer under the first
record bank pair, at (19.6, 85.9) um.
The sensor's pins see their largest drop when the bottom row of bumps stops
just short of the south edge, at (14.5, 4) for VDD and (9, 29) for VSS, and
the sensor check is run there as well.

The register files are estimated at 3 mW (128x64) and 1 mW (32x46), about
52 mW in the north band, so the grid is densest there. The analysis takes
each register file at the larger of its Liberty power at the sustained
workload and that estimate. The Liberty views give 2.95 to 4.00 mW for each
128x64, 2.45 mW for each 32x46 and 0.5 mW for the sensor, so every 128x64 has
0.051 mW added, the least that lifts the lowest result bank to 3 mW. The
limit is 2% per rail, and 1% at the sensor's supply pins, which the project's
own script checks.

Timing budgets
--------------

=============== =========== ========================================================
Interface       Budget      Reason
=============== =========== ========================================================
in_*            400 ps      resolve abuts the block
smp_*, tex_*    450 ps      texture unit beside the block
tile_*          500 ps
spill_*,        550 ps      L1 is two blocks away
refill_*
axi_*           1.0 ns      on the 2.0 ns AXI clock
=============== =========== ========================================================

A budget is the external delay on inputs and outputs, counted from the mean
clock arrival at the port registers. Every port of a budgeted interface has a
register next to its pin, so at 1.0 GHz an input has 600 ps or more for its
wire and setup, and an output has the same from clock to pin. Timing is
signed off at SS, 0.63 V and 100 C with 5% on-chip variation, and hold also
at FF. The register files have a typical view only, so they are derated by a
further 10%, and every register-file input needs about 50 ps of hold.

Speed grade at 1.1 GHz (planned)
--------------------------------

Release 2.0 is this block at 1.1 GHz, for the same slot in the chip. It is
planned and not yet built. It keeps release 1.1's function, register map and
``ID`` value, its ports, pin order and outline, and its cycle behaviour at
every port: eight cycles of uncontended latency, four records in and four
samples out a cycle, the same order of records, the same slot-credit timing
and the same handshakes. The throttle hysteresis, an ECO in 1.1, becomes part
of the RTL. Releases 1.0 and 1.1 stay buildable from their release commits.
Its bench is release 1.1's, with the sensor clock and the reset minimums
taken from the run's clocks, and it is locked before the RTL work starts.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

============ ========= ============================================================
Clock        Period    Relation
============ ========= ============================================================
clk_core     0.909 ns  main clock
clk_axi      1.818 ns  synchronous 1:2, rising edges aligned with clk_core (550 MHz)
clk_sensor   10.0 ns   asynchronous to both, unchanged
============ ========= ============================================================

The AXI clock stays the core clock divided by two. An AXI clock kept at
500 MHz against a 1.1 GHz core would have no fixed phase, and every path
between the configuration registers and the core would become an
unsynchronized crossing. The chip must therefore supply 550 MHz on
``clk_axi``, and the integration notes say so. The requirements give the
AXI clock as 500 MHz and as synchronous 1:2, and at a 1.1 GHz core only one
of the two can hold. The plan keeps the ratio, which is a change to the
customer's text and needs the customer's agreement before the RTL work. If
500 MHz must stay, the configuration registers and counters cross between
the domains through synchronized copies and held snapshots, and the
interface's rules for a ``TEMP_LIMIT`` write at a code's edge and for reads
of counters are stated again. Scan shift stays at 5.0 ns on
every clock, and the uncertainties stay at 30, 60 and 300 ps for setup and
8 ps for hold. The crossings to and from the sensor domain are bounded by
one core period, 0.909 ns, and paths between the core and AXI domains are
timed at one core period as before.

The delays outside the block are set by its neighbours and by wire, so every
port budget keeps its value in ns. What is left inside the block at the slow
corner, after the external delay and the setup uncertainty:

=============================== ======== =========== ===========
Interface                       Outside  Inside at   Inside at
                                         1.0 GHz     1.1 GHz
=============================== ======== =========== ===========
in_* (ingest, slot credit)      400 ps   570 ps      479 ps
smp_*, tex_*                    450 ps   520 ps      429 ps
tile_*                          500 ps   470 ps      379 ps
spill_*, refill_*               550 ps   420 ps      329 ps
axi_* (on clk_axi)              1,000 ps 940 ps      758 ps
=============================== ======== =========== ===========

Register paths inside one clock lose 91 ps (core) and 182 ps (AXI).

Where 1.0 stands
~~~~~~~~~~~~~~~~

Two measurements give the work list. Run 52 timed the routed layouts of
1.0 and 1.1 with the constraints at 0.909 ns, with the sign-off's own
parasitics, at both corners, in both modes and on every clock. Only
``clk_core`` setup at the slow corner fails: 1,179 ends on 1.0 (WNS
-74.4 ps) and 1,158 on 1.1, which are exactly the ends that had less than
91 ps at 1.0 GHz. No ``clk_axi`` end fails (+29.1 ps), nothing fails at the
fast corner or in shift mode, and hold does not move. Run 53 took 1.1's
function through synthesis, placement, the clock tree and global route at
0.909 ns with only the clock periods changed. After the tree's timing repair
five ends failed, and all five are clock-gate enables that a port drives in
the cycle it arrives. On global-route wires those misses stopped the repair
early, and 243 ends failed (WNS -100.6 ps), most of them link register-file
writes that had +10.9 ps after the tree. The SLVT share was 14.7%.

So the logic inside the units closes with the flow's own repair at 0.909 ns,
on the trial's estimates from placement and global-route wires, and what
needs the RTL is the ports. No port may drive a clock gate's enable
or a wide register enable in the cycle it arrives: a gate takes its clock
about 135 ps after the edge, 180 ps ahead of the port registers from which
the budgets count, which leaves a port about 100 ps to reach the enable.

Work list
~~~~~~~~~

============================ ================= ============================================
Path                         Slack at 0.909 ns Change
============================ ================= ============================================
``refill_valid``,            -89 ps (run 53)   The refill port register's gate opens on
``refill_lane_valid`` to the                   ``refill_ready`` as registered, and the beat
refill gate                                    flag takes the port's valid
``spill_ready`` to the spill -101 ps (run 53)  Two-entry output stage
skid and output gates
``smp_ready`` to the sample  -4 ps (run 53)    Two-entry output stage
skid and output gates
``tile_ready`` to the 256-   -54 ps (run 52)   Two-entry output stage, with the credit
bit tile output stage                          taken straight from ``tile_ready``
``in_valid``,                +25 ps (run 53)   As refill, because the rule on ports holds
``in_lane_valid`` to the                       though the trial meets
ingest gates
Spill episode that needs no  bench, run 58     Ends at the choice
page at its choice
``spill_left`` to the link   -33 ps (run 53)   Repair first, then a registered per-lane
register files' writes                         nonzero flag if needed
Event counters, 32 bits      +8 ps (run 53)    Split at bit 16 with a registered carry
Core reset fan-out to the    +13 ps (run 53)   A copy of the fan-out stage for the north
north port valids                              ports, if extraction takes the margin
============================ ================= ============================================

Refill and ingest ports
  Today the port register of each side loads on its own acceptance
  (``refill_valid`` and ``refill_ready`` and a lane set), so the port signal
  drives the gate's enable. In 2.0 each register loads the pins in every
  cycle in which a beat would enter it, a decision taken from registered
  state and the pipeline's own stall, never from the port's valid. A one-bit
  flag takes the acceptance from the port. Only that flag and the handshake
  logic see the port in its arrival cycle: one AND of three inputs to one
  flop, against 329 ps (refill) and 479 ps (ingest) inside the block.

  On the refill side ``refill_ready`` is low while the port register holds
  a beat, so the register loads whenever ``refill_ready`` is high. The
  ingest side has a skid register behind its port register, because
  ``in_ready`` is registered and a beat can arrive while the pipeline
  stalls. A beat that waits in the port register moves to the skid register
  in the cycle in which a new beat would load, and the port register loads
  the pins only when it is empty, taken by the merge, or moving to the skid
  register. The rule that loads it whenever ``in_ready`` is high would
  overwrite a waiting beat with the pins of a cycle without ``in_valid``,
  and the planted fault ``ingest_port_loads_on_ready`` shows the bench
  catching that (``backpressure``).

  The merge still takes the beat from the port register in the next cycle,
  so a refill beat and an ingest beat accepted in one cycle are appended
  refill first, as now, and every acceptance happens in the same cycle as in
  1.1. No register is put between a pin and the merge, because a refill
  beat delayed by a cycle could be appended after an ingest beat of its
  cycle. The port registers clock in idle cycles while they may load, which
  adds some clock power but no activity on the data.

Spill, sample and tile outputs
  Today each output has a port register and a skid register, and the ready
  signal decides in its arrival cycle which of them loads, so it drives the
  enables of about 260 flops (tile, spill) or 230 (sample) and their clock gates.
  In 2.0 each becomes two equal entries with a write pointer, a read pointer
  and a valid flag each. A beat from inside the block is written into the
  entry that the write pointer names, a decision taken from registered
  state, so the gates' enables no longer see the port. The ready signal
  moves only the read pointer and clears one valid flag. The port is a 2:1
  multiplexer from the two entries. The read pointer is kept in one copy
  for each group of 8 to 16 bits, each loaded with the same next value, so
  that no select net spans the pin row. The multiplexer then costs about
  20 ps of the output budget (329, 379 and 429 ps inside) and the select
  copies a register's clock-to-output. Two entries hold exactly what the port
  and skid registers hold now, so the beats offered in every cycle are the
  same.

  The spill side keeps its rule of two beats in three cycles, which the two
  entries alone would not give: with both full and ``spill_ready`` high,
  they leave in two cycles in a row. The rule comes from the reservation
  that lets at most two spill beats be read and not yet sent, and from the
  read's latency, as now. A beat that frees an entry lets the next read
  start a cycle later, and that beat reaches the port two cycles after its
  read, so a third beat is offered at the earliest three cycles after the
  first. The bench checks the rate in every cycle, and the planted fault
  ``spill_third_beat`` shows it failing.

  The slot credit must still follow the last tile beat by exactly one
  cycle. The credit flop takes ``tile_ready`` with the head entry's valid
  and last-quad flags, two registered signals, so the path is the pin, one
  AND gate and the flop, placed at the tile pins in the north-east. The
  credit's slot register loads the head entry's slot in every cycle,
  without an enable, so ``tile_ready`` drives no enable there either. The
  credit then crosses the die to the west edge as an output, within the
  479 ps of the ingest budget, about 200 um of upper-layer wire.

Spill episode that needs no page
  The bench at 0.909 ns found an episode that starts on a lane below the
  low mark, while the drain frees pages of that lane during the scan (one
  cycle a bucket), so that by the choice the lane has more free pages than
  the high mark. Releases 1.0 and 1.1 still measure the bucket, which holds
  it away from D0 for about six cycles, and then move nothing, so the drain
  can idle although records are due, with no spill beat near. The interface
  allows idle cycles only around spill beats and the throttle, and the bench
  counts the cycles from 16 before a spill beat to 8 after it as around one.
  In 2.0 the choice compares the triggering lane's free pages with the high
  mark and ends the episode there when no page is needed, so the bucket is
  never held. An episode that moves pages holds its bucket for the same six
  cycles before its first beat, which lies within that window, so it is
  not changed. The locked bench's ``backpressure`` run at 0.909 ns checks
  the change.

Link writes from the spill read
  The spill's read of a head page drives the link register files' write
  port through 22 levels from ``spill_left``. It closed after the tree in
  run 53 and was left by the early stop at global route. Once the port paths
  are gone it is repaired first. If a miss remains, a per-lane flag that
  ``spill_left`` is nonzero is kept as a register from its next value, which
  removes the 8-bit compare at the head of the path and changes no value in
  any cycle.

Event counters
  The eight 32-bit counters close with 8 ps, which extraction can take. If
  they miss, each is split at bit 16. The low half counts as now and
  registers its carry, and the high half adds it a cycle later. An AXI read
  returns the high half plus a pending carry, so every read gives the value
  that a single 32-bit counter would hold in that cycle. A counter write
  honours its byte enables. In its cycle the high half takes the written
  bytes, and the bytes not written from the high half plus the pending
  carry, the pending carry is cleared, and the low half's carry of that
  cycle is dropped with its increment, because the interface drops the
  increment of the cycle in which a counter is written. A write of byte 0
  alone to a counter at 0x0003_FFFF plus four events then gives
  0x0004_0000, as the single counter does.

Tail update
  The loop from the A1 match and allocation to the A3 tail append must take
  one bucket's records on back-to-back cycles, so it gets no stage. It
  failed by 35 ps on 1.0's routed layout at 0.909 ns and closed with the
  flow's repair in run 53. Its registers (``a1_hit``, ``a1_closing``, the
  descriptors' ``tail_*``, ``head_offset_q`` and ``empty_q``) are watched at
  every stage, and if they miss, the match is shortened in place, for
  example by comparing each lane's key with the open buckets before A1 and
  keeping only the selection in A1.

None of these changes adds a cycle at a port or in the tail-update loop, so
the latency stays eight cycles (A0 to A3, D0 to D3), four records enter and
four samples leave a cycle, the refill order and the credit cycle are kept,
and the counters read the same values.

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

The rule of the interface document (Clocks and resets) gives 44
``clk_core`` cycles (40.0 ns), 8 ``clk_axi`` cycles (14.5 ns) and 8
``clk_sensor`` cycles (80 ns) at the speed grade's clocks. The core reset is
set by the sensor domain, which must see it for three of its own edges, so
in ns it hardly changes: 8 core periods, 30 ns and 2 ns make 39.27 ns, or
43.2 cycles. At 1.0 GHz the same rule gives exactly 40 ns, which is why the
count there is 40. Kept at 40 cycles, the core reset would last 36.4 ns at
1.1 GHz and fall 2.9 ns short of the rule.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock. For IR analysis the register files are
taken at 3.3 mW (128x64) and 1.1 mW (32x46), the 1.0 GHz estimates scaled to
1.1 GHz, so about 57 mW goes into the north band against 52 mW. The limits
stay 2% per rail and 1% at the sensor's pins, within the same outline and
grid. Release 1.1 drops 1.61% and 1.56% with the bumps at the worst offset
(run 50). Scaled by the 10% more current of the register files and the logic,
that is about 1.8%, an estimate that rests on the typical-only register-file
models. At the sensor's pins 1.1 drops 0.087% at the rails' worst offsets
and 0.126% at the pins' own (run 50), so about 0.14% at 1.1 GHz against
the 1% limit. The grid stays as it is unless the first routed layout of 2.0
shows otherwise, and the analysis takes each register file at the larger of
its Liberty power at the workload and the scaled estimate.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops, clock gates and clock buffers stay LVT. Repair may use SLVT up to
the limit of 32% of cells. Release 1.1 uses 7.3% and the trial 14.7% at
global route, so the limit leaves room. Leakage at the slow corner rises
with every SLVT cell, so a flop or gate is never swapped to SLVT to close a
path that the RTL changes above would remove.

Clock tree
~~~~~~~~~~

At 1.0 GHz the ``clk_core`` tree's insertion delay ran from 130 to 313 ps at
the slow corner (175 to 310 ps in the trial). The early end is the clock
gates and the register files, which the tree aims early on purpose, and
both sides of the worst paths sit there: run 52's worst queue-manager path
(``spill_left`` to a link register file's write address) loses 99 ps to a
capture clock that arrives early at the register file. The tree for 2.0
keeps 1.0's structure: the register files on the register tree, the wire
setting and the buffers. Clocking the link register files later would cost
their read paths (the link read back in the next cycle, through the
buffer's multiplexer, into D1's head move) as much as it gains on the
write, and every register-file input needs about 50 ps of hold more at the
fast corner. So the registered nonzero flag of the work list comes first.
The register files' clocks move only if the setup of their read paths and
the hold of their inputs at both corners show the room for it. Once no port
drives a gate, the gates may stay early, because every path into their
enables then starts at a register. ``clk_axi`` is again balanced to
``clk_core`` at both corners, because the paths between them are timed at
one core period.

The copy of the core reset's fan-out stage for the north ports, if it is
needed, sits behind the test-mode bypass multiplexer like the stage itself,
so that the ports' gating does not depend on an unscanned flop in test
mode.
