Sample queue specification
==========================

The sample queue sits in each of the eight shader engines between visibility
resolve and the texture unit. It takes four pixel records a cycle, sorts them
into buckets by texture, sends batches of one texture to the texture unit at
four samples a cycle, and writes the returned colours into 8x8-pixel tiles
that leave toward the render back end. Sorting by texture lets the texture
unit work on one texture at a time, which is the point of deferred texturing.

The block is one flat level, ``sample_queue``, in ASAP7. This document
describes release 2.1, the 1.1 GHz block (0.909 ns) with spare cells. Releases
1.0 and 1.1 are the same function at 1.0 GHz and are built from their release
commit. The block holds 20 two-port register files and one thermal and droop
sensor from the analog team. What you see at its ports and registers is
specified in the sample queue interface document, which is the reference for
verification. This document gives the design behind it: units, pipelines,
memories, clocking, floorplan, power grid and budgets.

Sizing
------

The core clock is set by throughput. Resolve delivers 4 Gpixel/s to each
engine, so at four records a cycle the core needs 1.0 GHz. Release 2.0 is a
faster grade of the same block for the same slot in the chip, at 1.1 GHz. The
texture unit takes four samples a cycle, and the tile port sends one quad
(four pixels) a cycle, so every stage is sized for four a cycle.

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
                   spill episodes, thermal throttle, the ``smp_*`` and
                   ``spill_*`` output stages
reassembly         result writes, per-tile counts, full-tile queue, tile reads,
                   the ``tile_*`` output stage, slot credits, result banks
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

