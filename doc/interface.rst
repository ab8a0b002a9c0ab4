Sample queue interface
======================

The sample queue takes pixel records from visibility resolve, sorts them into
buckets by texture, sends batches of one texture to the texture unit and
writes the returned colours into 8x8-pixel tiles. This document gives what you
see at its ports and registers, fully enough to build a testbench or a model
from it. The plan, floorplan and clocking are in the sample queue
specification.

Conventions
-----------

Every data interface is valid/ready. A beat transfers at a rising edge of
``clk_core`` where both valid and ready are high. Once a sender raises valid
it holds valid and its payload until the beat transfers. This holds for the
block's own outputs too (``smp_*``, ``tile_*``, ``spill_*`` and the AXI
``B`` and ``R`` channels). A ready may depend on
nothing but the block's own state, never on the valid of the same interface.

Lane ``L`` (0 to 3) is quad position ``L``. It occupies bits ``64L+63:64L`` of
a 256-bit bus, bits ``16L+15:16L`` of ``smp_u`` and ``smp_v``, bits
``8L+7:8L`` of ``smp_lod``, bits ``12L+11:12L`` of ``smp_tag`` and
``tex_tag``, and bit ``L`` of a lane mask. A lane whose mask bit is 0 carries
nothing, and its payload bits are ignored. Payload outputs are undefined while
their valid is low.

Record format
-------------

A record is one pixel of one quad, 64 bits.

======== ======= ==================================================
Bits     Field   Meaning
======== ======= ==================================================
63:48    texture texture index
47:40    lod     level of detail, unsigned 4.4
39:36    slot    tile slot (0 to 15)
35:32    quad    quad within the tile (0 to 15), row-major 4x4
31:16    v       FP16
15:0     u       FP16
======== ======= ==================================================

Pixel ``L`` of quad ``q`` of a tile is the pixel at quad position ``L``.
A tile holds 16 quads, so 64 pixels.

Clocks and resets
-----------------

============= ======== ===========================================================
Port          Period   Notes
============= ======== ===========================================================
clk_core      0.909 ns every data interface, 1.1 GHz
clk_axi       1.818 ns AXI4-Lite, synchronous 1:2, rising edges aligned with
                       clk_core (550 MHz)
clk_sensor    10.0 ns  sensor reference, asynchronous to both
rst_core_n    \        core reset, active low, shared with resolve, the texture
                       unit and L1's spill store
rst_axi_n     \        AXI reset, active low, local
rst_sensor_n  \        sensor reset, active low, local
============= ======== ===========================================================

These are the clocks of release 2.0. The block also runs at the 1.0 GHz
grade's clocks (``clk_core`` 1.0 ns, ``clk_axi`` 2.0 ns, ``clk_sensor``
10.0 ns). Where a count in core cycles depends on the clocks, as for the
reset minimums and the throttle's delay after a strobe, both are given.

Each reset is synchronized to its own clock, on assertion and on release,
through three flops. The domain's logic is therefore in reset from the third
rising edge of its clock after the reset port falls until the third rising
edge after it rises. Registers take their reset values at the first edge in
reset, the fourth after the port falls. Every ready and valid output of a
domain is low while the domain is in reset, so no port accepts or offers a
transfer while the logic behind it is in reset. Transfers in the two or three
cycles before the domain enters reset may be accepted and are then lost by the
reset.

Each reset must be held low for at least its minimum length, which follows
from one rule. A reset is held for 8 rising edges of its own clock: 3 for the
synchronizer, 2 for the clock gates to open, 1 for the reset itself and 2 of
margin. A reset that another domain must also see is held in addition for 3
edges of that domain's clock and 2 ns for the crossing. Only the core reset is
of this kind, because the sensor domain must see it to drop a code that it
holds. The sensor reset is seen by the core and AXI domains too, but their
clocks are faster, so they see it well within its own 8 edges. The sum is
rounded up to whole cycles of the reset's own clock.

============ =============================== ===========================
Reset        0.909, 1.818 and 10.0 ns clocks 1.0, 2.0 and 10.0 ns clocks
============ =============================== ===========================
rst_core_n   44 clk_core cycles (40.0 ns)    40 clk_core cycles (40 ns)
rst_axi_n    8 clk_axi cycles (14.5 ns)      8 clk_axi cycles (16 ns)
rst_sensor_n 8 clk_sensor cycles (80 ns)     8 clk_sensor cycles (80 ns)
============ =============================== ===========================