A0 holds one port register for refill and two for ingest, a port register
and a skid register behind it, because ``in_ready`` is registered and a beat
can arrive while the pipeline stalls. The merge takes refill first, then the
skid register, then the port register, so a refill beat and an ingest beat
accepted in one cycle are appended refill first. No pin reaches a clock-gate
enable in the cycle it arrives. Each register loads the pins in every cycle in
which a beat could enter it, a decision taken from registered state (the
registered ready and the registers' own valid flags), and a one-bit flag takes
the acceptance (valid, ready and a lane set). Only that flag and the
handshake logic see the pins in their arrival cycle.

The refill register is empty while ``refill_ready`` is high, so it loads in
every such cycle. The ingest port register loads while ``in_ready`` is high
and it is empty, taken by the merge or moving its beat to the skid register. A
beat that waits in the port register moves to the skid register in every cycle
with ``in_ready`` high in which the merge takes nothing from ingest, so that
the pins of a cycle without ``in_valid`` never overwrite it. The registers
clock in idle cycles while they may load, which adds some clock power but no
activity on the data.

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
reads the per-lane heads and starts the record-bank reads. D2 writes the bank
data into an entry of the sample output stage (see Output stages), which
drives ``smp_*`` in D3. A record becomes visible to D0 in the cycle after its
bank write. D0 picks ahead, so the next batch follows with no idle cycle, and
because it claims at pick time it never picks records that D1 is still
reading.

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

A spill episode is bounded and fixed at its start, so it can always finish. It
starts when a lane's free pages fall below the low-water mark, takes the
bucket with the most whole pages in that lane (skipping any bucket with a
batch open in D0 to D3), and moves whole pages from the head only, never a
tail page that an append can reach. The bucket is chosen after a scan that
takes one cycle a bucket, and the drain can free pages of the lane and pick
any bucket meanwhile. As the scan ends, its selector is pointed at the best
bucket, so the settle cycle reads that bucket's counts again. In the check
cycle that follows, the episode goes on only if the bucket has no batch open
in D0 to D3, still holds a whole page in the triggering lane, and that lane's
free pages are below the high-water mark, and the pages to move are fixed
there. Only then is the bucket held from D0, from the choice cycle until the
episode ends. D0 can still pick it in the check cycle, which leaves a batch
open at the choice, and the scan starts again. So a held bucket always gives
up records, and D0 never picks the bucket in the cycle the spill chooses it
(release 2.3). The episode measures and sizes the bucket, which holds it from
D0 for about six cycles before its first beat.
Spill beats take the record-bank read ports ahead of the drain. The drain
serves other buckets while ``spill_ready`` is low, so a stalled L1 never stops
sample traffic. Refill beats enter through ingest as ordinary records while
every lane's free pages are above the high-water mark, which must exceed the
low-water mark.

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

Output stages
~~~~~~~~~~~~~

The sample, spill and tile outputs are built alike, so that a port's ready
reaches no clock-gate enable and no wide register enable. Each output stage
has equal entries with a valid flag each, a write pointer and a read pointer.
A beat from inside the block is written into the entry that the write pointer
names, a decision taken from registered state. The ready moves only the read
pointer and clears the valid flag of the head entry. The port is a
multiplexer of the entries, selected by the read pointer. The read pointer is
kept in several copies, one for each group of 8 to 16 output bits, all
loaded with the same next value, to avoid a select net that spans the pin
row.

=========== ======= ============================================================
Output      Entries Read-pointer copies
=========== ======= ============================================================
``smp_*``   3       18: u, v, tag, and LOD with the lane bit, in each lane, and
                    the texture in two halves (``smp_last`` with the low half)
``spill_*`` 2       20: five groups of 13 bits in each lane, the lane bit in
                    the last
``tile_*``  2       17: one for each 16 bits of ``tile_data``, one for
                    ``tile_slot`` and ``tile_quad``
=========== ======= ============================================================

The entries hold exactly the beats that release 1.1's port and skid registers
held, so every port offers the same beats in the same cycles. The sample stage
needs three entries, because the reservation lets up to three sample beats be
read and not yet sent. The reservation counts of the sample and spill sides
are computed both ways ahead of the edge, so that the ready only selects
between them.

Spill sends at most two beats in three cycles. Two full entries alone would
let two beats leave in consecutive cycles, so the rule comes from the read
side. At most two spill beats may be read and not yet sent, and a beat reaches
the port two cycles after its read. A beat that frees an entry lets the next
read start a cycle later, so a third beat is offered three cycles after the
first at the earliest.

A tile entry is written only when it was free at the start of the cycle. An
entry that ``tile_ready`` frees is filled a cycle later, which the read issue
rule allows for. The slot credit must follow the last tile beat by exactly
one cycle. The head entry's valid and last-quad flags are kept in registers
of their own, loaded from the next read pointer, and the credit flop takes
``tile_ready`` with both flags, one gate from the pin. The credit's slot
register loads ``tile_slot`` in every cycle, without an enable, so
``in_credit_slot`` changes while ``in_credit_valid`` is low, which the
interface allows.

Clocks, modes and resets
------------------------

============ ======== ============================================================
Clock        Period   Relation
============ ======== ============================================================
clk_core     0.909 ns main clock, 1.1 GHz
clk_axi      1.818 ns synchronous 1:2, rising edges aligned with clk_core (550 MHz)
clk_sensor   10.0 ns  asynchronous to both
============ ======== ============================================================

The requirements fix the AXI clock as synchronous 1:2 to the core, so at a
1.1 GHz core it runs at 550 MHz. This is a clock requirement of the speed
grade on the chip, and the integration notes state it. An AXI clock kept at
500 MHz would have no fixed phase to the core, and every path between the
configuration registers and the core would become an unsynchronized
crossing.

You can also run release 2.0 at the 1.0 GHz grade's clocks (1.0, 2.0 and
10.0 ns). With aligned edges every setup relation gains there and no hold
relation moves, so a layout that meets 1.1 GHz meets 1.0 GHz as well.

Paths between ``clk_core`` and ``clk_axi`` are timed as synchronous at one
core period. The configuration registers live in the AXI domain and the
counters in the core domain, and each side reads the other directly. The
clock tree builder balances each clock alone, so the clock script balances
the ``clk_axi`` tree to the ``clk_core`` tree at the slow and the fast
corner. The sensor domain meets the others only through two-flop
synchronizers and four-phase handshakes with held data. The crossings are
bounded by one core period (a maximum delay of 0.909 ns), and their hold is
not timed, because the data is held until it is acknowledged.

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
buffer (run 40). No cell is added to reach the old figure. Release 2.0 keeps
the outline and release 1.1's pins, their places and their order.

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

At 1.0 GHz the register files are estimated at 3 mW (128x64) and 1 mW
(32x46), about 52 mW in the north band, so the grid is densest there. The
analysis takes each register file at the larger of its Liberty power at the
sustained workload and that estimate. In release 1.0 the Liberty views give
2.95 to 4.00 mW for each 128x64, 2.45 mW for each 32x46 and 0.5 mW for the
sensor, so every 128x64 has 0.051 mW added, the least that lifts the lowest
result bank to 3 mW. The limit is 2% per rail, and 1% at the sensor's supply
pins, which the project's own script checks. The estimates at 1.1 GHz are
given under Release 2.0.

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
axi_*           1.0 ns      on the 1.818 ns AXI clock
=============== =========== ========================================================

A budget is the external delay on inputs and outputs, counted from the mean
clock arrival at the port registers. Every input goes to a register next to
its pin, and every output comes from a register or from the multiplexer of
an output stage. Timing is signed off at SS, 0.63 V and 100 C with 5% on-chip
variation, and hold also at FF. The register files have a typical view only,
so they are derated by a further 10%, and every register-file input needs
about 50 ps of hold.

The delays outside the block are set by its neighbours and by wire, so every
budget keeps its value in ns at both grades, and the share left inside the
block shrinks with the period. What is left at the slow corner, after the
external delay and the setup uncertainty:

=============================== ======== =========== ===========
Interface                       Outside  Inside at   Inside at
                                         1.1 GHz     1.0 GHz
=============================== ======== =========== ===========
in_* (ingest, slot credit)      400 ps   479 ps      570 ps
smp_*, tex_*                    450 ps   429 ps      520 ps
tile_*                          500 ps   379 ps      470 ps
spill_*, refill_*               550 ps   329 ps      420 ps
axi_* (on clk_axi)              1,000 ps 758 ps      940 ps
=============================== ======== =========== ===========

Register paths inside one clock have 91 ps (core) and 182 ps (AXI) less at
1.1 GHz than at 1.0 GHz.

Release 2.0
-----------

Release 2.0 is the block at 1.1 GHz. It keeps release 1.1's function,
register map and ``ID`` value, its ports, pin order and outline, and its cycle
behaviour at every port: eight cycles of uncontended latency, four records in
and four samples out a cycle, the same order of records, the same slot-credit
timing and the same handshakes. The one exception is the spill episode that
needs no page at its choice, which no longer holds its bucket and so removes
idle cycles at ``smp_*`` that the interface does not allow. The throttle
hysteresis, an ECO on 1.0's layout in release 1.1, is part of the RTL.

What changed
~~~~~~~~~~~~

At 1.1 GHz no port may drive a clock gate's enable or a wide register enable
in the cycle it arrives. A gate takes its clock about 135 ps after the edge,
180 ps ahead of the port registers from which the budgets count, which leaves
a port about 100 ps to reach the enable. In release 1.1 the ports below drove
such enables. Each change answers one of them, adds no cycle at a port or in
the tail-update loop, and is described with its unit above. Slacks are at the
slow corner, from the runs named. Those of run 67 come from the flow's own
extraction after routing.