At a 0.909 ns core clock the core reset needs 7.27 + 30 + 2 = 39.27 ns, which
is 43.2 cycles, so 44. At 1.0 ns it needs 8 + 30 + 2 = 40 ns, exactly 40
cycles.

The clocks run throughout a reset. At power-up all three resets are asserted
together for at least their minimum lengths. The block's state before a reset
is arbitrary. A reset of one domain alone does the following.

Core reset alone
  Every record, bucket, batch, result and full tile is lost, and the block
  owns no slot credits afterwards. Resolve, the texture unit and L1 are reset
  by the same signal, so no stale result, refill or credit arrives afterwards.
  Resolve holds all 16 slot credits after the reset. The AXI registers keep
  their values. AXI accesses to core registers (the counters, ``STATUS`` and
  ``SENSOR_CODES``) while the core is in reset complete with ``SLVERR``, and a
  read returns 0. An access accepted after the third ``clk_core`` edge that
  follows the release of ``rst_core_n`` completes normally, and one that
  straddles the reset may get either answer. The core copy of the sensor codes is cleared, so
  ``SENSOR_CODES.valid`` reads 0 after the reset until the next strobe, and
  the throttle is off until a code above the limit arrives.

AXI reset alone
  The AXI slave abandons any access in progress (the master is reset with it)
  and every AXI register returns to its reset value, which the core uses from
  then on. The control word in ``SENSOR_CONTROL`` is sent to the sensor again
  when the AXI domain leaves reset, so the sensor's enable and trim always
  follow the register. The slave first waits 32 ``clk_axi`` cycles for a
  handshake cut short by the reset to settle, so ``sensor_busy`` is 1 for
  about 100 ns after an AXI reset, and ``SENSOR_CONTROL`` writes in that time
  are held off. Core traffic goes on.

Sensor reset alone
  The sensor's ``EN`` and ``TRIM`` pins are driven low while the sensor domain
  is in reset. The core copy of the codes is marked invalid, so throttling
  stops and ``SENSOR_CODES.valid`` reads 0, until a new strobe arrives after
  the sensor domain leaves reset. The throttle then starts again only on a
  code above the limit. On leaving reset the sensor domain asks for
  the control word again and drives ``EN`` and ``TRIM`` from it;
  ``STATUS.sensor_busy`` is 1 until that transfer completes. While the sensor
  domain is in reset ``sensor_busy`` reads 0 and a ``SENSOR_CONTROL`` write
  is accepted at once. Core traffic and AXI accesses go on.

Ports
-----