.. list-table::
   :header-rows: 1
   :widths: 26 38 18 18

   * - Change
     - Path
     - Before
     - Run 67
   * - Refill port register loads whenever the registered ``refill_ready`` is
       high
     - ``refill_valid`` and ``refill_lane_valid`` to the refill gate's enable,
       now to ``refill_ready_q`` only
     - -89 to -102 ps (run 53)
     - +40.8 ps
   * - Ingest port and skid registers load from registered state
     - ``in_valid`` to the ingest gates, now to ``in_ready_q`` only
     - +25 ps (run 53)
     - +128.6 ps
   * - Spill output stage of two entries
     - ``spill_ready`` to the spill gates, now to the read-pointer copies
     - -101 to -115 ps (run 53)
     - +33.8 ps
   * - Sample output stage of three entries
     - ``smp_ready`` to the sample gates, now to the read-pointer copies
     - -3 to -4 ps (run 53)
     - +106.3 ps
   * - Tile output stage of two entries, credit from the head flags
     - ``tile_ready`` to the 256-bit tile stage, now to ``head_valid``
     - -54 ps (run 52)
     - +44.2 ps
   * -
     - ``tile_ready`` to the credit flop
     -
     - +77.9 ps
   * -
     - ``in_credit_valid`` at the west edge
     -
     - +138.5 ps

The ingest change was made although run 53 met, because the rule on ports
holds for every port.

The spill episode answers the locked testbench, not a path. At 0.909 ns its
``backpressure`` run failed on release 1.1 (run 58), with no sample beat in
cycle 4021 while a record of texture 115 was due. An episode had started on a
lane below the low mark, the drain had freed pages of that lane during the
scan, and by the choice the lane had more free pages than the high mark.
Release 1.1 still measured the bucket, which held it from D0 for about six
cycles, and then moved nothing. Release 2.0 ends such an episode at the
choice (see Scheduling, spill and throttle). An episode that moves pages is
not changed. The run passes on release 2.0 (run 67).

What was not needed
~~~~~~~~~~~~~~~~~~~

The layout closed without the other items planned for release 2.0, so
none of them was made. None of them would change a value at any port, so each
can still be made if the sign-off's extraction takes the margin.

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Item
     - Path
     - Run 67
   * - Registered per-lane flag that ``spill_left`` is nonzero
     - ``spill_left`` to the link register files' write mask, the block's
       worst path
     - +15.5 ps
   * - Event counters split at bit 16 with a registered carry
     - worst counter bit
     - +22.2 ps
   * - Shorter A1 match in the tail update
     - ``tail_release_page``, ``head_offset_q``, ``a1_hit_bucket``
     - +68.9, +68.4 and +86.9 ps
   * - Copy of the core reset's fan-out stage for the north ports
     - ``spill_valid``
     - +28.5 ps
   * - Later clocks for the register files
     - see Clock tree
     -

Layout figures
~~~~~~~~~~~~~~

Run 67 is the first routed layout of release 2.0, with the flow's own
extraction. Run 70 is the sign-off of the same layout from a clean checkout.

============================================================ ================= =================
Figure                                                       Run 67 (flow)     Run 70 (sign-off)
============================================================ ================= =================
Setup, ``clk_core`` at SS                                    +15.5 ps          +22.9 ps
Setup, ``clk_axi`` at SS                                     +160.8 ps         met
Hold at FF                                                   +14.8 ps          +14.6 ps
Logic cells after routing                                    60,372            60,372
Hold cells among them                                        3,730
SLVT share of cells                                          14.06%            14.06%
WNS at global placement, 74 ends (ideal clocks, no repair)   -179.6 ps
WNS after the clock tree and its repair                      +2.0 ps
WNS after global route                                       +3.2 ps
============================================================ ================= =================

Reset minimum lengths
~~~~~~~~~~~~~~~~~~~~~

The rule of the interface document (Clocks and resets) gives each reset's
minimum at the clocks in use. The core reset is set by the sensor domain,
which must see it for three of its own edges, so in ns it hardly changes and
its count in core cycles rises at 1.1 GHz. The AXI and sensor resets keep
their counts. The testbench takes the counts from the run's clocks.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock. For IR analysis each register file is
taken at the larger of its Liberty power at the workload and the 1.0 GHz
estimate scaled to 1.1 GHz, 3.3 mW for a 128x64 and 1.1 mW for a 32x46. Run
66, release 1.1's RTL routed at 0.909 ns, gives these figures:

========================================== ==============
Figure                                     Run 66
========================================== ==============
Lowest 128x64 at the workload              3.222 mW
32x46 at the workload                      2.686 mW
Total power                                92.5 mW
Static IR drop, VDD                        1.71%
Static IR drop, VSS                        1.78%
========================================== ==============

On release 2.0's layout the sign-off gives 95.1 mW at the workload, 71.9 mW
of it in the register files (3.22 to 4.35 mW a 128x64, 2.69 mW a 32x46), and
a drop of 1.954% on VDD and 1.871% on VSS at each rail's worst bump offset
(run 70). That leaves 0.05% of the 2% limit on VDD. At the sensor's pins the
drop is 0.085% at the rails' worst offsets and 0.121% at the pins' own. These
figures rest on the register files' typical-only views and are estimates.
The grid is that of release 1.0.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Repair may use SLVT up to the limit of 32% of cells, and run 67 uses 14.06%.
The clock-tree buffers are LVT, from the tree's own buffer list, and so are
the 20 clock gates of the register files. Synthesis maps the flops and the
other clock gates mostly to RVT cells, as in releases 1.0 and 1.1: in run 67,
9,686 of the 10,525 scan flops and 485 of the 505 clock gates are RVT.
Repair then resizes flops like any other cell, so 320 scan flops are SLVT
and 519 LVT (release 1.0 had 99 SLVT flops). The plan to keep flops and
gates off SLVT, because leakage at the slow corner rises with every SLVT
cell, is not yet carried into the flow's lists of barred cells, and is
listed as open. With the SLVT flops barred, run 71 met timing in the flow
with +2.7 ps at SS, against +15.5 ps in run 67.

Clock tree
~~~~~~~~~~

The ``clk_core`` tree keeps release 1.0's structure: the register files on
the register tree, the wire setting and the buffers. The register files are
aimed about 40 ps ahead of the registers at the slow corner. In run 67 they
arrive about 100 ps ahead instead, because the registers' arrival rises after
the taps are placed. The early capture clock is why the write paths into the
link register files are the block's worst paths. ``make clock-report``
measured the insertion delay on runs 66 and 67:

==================== ====================== ========
Sinks                Insertion delay at SS  Runs
==================== ====================== ========
Registers            277.8 to 307.1 ps      66, 67
Register files       159.2 to 224.4 ps      66
==================== ====================== ========