Ingest (west, 400 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
in_valid          in    1     a beat of up to four records
in_ready          out   1     the block accepts a beat
in_lane_valid     in    4     lane mask of the beat
in_record         in    256   one record a lane
in_credit_valid   out   1     one slot credit returns to resolve this cycle
in_credit_slot    out   4     the slot whose credit returns
================= ===== ===== ====================================================

A beat with an all-zero lane mask is accepted and dropped. Resolve sends
exactly one record for every pixel of a slot for which it holds a credit, in
any order and any lane mask, and no record for a slot it does not hold.
``in_credit_valid`` has no ready: resolve takes every credit. It is high for
one cycle, in the cycle after the last beat of that slot's tile transfers at
``tile_*``. ``in_credit_slot`` is valid only while ``in_credit_valid`` is
high, and it can change in any cycle in which ``in_credit_valid`` is low.

``in_ready`` can be low for these reasons: the domain is in reset, a refill
beat takes the ingest pipeline in this cycle (refill wins), the pipeline is
stalled because every bucket is in use and a new texture needs one, a beat
needs more new buckets than the block holds in reserve, or a lane has fewer
than 10 free pages (the pipeline's reserve). The block reserves up to four
free buckets. It adds two in a cycle that starts with two or fewer reserved,
one in a cycle that starts with three and none in a cycle that starts with
four, as free buckets allow, and a bucket added in a cycle serves allocation
from the next cycle. In the steady workload ``in_ready`` stays high. After a
core reset it rises in the first cycle out of reset and ``refill_ready`` two
cycles later.

The free pages of a lane drop at the record-bank write (``t+4`` under
Latency) of a record that takes a page, so records still in the ingest
pipeline are not counted. ``in_ready`` and ``refill_ready`` follow the count
two edges late, and beats accepted before they fall still take their pages.
With every record opening a new page, beats offered back to back at ``in_*``
and ``refill_*`` take a lane from 12 free pages to 2 (to 3 at ``in_*``
alone).

Sample out (east, 450 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
smp_valid         out   1     a beat of up to four samples
smp_ready         in    1     the texture unit accepts the beat
smp_lane_valid    out   4     lane mask
smp_texture       out   16    texture of every sample of the beat
smp_u, smp_v      out   64    FP16 coordinates, 16 bits a lane
smp_lod           out   32    LOD, 8 bits a lane
smp_tag           out   48    12-bit tag a lane
smp_last          out   1     last beat of a batch
================= ===== ===== ====================================================

A sample is a record sent to the texture unit. Lane ``L`` of a sample beat
carries a record that entered on lane ``L``. A batch is a run of beats of one
texture (one bucket), ending with ``smp_last``, holding at most 32 samples and
at most 8 in any lane. Every beat has at least one lane set. A beat read
while the block is throttled (see Thermal throttle) has at most two lanes
set. Up to three beats read before the throttle came on can still be offered
with more, because an offered beat holds until it transfers.

The tag of a sample is ``{sequence[3:0], slot[3:0], quad[3:0]}``. ``sequence``
is the sample beat's number modulo 16: the first beat after a core reset is
0, and each beat that transfers adds one. It is the same in every lane of a
beat.

Within one bucket and one lane, records leave in the order in which they were
appended. A record enters a bucket's list when it is accepted at ``in_*`` or
``refill_*``, with one exception: a refill beat enters the ingest pipeline
ahead of ingest beats still waiting in the port and skid registers, which
keep them for the whole of an ingest stall, so a refilled record overtakes
the records of its texture and lane still waiting at the port. When a refill
beat and an ingest beat are accepted in the same cycle, the refill beat is
appended first. Records of one texture in
one lane therefore leave in arrival order, except that a record that was
spilled and refilled is appended again at its return. Across buckets and lanes the order is set by the drain
scheduler and is not part of this interface. Every record that enters leaves
exactly once, at ``smp_*`` or at ``spill_*``, with its fields unchanged.

Latency
  With no other traffic and ``smp_ready`` high, a record accepted at the
  rising edge ``t`` at ``in_*`` is accepted at ``smp_*`` at edge ``t + 8``.
  The specification requires at most 10. Counted by edge: ``t`` loads the A0
  port register, ``t+1`` A1, ``t+2`` A2, ``t+3`` A3, ``t+4`` the record-bank
  write, ``t+5`` the D0 pick, ``t+6`` the D1 head and bank read, ``t+7`` the
  D2 data into the sample output stage, and at ``t+8`` the beat transfers.

Texture return (east, 450 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
tex_valid         in    1     a beat of results
tex_ready         out   1     high whenever the core is out of reset
tex_lane_valid    in    4     lane mask
tex_tag           in    48    the tags of the samples, 12 bits a lane
tex_data          in    256   four FP16 RGBA results, 64 bits a lane
================= ===== ===== ====================================================

The texture unit returns one result beat for each sample beat, in the order
in which the sample beats left, with the same lane mask and tags. The block
writes each result at the slot and quad of its tag. A result beat in which
the ``sequence`` of any valid lane differs from the number the block expects
(its own count of result beats modulo 16) is still written, and it increments
``TAG_ERRORS`` once.

Tile out (north, 500 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
tile_valid        out   1     a quad of a full tile
tile_ready        in    1     the consumer accepts the beat
tile_slot         out   4     slot of the tile
tile_quad         out   4     quad number, 0 to 15 in order
tile_data         out   256   the four results of the quad, 64 bits a lane
================= ===== ===== ====================================================

A tile is full when all 64 of its pixels have returned. Full tiles leave in
the order in which they became full, 16 beats each with ``tile_quad`` from 0
to 15. Up to four tiles can become full through the same result beat (each
lane can finish a different tile). All of them are queued in that cycle, and tiles
that became full together leave in ascending slot order. Lane ``L`` of
``tile_data`` is the result of pixel ``L`` of the quad. The slot's credit
returns at ``in_credit_*`` in the cycle after the tile's last beat.

Spill (north, 550 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
spill_valid       out   1     a beat of up to four spilled records
spill_ready       in    1     L1 accepts the beat
spill_lane_valid  out   4     lane mask
spill_record      out   256   one record a lane, unchanged
================= ===== ===== ====================================================

Refill (north, 550 ps budget)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
refill_valid      in    1     a beat of records returning from L1
refill_ready      out   1     the block accepts a refill beat
refill_lane_valid in    4     lane mask
refill_record     in    256   one record a lane
================= ===== ===== ====================================================

L1 returns spilled records through refill, in any grouping, each on the lane
it left from. A refill beat enters the ingest pipeline as an ordinary beat.
``refill_ready`` is high only while every lane has at least 10 free pages
and more than ``HIGH_WATER`` (counted as under Ingest), and a refill beat then
takes the pipeline ahead of ingest.
``refill_ready`` can also be low after each accepted beat, so refill takes at
most one beat in two cycles. Spill sends at most two beats in three cycles.

AXI4-Lite (south, 1.0 ns budget on clk_axi)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ===== ============================================
Port                     Dir   Width Meaning
======================== ===== ===== ============================================
axi_awvalid, axi_awready       1     write address handshake
axi_awaddr               in    12    byte address
axi_wvalid, axi_wready         1     write data handshake
axi_wdata                in    32
axi_wstrb                in    4     byte enables
axi_bvalid, axi_bready         1     write response handshake
axi_bresp                out   2     ``OKAY`` (0) or ``SLVERR`` (2)
axi_arvalid, axi_arready       1     read address handshake
axi_araddr               in    12    byte address
axi_rvalid, axi_rready         1     read data handshake
axi_rdata                out   32
axi_rresp                out   2     ``OKAY`` (0) or ``SLVERR`` (2)
======================== ===== ===== ============================================

The slave handles one write and one read at a time. It may wait for both the
write address and the write data before it accepts either. Address bits 1:0
are ignored. A write honours its byte enables.

Test (south)
~~~~~~~~~~~~

================= ===== ===== ====================================================
Port              Dir   Width Meaning
================= ===== ===== ====================================================
scan_en           in    1     scan shift enable, 0 in functional mode
test_mode         in    1     1 in scan test; bypasses the reset synchronizers
scan_in           in    8     chain inputs
scan_out          out   8     chain outputs (no meaning in functional mode)
================= ===== ===== ====================================================

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes. An
access to an address not listed completes with ``SLVERR``, and a read returns
0. A write to a read-only register completes with ``SLVERR`` and changes
nothing.

======= =============== ===== ======= ===========================================
Offset  Name            Kind  Domain  Reset
======= =============== ===== ======= ===========================================
0x000   ID              RO    AXI     0x5351_0002 (0x5351_0001 in 2.0 and 2.1)
0x004   STATUS          RO    core    0
0x008   WATER_MARKS     RW    AXI     low 16, high 32
0x00C   AGE_LIMIT       RW    AXI     256
0x010   TEMP_LIMIT      RW    AXI     0x03FF_03FF (limit and release 0x3FF)
0x014   WEIGHTS_LO      RW    AXI     0 (every weight 1)
0x018   WEIGHTS_HI      RW    AXI     0 (every weight 1)
0x01C   SENSOR_CONTROL  RW    AXI     0
0x020   SENSOR_CODES    RO    core    0
0x040   RECORDS_IN      RW    core    0
0x044   SAMPLES_OUT     RW    core    0
0x048   TILES_OUT       RW    core    0
0x04C   SPILL_RECORDS   RW    core    0
0x050   REFILL_RECORDS  RW    core    0
0x054   STALL_CYCLES    RW    core    0
0x058   THROTTLE_CYCLES RW    core    0
0x05C   TAG_ERRORS      RW    core    0
======= =============== ===== ======= ===========================================

ID
  Reads 0x5351_0002 in releases 2.2 and 2.3, which take a ``TEMP_LIMIT``
  release of 0 as the limit, and 0x5351_0001 in releases 2.0 and 2.1.
  Software can tell from ``ID`` how a release of 0 is handled.

STATUS
  Bit 0 ``throttled``: the drain is limited to two samples a cycle. Bit 1
  ``spilling``: a spill episode is in progress. Bit 2 ``sensor_busy``: a
  control word is on its way to the sensor domain. Bit 3 ``codes_valid``,
  as in ``SENSOR_CODES``. Bits 13:8 ``buckets_in_use``.

WATER_MARKS
  Bits 7:0 ``low``, bits 23:16 ``high``, each in free pages per lane (0 to
  128). A spill episode starts when a lane has fewer free pages than ``low``.
  A write that would leave ``high`` not greater than ``low`` completes with
  ``SLVERR`` and changes nothing. Program ``high`` from 10 to 127. A spill
  brings a lane only to ``high``, so with a ``high`` below 10, the pipeline's
  reserve, ingest waits for the texture unit even while the lane has buckets
  that can spill. Values above 128 are accepted. With a ``high`` above 127 no
  lane can have more free pages, so refills stop, and records that have
  spilled stay in L1, with their tiles and slot credits, until ``high`` is
  lowered. A ``low`` above 128 starts one spill episode after another,
  because every lane stays below it.

AGE_LIMIT
  Bits 15:0, in core cycles. A write that would leave 0 completes with
  ``SLVERR`` and changes nothing, because the age limit is never 0.

TEMP_LIMIT
  Bits 9:0 ``limit`` and bits 25:16 ``release``, both temperature codes. A
  valid code above ``limit`` starts the throttle, and a valid code at or
  below the effective release ends it (see Thermal throttle). The effective
  release is ``release``, except that from release 2.2 a ``release`` of 0 is
  taken as ``limit``. A driver written for release 1.0, which writes bits
  25:16 as 0, then gets the throttle of release 1.0. Reads return the
  written fields, 0 included. Release 1.0 has bits 9:0 alone, which reset to
  0x3FF, and its bits 25:16 read 0 and ignore writes.

WEIGHTS_LO, WEIGHTS_HI
  Sixteen 4-bit fields, entry ``i`` in bits ``4i+3:4i`` of ``WEIGHTS_LO``
  for ``i`` below 8 and in bits ``4(i-8)+3:4(i-8)`` of ``WEIGHTS_HI``
  otherwise. The weight of entry ``i`` is its field plus one (1 to 16). A
  bucket takes the weight of entry ``texture[3:0]`` when it is allocated and
  keeps it while it lives.

SENSOR_CONTROL
  Bit 0 ``enable`` and bits 6:1 ``trim``, driven to the sensor's ``EN`` and
  ``TRIM`` pins through a four-phase handshake into the sensor domain. Bit
  31 reads ``sensor_busy``. A write while busy is held off (the write is not
  accepted) until the previous word has been acknowledged, so no write is
  lost however close together writes come. Every accepted write starts a
  transfer, also one that enables no byte or repeats the word, so it holds
  off the next write in the same way. A read returns the last word written.

SENSOR_CODES
  Bits 9:0 ``temperature``, bits 17:10 ``voltage``, bit 31 ``valid``: the
  codes of the sensor's latest strobe, as held in the core domain.
  ``valid`` is 0 after any reset of the core or sensor domain until the next
  strobe, and both codes read 0 while it is. New codes reach the register
  within about four ``clk_sensor`` cycles of the strobe.

Counters
  32-bit, wrapping. ``RECORDS_IN`` counts records accepted at ``in_*``,
  ``SAMPLES_OUT`` samples accepted at ``smp_*``, ``TILES_OUT`` tiles whose
  last beat transferred, ``SPILL_RECORDS`` and ``REFILL_RECORDS`` records
  that transferred at those ports, ``STALL_CYCLES`` cycles with ``in_valid``
  high and ``in_ready`` low outside reset, ``THROTTLE_CYCLES`` core cycles
  throttled, and ``TAG_ERRORS`` result beats with an unexpected sequence.
  A write loads the written bytes at the ``clk_core`` edge after the one at
  which ``axi_bvalid`` rises, and an increment due at that edge is lost. An
  increment is due two ``clk_core`` edges after the transfer or stall cycle
  that it counts (three for ``TAG_ERRORS``), and ``THROTTLE_CYCLES`` counts
  at the edge that ends each throttled cycle.

Where requests meet
-------------------

=============================================== ===================================================
Case                                            Outcome
=============================================== ===================================================
A record appends to a bucket that the drain     Both go ahead. The drain takes only records that were
is taking records from in the same cycle        visible when it picked, so the new record is not in
                                                that batch. A record becomes visible the cycle after
                                                its record-bank write.
Lanes of one beat miss on the same texture      They share one new bucket. Lanes that miss on
                                                different textures get one new bucket each, up to
                                                four in one cycle while the reserve holds that
                                                many (see Ingest).
A record of texture T arrives while T's bucket  The record joins that bucket if it is reopened, or a
is closing (empty and being freed)              new bucket is allocated for T if it was freed. A
                                                texture never has two open buckets.
A new texture arrives and every bucket is in    Ingest stalls until a bucket is freed.
use
Refill and ingest both have a beat              Refill wins while it is allowed (every lane above
                                                ``HIGH_WATER``). Ingest waits.
Spill and drain want the record banks           A spill beat takes the read ports ahead of the drain.
                                                The drain serves other buckets while ``spill_ready``
                                                is low.
A spill and a batch on one bucket               A spill never takes a bucket with a batch open in D0
                                                to D3, and D0 never picks a bucket being spilled.
AXI write to a counter that increments in the   The written value is loaded and the increment is lost.
same cycle
AXI read and write to one register accepted in  The read returns the value before the write.
the same cycle
``TEMP_LIMIT`` write and a new code that reach  The new code is compared with the new ``limit`` and
the throttle at the same ``clk_core`` edge      effective release. If one of them arrives an edge
                                                earlier, the throttle is first evaluated with it and
                                                the other's old value, and a code between the
                                                effective release and ``limit`` then holds that
                                                result. From release 2.2 a write that moves
                                                ``release`` to or from 0 holds the throttle for one
                                                edge, so the code is compared an edge later.
``TEMP_LIMIT`` write while throttled            The throttle ends if the code is at or below the new
                                                effective release, stays on if it is above the new
                                                ``limit``, and holds (stays on) in between. From
                                                release 2.2 a write of ``release`` 0 ends it at any
                                                code not above ``limit``.
Codes become invalid while throttled (core or   The throttle ends. It starts again only on a valid
sensor reset)                                   code above ``limit``, so a code between ``release``
                                                and ``limit`` leaves it off.
AXI access to a register of a domain in reset   Core registers: ``SLVERR``, read data 0.
                                                ``SENSOR_CODES`` while only the sensor is in reset:
                                                ``OKAY`` with ``valid`` 0. ``SENSOR_CONTROL`` while the
                                                sensor domain is in reset: accepted, and sent when
                                                the sensor domain asks for it on leaving reset.
Two ``SENSOR_CONTROL`` writes closer than one   The second waits until the first is acknowledged.
handshake (about 40 ns)
Several tiles become full in one cycle          All are queued; they leave in ascending slot order.
=============================================== ===================================================

Drain scheduling
----------------

D0 picks a bucket whose visible records exceed those already claimed by
batches in flight, in some lane. At the pick it claims up to 8 records a lane
(at most 32), so the next pick never takes records that an earlier batch is
still reading, and the next batch follows with no idle cycle. While
``smp_ready`` is low, the drain reads ahead until three beats wait at
``smp_*``, and D0 picks ahead until two batches wait to be read, the first of
which can have beats among those waiting. Buckets are
served in weighted round robin: in each round a bucket may send as many
batches as its weight. A non-empty bucket that has waited longer than
``AGE_LIMIT`` cycles since it was last picked (or since it became non-empty)
is served next. Aged buckets join a queue one a cycle, the lowest bucket
number first, and are served in queue order. Buckets that pass the limit at
least a cycle apart, with none waiting to join, are therefore served oldest
first. Among buckets that pass the limit within a few cycles of each other
the order is free, because it follows bucket numbers, which the ports do not
show. A bucket that is empty, has no claimed records and has no beat in D0 to
D3 is freed.

A register write takes effect in the core domain within a few core cycles
of its write response. While buckets stay backlogged, each round gives every
bucket exactly its weight in batches.

Once ``smp_ready`` has been high for four cycles, a beat is offered in every
cycle in which a record accepted 12 or more cycles before is still queued,
apart from spill beats and the throttle. The testbench checks this in every
run.

Spill and refill
----------------

A spill episode starts when a lane's free pages fall below ``low`` or below
the pipeline's reserve of 10 pages, whichever is larger. It takes the bucket
with the most whole pages in that lane, as counted by a scan that takes one
cycle a bucket, skipping a bucket with a batch open in D0 to D3, and fixes
at its start the number of pages to move in each lane:
enough to bring the triggering lane to ``high``, and in each lane at most
that lane's whole pages of the bucket. A list of n records holds n/2 pages,
rounded up, plus an empty tail page once its last page is full. A whole page
is one whose two records are both visible and that no append can reach. A
head page whose first record has left counts as a page, and moving it moves
its one remaining record, so an episode ends on a page boundary. When several
lanes are below the mark, the lowest-numbered one triggers the episode. Pages move from the head, one
record a lane a beat. A spill never moves the last page that holds a record,
full or not. The episode ends when they have moved, and a new one can then
start.
Choosing the bucket takes up to ``NUM_BUCKETS`` cycles of scan and two more
cycles before the choice, so a spill beat can follow the fall below ``low``
by that much and the fixed stages after it. Refill beats are taken only while
every lane has more free pages than ``high``.

The drain can free pages of the triggering lane while the bucket is chosen. If
that lane's free pages have reached ``high`` by the cycle before the choice,
the episode ends there. Nothing moves, and the drain goes on as if no episode
had started. Releases 1.0 and 1.1 still measured the chosen bucket in this case
and held it from the drain for about six cycles. This is the one change at
the ports from release 1.1.

While the bucket is chosen, the drain may pick every bucket. The chosen
bucket is held from the drain from the choice until the episode ends, and
only for an episode that moves records: in the cycle before the choice the
episode ends, or the scan starts again, if the bucket has a batch open in D0
to D3, has no whole page left in the triggering lane, or that lane has
reached ``high``, and a bucket that the drain picks in that cycle starts the
scan again. Release 2.2 holds the best bucket from the cycle before the
choice whether or not the episode goes on, and releases 2.0 and 2.1 through
the whole scan (see the integration notes, Errata).

Because a bucket with an open batch is never spilled and order within a
bucket and lane is kept across both ports, the block can take every record of
its slots while ``smp_ready`` is held low only if, in every lane, those
records do not fall mostly into buckets whose beats are waiting at
``smp_*``. If nearly all of one lane's records belong to one texture and the
texture unit stops, ingest stalls until ``smp_ready`` returns.

Thermal throttle
----------------

While the block is throttled, the drain sets at most two lanes in each sample
beat, the two lowest lanes that the batch still holds, so it sends at most
two samples a cycle. Batches then take more beats but keep their other
rules. While it is not throttled, every beat carries the next sample of each
lane that the batch still holds, so a lane that has left a batch never
returns to it.

The throttle has hysteresis between the two fields of ``TEMP_LIMIT``. It is
decided at every ``clk_core`` edge from the core copy of the codes (as in
``SENSOR_CODES``), ``limit``, the effective release and its own value. The
effective release is ``release``, or ``limit`` while ``release`` is 0
(from release 2.2; in 2.0 and 2.1 it is always ``release``).

========================================================== ====================
Core copy of the codes                                     Throttle afterwards
========================================================== ====================
invalid                                                    off
valid, temperature above ``limit``                         on
valid, at or below the effective release                   off
valid, above the effective release, at or below ``limit``  unchanged
========================================================== ====================

A valid code above ``limit`` takes precedence, so with the effective release
at or above ``limit`` there is no hold band and the throttle ends at the
first code that is not above ``limit``. The reset values and, from release
2.2, a ``release`` of 0 are such cases. Release 1.0 has no ``release`` field
and always behaves this way.

The throttle changes at the ``clk_core`` edge after the core copy of the
codes or ``TEMP_LIMIT`` changes. The core copy takes a new code at the third
``clk_core`` edge after the sensor domain raises its code request, which is
two ``clk_sensor`` edges after the sensor's strobe. The throttle therefore
follows a strobe by two sensor periods and three or four ``clk_core``
edges: 23 to 24 core cycles at a 1.0 ns core clock and 25 to 26 at 0.909 ns,
or one more where the synchronizer resolves late. A ``TEMP_LIMIT`` write changes the register at the edge at
which ``axi_bvalid`` rises, and the throttle follows at the next edge. From
release 2.2 a write that changes ``release`` from 0 to another value, or
to 0 from another value, is the exception. The throttle keeps its value at
the next edge, whatever the codes, and follows the new fields at the edge
after, because the block registers "``release`` is 0" for timing and holds
the throttle in the cycle in which that register still gives the old answer. The
first sample beat that a change of the throttle limits or frees is offered
at ``smp_*`` two edges after the throttle changes.