The register files' clocks were not moved. A later clock would cost their
read paths (the link read back in the next cycle, through the write buffer's
multiplexer, into D1's head move) about as much as it gains on the writes,
and every register-file input would need more hold at the fast corner. The
clock gates may stay early, because no port drives a gate's enable and
every path into the enables starts at a register. ``clk_axi`` is balanced to
``clk_core`` at both corners, because the paths between them are timed at
one core period.

Release 2.1
-----------

Release 2.1 is release 2.0 made ready for changes after tape-out. Its layout
holds spare cells, so that a later functional fix can be made in the metal
layers alone. The RTL, the testbench, the limits, the ports and pins with
their order, the outline and the macro placement are those of release 2.0,
so nothing changes at the ports. The layout also closes three items that 2.0
left open: the flops stay off SLVT, the register files get their planned
clock lead, and the grid is strengthened where the IR drop peaks.

Spare cells
~~~~~~~~~~~

Spare cells stand in clusters on a regular grid over the standard-cell area.
A cluster holds the gates that a small fix needs, all RVT and of drive x1:

====================== ====== =====================================================
Cell                   Count  Use in a fix
====================== ====== =====================================================
``INVx1``              2      inversion, the select of a multiplexer
``NAND2x1``            1      AND and OR terms
``NOR2x1``             1      AND and OR terms, zero detects
``AOI22x1``            1      a 2:1 multiplexer with an inverter on its select
``XOR2x1``             1      comparisons, parity, a toggle
``SDFHx1``             1      one bit of state, a scan flop
``TIELOx1``            1      holds the inputs of the cluster low
====================== ====== =====================================================

The cells of a cluster take 3.67 um of row, laid out in two rows of 1.67
and 2.00 um, which is 0.991 um2. The spares are to take about 1.5% of the
standard-cell area. Release 2.0 routed 8,817 um2 of standard cells (run 70),
so 1.5% is 132 um2, or about 134 clusters. Spread over the core of 25,363
um2, that is one cluster for every 189 um2, a pitch of about 13.8 um.

The grid is staggered, each other grid row shifted by half a pitch, which
covers the area with fewer clusters than a square grid. With a pitch of
14.04 um (260 sites) along the rows and 12.96 um (48 rows) across them, a
grid cell is 182 um2, the core holds 150 of them, and the point farthest
from any cluster centre lies 8.4 um away. A spare of a given kind sits up to
1.0 um from its cluster's centre, and clusters next to a macro move into the
channel beside it, so every logic cell must lie within 10 um of a spare of
each kind. That is the limit that ``make check-spares`` applies.

Each grid cell gets one cluster at the free place nearest its centre, searched
within the cell in steps of four sites and two rows. Free means inside a row,
clear of the taps and end caps, and outside every register-file halo and the
sensor's keep-out. A centre that falls on a macro moves into the nearest
channel within its own cell, so the channels between the register files get
clusters too. A cell with no room keeps no cluster. On the frozen outline the
grid gives 136 clusters, and 14 grid cells have no room.

The first fix that is expected lies in ``TEMP_LIMIT``. A driver written for
release 1.0 writes bits 25:16 as 0, which sets the release temperature to 0,
so the throttle never ends. The fix takes a release code of 0 as the limit
itself, which is release 1.0's behaviour. It needs ten 2:1 multiplexers (ten
``AOI22x1`` with ten output inverters and one inverter for the select) and a
ten-input zero detect (five ``NOR2x1`` on pairs of bits, then two ``NAND2x1``,
one ``NOR2x1``, one ``NAND2x1`` and one inverter). That is 10 ``AOI22x1``, 12
inverters, 6 ``NOR2x1`` and 3 ``NAND2x1``. The zero detect's output is
registered in a spare flop, which then drives the multiplexers' select. Built
from gates alone, the path from the release code through the zero detect and
the multiplexers to the comparator misses 0.909 ns by about 200 ps at the slow
corner, and registered it meets with about 90 ps (a trial mapping of the fix
in the design review, S1). The release code changes only by an AXI write, so
the throttle takes a new one a core cycle later. A second set of four clusters
stands beside the register and the throttle comparator for it. Each holds
three ``AOI22x1``, four inverters, one ``NAND2x1``, two ``NOR2x1`` and a tie
cell, which is also 0.919 um2, so the set alone holds 12, 16, 8 and 4 of
them.

The placer puts ``TEMP_LIMIT`` between the AXI read-data and write-data pins
that it drives and loads, and the comparator beside it. The set is therefore
centred on the mean place of the pins ``axi_wdata[9:0]``, ``axi_wdata[25:16]``,
``axi_rdata[9:0]`` and ``axi_rdata[25:16]``, half a grid pitch above the south
edge of the core, with its four clusters 7.02 um apart along the row and
6.48 um apart across it. ``make check-spares`` counts the spares that lie
within 20 um both of a bit of the register and of a cell of the comparator,
which it takes as the logic cone that ends at the ``throttled`` register, and
fails if any kind falls short of the fix's need.

The grid and the set together hold 140 clusters and 1,132 cells, 138.5 um2,
which is 1.59% of the standard-cell area of run 78. The check fails outside
1.3 to 1.7%.

Spares and the flow
~~~~~~~~~~~~~~~~~~~

The spares are placed by ``flow/spares.tcl`` in the floorplan stage, once the
taps stand and before global placement, so that the logic flows around them.
They are named ``spare_<cluster>_<cell>``, with grid clusters named by grid
row and column (``spare_r04_c07``) and the second set ``spare_throttle_0`` to
``_3``. Every spare is fixed and marked dont-touch, and so is the net of each
tie cell. Repair, resizing, buffer removal and detailed placement then leave
them as placed. The scan flops are swapped in before the spares exist, and the
chains are stitched from the scan flops alone, so the spare flops stay off the
chains. The scan check leaves them out and fails if one is found on a chain.

The inputs of a cluster are tied low by its tie cell, and its outputs are left
open. The flop is the exception. Its data, scan enable and scan inputs are
tied low, but its clock is on the ``clk_core`` tree. With its clock tied as
well, the timer counts it as an unclocked register (136 of them in the flow's
placement check of run 73), which the sign-off's ``constrained`` check does
not accept, because ``check_setup`` must be clean. A spare flop on the clock
tree is the usual form in a production block. It is timed like any other
register, and a fix that takes it needs no clock connection. It costs 136
clock sinks of 10,295. The flop is a scan flop, so that the block stays full
scan after a fix: the fix stitches it into the nearest ``clk_core`` chain in
metal, and the scan check fails on a spare flop whose output is used but
that is on no chain.

The spares stay in the netlist, the GDS and the LVS netlist, and their
leakage is counted in the sign-off's power figure. Utilization is reported
with and without them on the frozen outline.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The flops and clock gates stay off SLVT, because SLVT leaks the most. The
flow bars the SLVT ``DFFH`` and ``SDFH`` cells in synthesis and in every
repair step, and the clock gates were already barred from repair, so repair
may move a flop to LVT but no further. ``make check-vt`` fails on any SLVT
flop or clock gate and still reports the share of SLVT cells, 13.6% in run
75 against 14.06% in release 2.0.

Register-file clock lead
~~~~~~~~~~~~~~~~~~~~~~~~

The register files are clocked about 40 ps ahead of the registers at the
slow corner. The tree step first taps each register file's gate from the net
that brings it nearest the aim, then measures the registers again, because
the taps load the upper nets and move the registers' own arrival, and holds
each early register file back with buffers beside its gate. The new tap and
gate nets are clock nets, so the estimate prices them as clock wires. The
step aims 30 ps on the placement estimate, because the extraction reads the
long tap wires from the root to the link register files faster still. Run 75
gives 46.3 ps on extracted wires at SS (31.3 to 96.6 ps) and 26.7 ps at FF,
against about 104 ps in release 2.0, so the link register files' writes have
+30.8 ps in the flow where they had +17.3 ps, and the reads through a
register file's outputs keep +142 ps. ``make clock-report`` gives the lead at
both corners.

Power grid
~~~~~~~~~~

Release 2.0's drop peaked on VDD in the channel between record banks 1_1
and 2_0, whose core M5 pair falls inside a halo, so the cells beside the
west halo drew their current about 5 um along the M1 and M2 rails, and on
VSS in the west edge column, where the cells at record bank 0_0's pins draw
most of the column's current. Release 2.1 adds an M5 pair midway between a
halo and its nearest core pair wherever that stretch exceeds 4 um (x = 55.6
and 104.7 um), and a third pair in the west column (x = 7.95 um). M5 there
was 13 to 49% used, and the result-bank channel and the east column, whose
M5 beside the halo is 53 to 89% used, get none. M6 to M9 are unchanged, so
the bump feed points of release 2.0 still apply. On release 2.0's layout the
change takes the drop from 1.954% to 1.722% on VDD and from 1.871% to 1.660%
on VSS (run 80, estimates).

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change is a stage on the routed database of its release, which
``make final`` rebuilds from the release commit. It takes a netlist change
that is mapped onto named spares, reconnects their pins, removes the wires of
the nets it touched, routes those nets globally and in detail, fills, and
writes the GDS and the views. No cell is added, removed or moved, so the base
layers stay as they are. Its sign-off configuration holds the change to the
release's database with a ``[frozen]`` table that keeps the base layers, the
pins and the outline, and uses the same limits. The integration notes describe
how a fix is made and signed off.

Release 2.2
-----------

Release 2.2 corrects the faults of 2.1's function that the bench showed at
other seeds, and adds the ``TEMP_LIMIT`` fix that the spares were sized for,
as a metal-only change on 2.1's routed database. The RTL, the bench and the
flow of 2.1 stay as they are, so that make rebuilds 2.1's layout. Each change
of the RTL or the bench is a patch in ``eco/``, which ``make eco-fixed``
applies to a copy, and the change of the layout is a table of spare
connections.

Fixes
~~~~~

=========================== ==================================================
Fix                         Change of the RTL
=========================== ==================================================
Spill-choice race           One state, ``SPILL_SETTLE`` on the free code 6,
                            between the end of the scan and the choice. The
                            best bucket is blocked there, so a pick of the
                            last bucket scanned is busy at the choice.
Hold of the scan            The best bucket is blocked from the settle cycle
                            to the choice, not through the scan.
``TEMP_LIMIT`` release of 0 "Release is 0" is registered in a flop without
                            reset. The comparator takes ``limit`` while it is
                            set, and the throttle holds in a cycle in which
                            the flop differs from the zero detect.
``ID``                      Reads 0x5351_0002.
=========================== ==================================================

Each fix was chosen in its same-cycle form where timing allowed, after it
was mapped and timed on 2.1's layout (run 89). The settle cycle adds one
cycle to a spill's choice, and the choice's block acts one cycle later, so a
choice that ends its episode still holds the bucket from the drain for one
cycle after it. Release 2.3 removes that cycle.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

Each fix is written as a gate netlist of the spare kinds in ``eco/gates``,
whose inputs and outputs name the pins and nets of 2.1's final netlist that
they join. ``make metal-map`` assigns to each gate the nearest free spare of
its kind and improves the assignment while the wire estimate falls, stitches
the spare flop into the nearest ``clk_core`` chain, and writes
``eco/change_2_2.txt``. The change takes 42 spares: 13 ``AOI22x1``, 11
``NOR2x1``, 8 ``NAND2x1``, 8 inverters, one ``XOR2x1`` and the flop.

The ``TEMP_LIMIT`` multiplexers OR the release code into the limit instead of
selecting it, which needs one polarity of the select. They differ from a true
selection only where the flop is set and the release code is not 0, a cycle
in which the throttle holds, so the next state is the RTL's. The select is
driven by two inverters, one for each group of five multiplexers, because
one x1 inverter for all ten missed setup by about 80 ps.

For equivalence, ``make metal-reference`` applies the same gates to 2.1's
synthesized netlist. The reference keeps 2.1's structure wherever the RTL did
not change, so the change's final netlist is proved equal to it, and the
reference is proved equal to the fixed RTL (``make metal-equivalence``), as
the sign-off's ``rtl`` check proves the final netlist.

Release 2.3
-----------

Release 2.3 holds a spill's bucket from D0 only for an episode that moves
records. Release 2.2 held the best bucket from the cycle before the choice
whether or not the episode went on, and measured a bucket that D0 had
drained during the scan, so ``smp_*`` could idle with records due where that
bucket was the only one with records. The RTL change is one more patch in
``eco/`` with the state ``SPILL_CHECK`` on the last free code 7 (see
Scheduling, spill and throttle). ``ID`` still reads 0x5351_0002, because no
register behaves otherwise.

Release 2.3 is a new layout of the fixed copy, made by the flow of 2.1 in a
build folder of its own (``make final-2.3``), with 2.1's floorplan, macro
places, pins, pin order, outline, grid and spare cells, which stay unused.
The fix needs the bucket-busy and lane-recovered terms in the cycle before the
choice, and these arrive 800 to 860 ps into the 909 ps cycle at the slow
corner. Mapped onto 2.2's spare cells, a form of the fix missed setup by
337 ps, because the x1 spares and their wires add 60 to 100 ps a gate after
those terms (run 94), so the change takes new base layers. The constraints are
2.1's, with the raw resets named as asynchronous in the sign-off's crossing
check.
